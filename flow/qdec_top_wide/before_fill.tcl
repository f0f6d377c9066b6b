source [file join [file dirname [info script]] channels.tcl]

# COLUMN CHANNELS

# The rows of the column channels take filler like every other row, so the
# blockages over them go before it.
puts "column channels: [unblock_column_channels [ord::get_db_block]] blockages taken off before the filler"
