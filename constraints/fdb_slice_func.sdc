# Slice timing, mode func
set slice_mode func
source constraints/fdb_slice_common.sdc
