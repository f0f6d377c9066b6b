source constraints/qdec_top_shift.sdc

# The close queue's SRAM has a typical view only, as the other SRAMs have.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]
