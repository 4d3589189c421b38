set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# height input
set west_inputs [get_ports {west_valid west_sof west_sol west_height[*]}]
set_input_delay {*}$core_reference -max 3.5 $west_inputs
set_input_delay {*}$core_reference -min 0.0 $west_inputs

# pass-through
set east_outputs [get_ports {east_valid east_sof east_sol east_height[*] east_tip[*] east_label[*]}]
set_output_delay {*}$core_reference -max 3.9 $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# report stream
set_input_delay {*}$core_reference -max 4.3 [get_ports rpt_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core_reference -max 4.3 $report_outputs
set_output_delay {*}$core_reference -min 0.0 $report_outputs

# configuration ring
set ring_inputs [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring_reference -min 0.0 [get_ports ring_so]

# scan chains, 40% of the period each way
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] [get_ports scan_ring_in]
set_input_delay {*}$ring_reference -min 0.0 [get_ports scan_ring_in]
set_output_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] [get_ports scan_ring_out]
set_output_delay {*}$ring_reference -min 0.0 [get_ports scan_ring_out]

# resets, as references for their bounds in nalanda_cpl.crossings.sdc
set_input_delay {*}$core_reference 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_reference 0.0 [get_ports ring_rst_n]
