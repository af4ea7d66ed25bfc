set mode shift
set core_period 10000
set core_bound 800
source constraints/1250/common.sdc
