set mode shift
set core_period 10000
source constraints/common.sdc
