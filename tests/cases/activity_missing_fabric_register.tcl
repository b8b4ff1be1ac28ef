# ==============================================================================
# activity_missing_fabric_register.tcl  virus activity without a fabric register
# ==============================================================================
#
# Macro pins, lane and window registers and the fabric clock of the final
# netlist's virus run, but none of the pass-through registers. The first
# one read, bit 0 of input slice 0, is therefore missing.

set "::so::activity(core_clk)" {1.6e+09 0.5}
set "::so::activity(fab_clk)" {2e+09 0.5}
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
set "::so::activity(u_ring.g_bank\[1\].u_bank.u_ram.we_in)" {7.68308e+08 0.480008}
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
set "::so::activity(u_window.valid\[0\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_window.valid\[10\]\$_DFF_P_.QN)" {1.45231e+08 0.272308}
set "::so::activity(u_window.valid\[11\]\$_DFF_P_.QN)" {1.45231e+08 0.272308}
set "::so::activity(u_window.valid\[12\]\$_DFF_P_.QN)" {1.45538e+08 0.2727}
set "::so::activity(u_window.valid\[13\]\$_DFF_P_.QN)" {1.45538e+08 0.273085}
set "::so::activity(u_window.valid\[14\]\$_DFF_P_.QN)" {1.45538e+08 0.273069}
set "::so::activity(u_window.valid\[15\]\$_DFF_P_.QN)" {1.45846e+08 0.273462}
set "::so::activity(u_window.valid\[16\]\$_DFF_P_.QN)" {1.45538e+08 0.273454}
set "::so::activity(u_window.valid\[17\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_window.valid\[18\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_window.valid\[19\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_window.valid\[1\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_window.valid\[20\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_window.valid\[21\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_window.valid\[22\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_window.valid\[23\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_window.valid\[2\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_window.valid\[3\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_window.valid\[4\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_window.valid\[5\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(u_window.valid\[6\]\$_DFF_P_.QN)" {1.45538e+08 0.272685}
set "::so::activity(u_window.valid\[7\]\$_DFF_P_.QN)" {1.45231e+08 0.272308}
set "::so::activity(u_window.valid\[8\]\$_DFF_P_.QN)" {1.45231e+08 0.272308}
set "::so::activity(u_window.valid\[9\]\$_DFF_P_.QN)" {1.45538e+08 0.272315}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
