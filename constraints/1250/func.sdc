set mode func
set core_period 800
set core_bound 800
source constraints/1250/common.sdc
