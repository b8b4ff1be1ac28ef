# ==============================================================================
# scan.sdc                                  scan ports in functional mode
# ==============================================================================

# Chains 0 to 14 hold core flops, chain 15 the fabric flops
set core_scan_inputs    [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_scan_inputs  [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}[at_mean_arrival core_clk] -max 560 $core_scan_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0   $core_scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 560 $core_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0   $core_scan_outputs

set_input_delay  {*}[at_mean_arrival fab_clk] -max 560 $fabric_scan_inputs
set_input_delay  {*}[at_mean_arrival fab_clk] -min 0   $fabric_scan_inputs
set_output_delay {*}[at_mean_arrival fab_clk] -max 560 $fabric_scan_outputs
set_output_delay {*}[at_mean_arrival fab_clk] -min 0   $fabric_scan_outputs
