set mode func
set core_period 889
source constraints/common.sdc
