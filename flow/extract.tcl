# parasitic extraction as the sign-off makes it: the kit's nominal OpenRCX rules
# with the sign-off's via resistances, and capacitance times 1.12 at the slow
# corner and 0.88 at the fast one. The slow and fast files go to STEM.slow.spef
# and STEM.fast.spef, the nominal one to STEM.spef

set extract_via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extract_capacitance_factors {slow 1.12 fast 0.88}

proc flow_extract {stem} {
  # the tech's via resistances change in this session only; the database has
  # been saved before
  dict for {layer ohms} $::extract_via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $stem.spef
  # adjust_rc scales the extracted values from their nominal, not from the
  # last adjustment
  dict for {corner factor} $::extract_capacitance_factors {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $stem.$corner.spef
  }
}

proc flow_read_extracted {stem} {
  foreach corner [dict keys $::extract_capacitance_factors] {
    read_spef -corner $corner $stem.$corner.spef
  }
}
