set grade fast

source constraints/qdec_top_shift.sdc
