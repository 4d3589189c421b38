source flow/common.tcl

set mode $::env(FLOW_MODE)
set failures {}

# constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
flow_read_libs
read_db $flow_dir/3_place.odb
if {[catch {flow_read_sdc $mode} message]} { lappend failures "sdc: $message" }

utl::teeStringBegin
check_setup -verbose
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
  lappend failures "check_setup in $mode: [lindex [split [string trim $unconstrained] \n] 0]"
}

# macros and supplies, once
if {$mode eq "func"} {
  set block [flow_block]
  set core [[flow_block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[flow_is_macro $inst] ? $inst : [continue]}}]
  set allowed {}
  dict for {group spec} $macro_groups {
    foreach inst [flow_find_insts [dict get $spec pattern]] { dict set allowed [$inst getName] [dict get $spec orient] }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {![dict exists $allowed $name]} {
      lappend failures "macro $name belongs to no group of the floorplan"
    } elseif {[$inst getOrient] ne [dict get $allowed $name]} {
      lappend failures "macro $name is [$inst getOrient], not [dict get $allowed $name]"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set with [$other getBBox]
      if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }

  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      }
    }
  }
  if {$open > 5} { lappend failures "[expr {$open - 5}] more supply pins are unconnected" }
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { utl::error FLW 30 "[llength $failures] placed-database checks failed in $mode." }
utl::info FLW 31 "Placed-database checks in $mode: none failed."
