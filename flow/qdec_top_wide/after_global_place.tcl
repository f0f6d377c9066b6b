source [file join [file dirname [info script]] .. qdec_top after_global_place.tcl]
source [file join [file dirname [info script]] channels.tcl]

# COLUMN CHANNELS

# Once the units' regions are gone, repair would put buffers of the long
# wires into the column channels, which are kept for the spine. Blockages
# keep every later cell out of them until the filler goes in, so that those
# wires are buffered in the corridors.
puts "column channels: [block_column_channels [ord::get_db_block]] blockages"
