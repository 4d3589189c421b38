# the macro plan's floor as release 1.x's, then the outline fixed at the
# derivative's RTL freeze, which stays for later netlists
source flow/nalanda_cpl/outline.tcl
source flow/nalanda_cpl_l8/outline_frozen.tcl
set floorplan_core [dict get $floorplan_frozen core]
