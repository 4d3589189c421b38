# views of the kit, read in place
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set kit_corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
}

set kit_macros {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# the platform's copy of a macro's LEF wins over the kit's, as at sign-off; Liberty
# comes from the kit, since the platform's 64x64 view gives max_capacitance in farads
proc kit_macro_file {master kind {suffix ""}} {
  set folders [list $::kit_platform $::kit_sram]
  if {$kind eq "lib"} { set folders [lreverse $folders] }
  foreach dir $folders {
    set path $dir/$kind/$master$suffix.$kind
    if {[file exists $path]} { return $path }
  }
  error "no $kind view of $master"
}

proc kit_lefs {} {
  set lefs [list $::kit_platform/lef/sg13g2_tech.lef $::kit_platform/lef/sg13g2_stdcell.lef]
  foreach master $::kit_macros { lappend lefs [kit_macro_file $master lef] }
  return $lefs
}

proc kit_libs {corner} {
  set names [dict get $::kit_corners $corner]
  set libs [list $::kit_platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib]
  foreach master $::kit_macros { lappend libs [kit_macro_file $master lib _[dict get $names sram]] }
  return $libs
}

set kit_dont_use {
  sg13g2_IOPad* sg13g2_*probe* sg13g2_lpflow*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
}

set kit_scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set kit_clock_gate sg13g2_slgcp_1
set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}
set kit_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set kit_site CoreSite
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc kit_gds {} {
  set files [list $::kit_platform/gds/sg13g2_stdcell.gds]
  foreach master $::kit_macros { lappend files [kit_macro_file $master gds] }
  return $files
}
