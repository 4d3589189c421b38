# The derivative's placement: release 1.x's (flow/place.tcl), with the lane
# regions that its setup asks for, which are then taken out of the database:
# the lanes keep their places, and the clock tree and the repairs that follow
# legalize their buffers beside them (setup.tcl gives the reasons)
source flow/place.tcl

set block [flow_block]
set groups [llength [$block getGroups]]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
if {[llength [$block getRegions]] || [llength [$block getGroups]]} {
  utl::error FLW 127 "Placement: lane regions left in the database."
}
utl::info FLW 127 "Placement: $regions lane regions and $groups groups taken out after placement."
flow_save 3_place
