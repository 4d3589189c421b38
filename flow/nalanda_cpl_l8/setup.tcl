# The eight-lane derivative: release 1.x's settings, with an outline and lane
# channels of its own
source flow/nalanda_cpl/setup.tcl

# floorplan
# the outline is derived from the derivative's netlist by release 1.x's rules
set floorplan_core {}

# lane channels (L8-1, L8-3): each lane pair is held in the region under its
# bank during global placement and its legalization. Without regions the
# timing-driven placer put lanes 1 and 3 in channel 0 and lanes 0 and 2 in
# channel 1, with 41% to 61% of each pair's flops in its own channel (run
# l8-trial). The band of rows between the bank's halo and the region takes the
# bank's read captures (place_capture_rows) and the cells that legalization
# moves out of the region, since the legalizer keeps every other cell out of a
# region and the channels stack under the banks with no other rows beside
# them: with no band it left 265 cells unplaced (DPL-0036).
# flow/nalanda_cpl_l8/place.tcl removes the regions once the placement is
# saved, since the clock tree's and repair's buffers join no group and the
# legalizer of the clock tree stage could not place them (DPL-0036)
set place_lane_regions 1
set lane_band_rows 4
