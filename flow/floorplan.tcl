# The flow's floorplan step repairs timing with Vt swaps before any later
# step sets the dont_use list, so SLVT would enter here.
set_dont_use $::env(DONT_USE_CELLS)
