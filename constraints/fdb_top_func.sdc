# Top timing, mode func
set top_mode func
source constraints/fdb_top_common.sdc
