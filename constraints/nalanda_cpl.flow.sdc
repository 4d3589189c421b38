set core_period 8.695
set ring_period 40.0
set sdc_dir [file dirname [info script]]

source $sdc_dir/nalanda_cpl.clocks.sdc
source $sdc_dir/nalanda_cpl.ports.sdc

# scan_en and test_mode are left free here, so that repair sees the shift paths too
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]

source $sdc_dir/nalanda_cpl.crossings.sdc
