# ZONE DENSITY
source flow/zone_density.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl
