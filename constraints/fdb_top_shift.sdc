# Top timing, mode shift
set top_mode shift
source constraints/fdb_top_common.sdc
