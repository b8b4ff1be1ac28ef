# ==============================================================================
# activity_missing_pin.tcl          virus activity without one bank write enable
# ==============================================================================
#
# Macro pins of the final netlist's virus run, less the write enable of
# scoreboard bank 7, which scripts/virus_activity.py must refuse.

set "::so::activity(core_clk)" {1.59982e+09 0.499943}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.ren_in)" {1.61029e+06 0.832065}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_dispatch.g_payload\[0\].u_bank.u_regfile.wen_in)" {7.24628e+06 0.832065}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.ren_in)" {1.61029e+06 0.832065}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_dispatch.g_payload\[1\].u_bank.u_regfile.wen_in)" {7.24628e+06 0.832065}
set "::so::activity(u_ring.g_bank\[0\].u_bank.u_ram.ce_in)" {1.58814e+08 0.832442}
set "::so::activity(u_ring.g_bank\[0\].u_bank.u_ram.clk)" {1.59982e+09 0.499943}
set "::so::activity(u_ring.g_bank\[0\].u_bank.u_ram.we_in)" {6.65853e+08 0.416158}
set "::so::activity(u_ring.g_bank\[1\].u_bank.u_ram.ce_in)" {1.58211e+08 0.831813}
set "::so::activity(u_ring.g_bank\[1\].u_bank.u_ram.clk)" {1.59982e+09 0.499943}
set "::so::activity(u_ring.g_bank\[1\].u_bank.u_ram.we_in)" {6.6545e+08 0.415907}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.ren_in)" {1.57003e+07 0.825775}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[0\].u_pipe.u_bank.u_regfile.wen_in)" {1.59016e+07 0.864648}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.ren_in)" {1.52977e+07 0.825775}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[1\].u_pipe.u_bank.u_regfile.wen_in)" {1.5499e+07 0.864648}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.ren_in)" {1.57003e+07 0.825775}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[2\].u_pipe.u_bank.u_regfile.wen_in)" {1.59016e+07 0.864648}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.ren_in)" {1.20771e+07 0.835084}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[3\].u_pipe.u_bank.u_regfile.wen_in)" {1.22784e+07 0.873957}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.ren_in)" {1.89209e+07 0.825271}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[4\].u_pipe.u_bank.u_regfile.wen_in)" {1.91221e+07 0.864145}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.ren_in)" {1.85183e+07 0.825271}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[5\].u_pipe.u_bank.u_regfile.wen_in)" {1.87196e+07 0.864145}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.ren_in)" {6.92825e+08 0.433771}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[6\].u_pipe.u_bank.u_regfile.wen_in)" {6.93027e+08 0.472644}
set "::so::activity(u_scoreboard.g_bank\[7\].u_pipe.u_bank.u_regfile.rclk)" {1.59982e+09 0.499943}
set "::so::activity(u_scoreboard.g_bank\[7\].u_pipe.u_bank.u_regfile.ren_in)" {6.89202e+08 0.431506}
set "::so::activity(u_scoreboard.g_bank\[7\].u_pipe.u_bank.u_regfile.wclk)" {1.59982e+09 0.499943}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
