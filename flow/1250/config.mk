include flow/config.mk

# SOURCES
# Revision 2 of the RTL, as make eco1-src patches it, with the grade's
# constraints.
export VERILOG_FILES = $(sort $(wildcard build/eco1/src/rtl/*.v))
export SDC_FILE      = constraints/1250/func.sdc
export FUNC_SDC_FILE = constraints/1250/func.sdc

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 800

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/1250/pre_global_route.tcl
