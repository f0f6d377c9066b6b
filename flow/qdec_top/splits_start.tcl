read_db $::env(SPLITS_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AND PLACES OF THE RELEASED TOP

# The cone copy compares the new netlist with this one, and starts each new
# cell beside the cells that it connects to.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/splits_start.v

set places [open $::env(RESULTS_DIR)/splits_places.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $places [format "%s %.3f %.3f" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $places
