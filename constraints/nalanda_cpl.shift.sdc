set core_period 40.0
set ring_period 40.0
set sdc_dir [file dirname [info script]]

source $sdc_dir/nalanda_cpl.clocks.sdc

# scan chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/nalanda_cpl.ports.sdc
source $sdc_dir/nalanda_cpl.crossings.sdc
