set core_period 8.695
set ring_period 40.0
set sdc_dir [file dirname [info script]]

source $sdc_dir/nalanda_cpl.clocks.sdc

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode is off, so the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/nalanda_cpl.ports.sdc
source $sdc_dir/nalanda_cpl.crossings.sdc
