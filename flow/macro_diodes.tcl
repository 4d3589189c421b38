# Diodes beside the SRAM macros' inputs
#
# A macro's LEF gives each input a gate and a piece of its own wire
# (ANTENNAPARTIALMETALAREA), which check_antennas does not add to the net's
# routed metal: a B_ADDR input of the 2P macros brings 13.3 um2 of Metal2 to a
# gate of 0.20 um2, a ratio of 66 against 200 before any route reaches it. In
# the GDS the kit's rule then fails on nets that check_antennas passes, where
# the route's Metal2 to the pin is long and no diffusion joins the pin at
# Metal2 or below. Each macro input without a diode within reach of its pin
# therefore gets one, in the rows next to the macro's halo straight out from
# the pin. A driver or tie cell near the pin would protect it too, but the
# legalizer moves those when the diodes come, so only diodes count.

# the halo is 20 um and the diodes take up to four rows past it, each within
# 3 um of its pin's x: a diode up to 50 um from its pin
set macro_diode_reach 50.0

proc macro_diode_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the distance in um from a macro input to the nearest diode on its net
proc macro_diode_protection {iterm diode_master} {
  lassign [macro_diode_center [$iterm getBBox]] px py
  set nearest inf
  foreach other [[$iterm getNet] getITerms] {
    if {[[$other getInst] getMaster] eq $diode_master} {
      lassign [macro_diode_center [$other getBBox]] ox oy
      set nearest [expr {min($nearest, [flow_um [expr {abs($ox - $px) + abs($oy - $py)}]])}]
    }
  }
  return $nearest
}

# the macros' signal inputs, with the net that each is on
proc macro_diode_inputs {} {
  set inputs {}
  foreach inst [[flow_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend inputs $iterm
    }
  }
  return $inputs
}

# row segments as {y x0 x1 orientation} in dbu, the macros' cuts left out
proc macro_diode_rows {} {
  set rows {}
  foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# a site for each diode of one macro edge, in the rows out from its halo:
# diodes in the order of their pins, each in the nearest row where it stands
# within max_shift of its pin's x, past the diode before it; {} where none
proc macro_diode_sites {targets rows outward width site max_shift taken} {
  set sites {}
  set free {}
  foreach target $targets { lappend sites {} }
  set rank 0
  set ys [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
  if {$outward eq "south"} { set ys [lreverse $ys] }
  foreach y $ys {
    set segments [lsort -integer -index 1 [lsearch -all -inline -integer -index 0 $rows $y]]
    set right -inf
    set index 0
    foreach target $targets {
      if {[lindex $sites $index] ne {}} { incr index; continue }
      set x [expr {max($target, $right)}]
      # the first segment that holds the diode at or after x
      set placed 0
      foreach segment $segments {
        lassign $segment -> x0 x1 orient
        set start [expr {$x0 + $site * int(ceil(double(max($x, $x0) - $x0) / $site))}]
        # past the diodes that stand in the row already
        if {[dict exists $taken $y]} {
          foreach span [lsort -integer -index 0 [dict get $taken $y]] {
            lassign $span t0 t1
            if {$t0 < $start + $width && $t1 > $start} {
              set start [expr {$x0 + $site * int(ceil(double($t1 - $x0) / $site))}]
            }
          }
        }
        if {$start + $width <= $x1} { set placed 1; break }
      }
      if {$placed && $start - $target <= $max_shift} {
        lset sites $index [list $start $y $orient]
        set right [expr {$start + $width}]
      }
      incr index
    }
    incr rank
    if {[lsearch -exact $sites {}] < 0 || $rank >= 4} break
  }
  return $sites
}

# puts a diode beside each macro input without one within reach,
# legalizes them and returns their number; the caller routes them
proc macro_diodes_insert {stage} {
  set block [flow_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode_master getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [macro_diode_rows]
  set inputs [macro_diode_inputs]
  # the diodes that stand already keep their sites, which new ones leave free
  set standing {}
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $diode_master || ![string match macro_diode_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    lappend standing $inst
  }
  # the diodes of each macro edge, with their pins' x
  set edges {}
  foreach iterm $inputs {
    if {[macro_diode_protection $iterm $diode_master] <= $::macro_diode_reach} continue
    set inst [$iterm getInst]
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    if {[$pin yMin] <= [$box yMin]} {
      set edge south
    } elseif {[$pin yMax] >= [$box yMax]} {
      set edge north
    } else {
      utl::error FLW 131 "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on neither the south nor the north edge."
    }
    dict lappend edges [list [$inst getName] $edge] [list [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] $iterm]
  }
  set added {}
  set unsited 0
  dict for {key entries} $edges {
    lassign $key inst_name edge
    set box [[$block findInst $inst_name] getBBox]
    # the rows beyond the macro's edge, under or over it and its halo
    set near {}
    foreach row $rows {
      lassign $row y x0 x1 orient
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
      if {($edge eq "south" && $y < [$box yMin] && $y > [$box yMin] - [flow_micron 60])
          || ($edge eq "north" && $y > [$box yMax] && $y < [$box yMax] + [flow_micron 60])} { lappend near $row }
    }
    set entries [lsort -integer -index 0 $entries]
    set sites [macro_diode_sites [lmap entry $entries {lindex $entry 0}] $near $edge $width $site [flow_micron 3] $taken]
    foreach entry $entries place $sites {
      lassign $entry target iterm
      # a pin whose net a repair split from its diode gets another one
      set base [string trimright macro_diode_[regsub -all {[^A-Za-z0-9]+} ${inst_name}_[[$iterm getMTerm] getName] _] _]
      set name $base
      for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} { set name ${base}_$copy }
      set diode [odb::dbInst_create $block $diode_master $name]
      if {$diode eq "NULL"} { utl::error FLW 130 "$stage: $name could not be made." }
      [$diode findITerm A] connect [$iterm getNet]
      if {$place ne {}} {
        lassign $place x y orient
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
      } else {
        # left to the legalizer, from beyond the halo
        set y [expr {$edge eq "south" ? [$box yMin] - [flow_micron [expr {$::macro_halo + 4}]] : [$box yMax] + [flow_micron $::macro_halo]}]
        $diode setLocation $target $y
        $diode setPlacementStatus PLACED
        incr unsited
      }
      lappend added $diode
    }
  }
  if {[llength $added]} {
    # the diodes stay where they were put, and the cells under them move
    foreach diode $standing { $diode setPlacementStatus FIRM }
    detailed_placement
    foreach diode [concat $standing $added] { $diode setPlacementStatus PLACED }
    global_connect
  }
  utl::info FLW 134 "$stage: [expr {[llength $added] - $unsited}] diodes put in the rows beside their pins, $unsited left to the legalizer."
  set farthest 0.0
  set beyond 0
  foreach iterm $inputs {
    set distance [macro_diode_protection $iterm $diode_master]
    if {$distance > $::macro_diode_reach} { incr beyond }
    set farthest [expr {max($farthest, $distance)}]
  }
  utl::info FLW 132 [format "%s: %d macro inputs, %d diodes added; the farthest diode stands %.1f um from its pin, %d beyond %.0f um." \
    $stage [llength $inputs] [llength $added] $farthest $beyond $::macro_diode_reach]
  if {$beyond > 0} { utl::warn FLW 133 "$stage: $beyond macro inputs keep no diode within $::macro_diode_reach um." }
  return [llength $added]
}
