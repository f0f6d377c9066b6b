set grade fast

source constraints/qdec_tile_func.sdc
