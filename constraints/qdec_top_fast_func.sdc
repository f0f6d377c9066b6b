set grade fast

source constraints/qdec_top_func.sdc
