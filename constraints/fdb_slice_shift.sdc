# Slice timing, mode shift
set slice_mode shift
source constraints/fdb_slice_common.sdc
