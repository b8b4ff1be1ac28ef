# ==============================================================================
# activity_ring_write.tcl                   ring bank written outside its enable
# ==============================================================================
#
# Macro pins and the completion lane registers of the final netlist's
# virus run, with ring bank 1's write enable high for 99.5% of the window,
# longer than its chip enable.

set "::so::activity(core_clk)" {1.6e+09 0.5}
set "::so::activity(u_completion.lane_valid\[0\]\$_DFF_P_.QN)" {8e+08 0.5}
set "::so::activity(u_completion.lane_valid\[1\]\$_DFF_P_.QN)" {8e+08 0.5}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_ring.g_bank\[0\].u_bank.u_ram.ce_in)" {3.13846e+07 0.980385}
set "::so::activity(u_ring.g_bank\[0\].u_bank.u_ram.clk)" {1.6e+09 0.5}
set "::so::activity(u_ring.g_bank\[0\].u_bank.u_ram.we_in)" {7.68615e+08 0.480385}
set "::so::activity(u_ring.g_bank\[1\].u_bank.u_ram.ce_in)" {3.16923e+07 0.980008}
set "::so::activity(u_ring.g_bank\[1\].u_bank.u_ram.clk)" {1.6e+09 0.5}
set "::so::activity(u_ring.g_bank\[1\].u_bank.u_ram.we_in)" {7.68308e+08 0.995}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[7\].u_pipe.u_bank.u_regfile.rclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[7\].u_pipe.u_bank.u_regfile.ren_in)" {0 1}
set "::so::activity(u_scoreboard.g_bank\[7\].u_pipe.u_bank.u_regfile.wclk)" {1.6e+09 0.5}
set "::so::activity(u_scoreboard.g_bank\[7\].u_pipe.u_bank.u_regfile.wen_in)" {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
