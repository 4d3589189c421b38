# The eight-lane derivative: release 1.x's settings, with an outline and lane
# channels of its own
source flow/nalanda_cpl/setup.tcl

# floorplan
# the outline is derived from the derivative's netlist by release 1.x's rules
set floorplan_core {}
