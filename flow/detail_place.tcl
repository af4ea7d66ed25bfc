# Buffers that repair added since the scan stitch get their supplies.
global_connect
