source [file join [file dirname [info script]] channels.tcl]

# COLUMN CHANNELS

# The spine's buffers are locked on free sites in the column channels, so
# the blockages there are drawn again around them.
set block [ord::get_db_block]
set removed [unblock_column_channels $block]
source [file join [file dirname [info script]] .. qdec_top before_cts.tcl]
puts "column channels: $removed blockages taken off, [block_column_channels $block] drawn around the spine"
