# ==============================================================================
# ports.sdc                                 port budgets in scan shift
# ==============================================================================

# Core domain
set core_inputs  [get_ports {host_valid host_data[*] resp_ready
                             *_task_credit *_done_valid *_done_data[*]
                             scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {host_ready resp_valid resp_data[*]
                             *_task_valid *_task_data[*] *_done_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}[at_mean_arrival core_clk] -max 3000 $core_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0    $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 3000 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0    $core_outputs

# Fabric domain
set fabric_inputs  [get_ports {fab_in_valid fab_in_data[*] scan_in[15]}]
set fabric_outputs [get_ports {fab_out_valid fab_out_data[*] scan_out[15]}]

set_input_delay  {*}[at_mean_arrival fab_clk] -max 3000 $fabric_inputs
set_input_delay  {*}[at_mean_arrival fab_clk] -min 0    $fabric_inputs
set_output_delay {*}[at_mean_arrival fab_clk] -max 3000 $fabric_outputs
set_output_delay {*}[at_mean_arrival fab_clk] -min 0    $fabric_outputs
