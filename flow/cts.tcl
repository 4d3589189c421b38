source flow/common.tcl

flow_load $flow_dir/3_place.odb

# the kit's fanout limit of 8 holds on the clock nets too
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -repair_clock_nets

# the tree leaves some registers on branch nets among its buffers, where one
# saw 485 ps of clock slew at sign-off; each gets a leaf buffer beside it.
# Clock gates stay where the tree put them, at the head of their own trees
set block [flow_block]
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set leaves 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[$master getName] ne $kit_clock_gate} {
      lappend sinks $iterm
    }
  }
  if {$buffers == 0} continue
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sink_$leaves]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_sink_$leaves]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    incr leaves
  }
}
utl::info FLW 70 "Clock tree: $leaves registers on branch nets get a leaf buffer."

# the trees behind the lane and solver clock gates cluster their sinks loosely:
# route-6 left 243 registers over 80 um from their leaf buffer, and six of them
# at 172.9 ps of clock slew at the typical corner against 150. Registers that
# lie further than cts_leaf_reach from their driver go, in groups that fit the
# cluster size and diameter, onto a leaf buffer at the group's centre
set far_leaves 0
set far_sinks 0
set reach [flow_micron $cts_leaf_reach]
set diameter [flow_micron $cts_cluster_diameter]
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match clknet_sink_* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [$master getName] eq $kit_clock_gate} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far [list $x $y $iterm] }
  }
  while {[llength $far]} {
    set far [lassign $far seed]
    lassign $seed seed_x seed_y
    set group [list $seed]
    set rest {}
    foreach sink $far {
      lassign $sink x y
      if {[llength $group] < $cts_cluster_size && abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group { incr sum_x [lindex $sink 0]; incr sum_y [lindex $sink 1] }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_far_$far_leaves]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_far_$far_leaves]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $leaf_net
      incr far_sinks
    }
    incr far_leaves
  }
}
utl::info FLW 71 "Clock tree: $far_sinks registers beyond [flow_um $reach] um of their driver share $far_leaves leaf buffers."
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew.txt
flow_report_timing 4_cts_before_repair

repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilisation
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

flow_report_timing 4_cts
flow_save 4_cts
