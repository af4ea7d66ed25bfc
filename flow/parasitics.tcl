source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The clock tree is routed on M4 to M7 and mostly on M5, so its estimate
# uses M5 rather than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
