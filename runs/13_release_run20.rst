===========================
Run 20: release sign-off
===========================

1 Run
=====

``make signoff`` ran from an empty ``build/`` in a clean clone of commit
01077e3, with the limits of the lock, the die area goal included. It built
the layout to GDS and the views, ran the whole sign-off with ``--record``,
then the project's own checks. ``make ir-before`` (the final netlist and
placement under the grid as planned), ``make ir-maps`` and
``make critical-paths`` ran on the same database. The sign-off run ended:

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS fayalite_cp: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The project's own checks on the same database all passed: clock report,
floorplan check of the final chains, scan shift of all 16 chains (1,098
flops at most, 1,194 shift cycles with the flush), the four-state run from
reset, design figures at placement and final, the virus power margin, the
hold buffer count and the virus activity summary.

2 Before and after
==================

Run 16 is the previous whole sign-off. The figures below are sign-off's
unless marked.

===================================  ===================  ===================
figure                               run 16               run 20
===================================  ===================  ===================
setup WNS, func, SS                  +98.8 ps             +107.3 ps
hold WNS, FF (both modes)            +4.9 ps              +7.5 ps
setup WNS, fab_clk, func, SS         not read per clock   +238.9 ps
global route overflow (flow)         3 markers            0
router violations, DRC               0, 0                 0, 0
placed instances                     99,710               90,450
hold buffers (own count)             14,333               5,136
scan chains                          14 x 1,176, 2 x 515  15 x 1,098, 1 x 1,029
power at virus, TT                   100.19 mW            103.00 mW
VDD drop at virus power              2.354%               2.249%
VSS drop at virus power              1.782%               2.100%
core clock skew (own report)         34.1 ps              39.5 ps
virus over sustained, cells          +6.5%                +16.3%
mutants, all and control             86.7%, 95.0%         100%, 95.0%
===================================  ===================  ===================

Run 20's virus keeps every scoreboard bank busy and its power counts over
the virus window alone, so its power and drop are not those of the same
workload as run 16's. Run 16's figures, averaged over its whole bench run,
understate the virus.

3 Critical paths
================

The tables below are written by ``make critical-paths`` from this run's
parasitics and constraints; the worst slack per clock comes from the
sign-off run's own endpoint figures.

The worst slack of each clock below is read from the endpoint lists of the sign-off run (fayalite_cp), in ps. Setup includes the output ports and hold the output holds, each port going with the clock of its output delay.

=====  ======  ==============  =============  =============  ============
mode   corner  setup core_clk  setup fab_clk  hold core_clk  hold fab_clk
=====  ======  ==============  =============  =============  ============
func   FF      368.3           300.6          7.5            8.5
func   SS      107.3           238.9          29.2           28.2
func   TT      288.1           278.4          15.0           15.4
shift  FF      1213.8          975.5          7.5            8.5
shift  SS      1178.1          952.9          29.2           28.2
shift  TT      1201.5          968.3          15.0           15.4
=====  ======  ==============  =============  =============  ============

The 10 worst setup paths of core_clk in func mode at SS are listed below. Cells count every cell on the data path after the launching register, buffers and inverters among them.

=====================================================================  ==================================================================  ==========  =====  =======  =========  ============  ============
start                                                                  end                                                                 slack (ps)  cells  buffers  inverters  start unit    end unit
=====================================================================  ==================================================================  ==========  =====  =======  =========  ============  ============
``u_scoreboard.g_bank[3].u_pipe.g_slot[3].stored_clear$_DFF_P_/QN``    ``u_scoreboard.g_bank[3].u_pipe.u_bank.u_regfile/wdata_in[55]``     107.3       28     3        7          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[6].u_pipe.g_slot[0].stored_half$_DFF_P_/QN``     ``u_scoreboard.g_bank[6].u_pipe.u_bank.u_regfile/wdata_in[37]``     107.3       24     1        2          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[6].u_pipe.g_slot[0].stored_half$_DFF_P_/QN``     ``u_scoreboard.g_bank[6].u_pipe.u_bank.u_regfile/wdata_in[38]``     107.5       24     2        1          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[2].u_pipe.g_slot[0].stored_data[0]$_DFF_P_/QN``  ``u_scoreboard.g_bank[2].u_pipe.u_bank.u_regfile/wdata_in[55]``     114.7       21     1        3          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[0].u_pipe.g_slot[0].stored_data[0]$_DFF_P_/QN``  ``u_scoreboard.g_bank[0].u_pipe.u_bank.u_regfile/wdata_in[55]``     118.6       26     1        6          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[2].u_pipe.g_slot[0].stored_data[0]$_DFF_P_/QN``  ``u_scoreboard.g_bank[2].u_pipe.u_bank.u_regfile/wdata_in[23]``     121.3       19     0        4          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[7].u_pipe.slot_valid[2]$_DFF_P_/QN``             ``u_scoreboard.g_bank[7].u_pipe.g_slot[7].stored_half$_DFF_P_/D``   121.3       19     0        4          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[2].u_pipe.g_slot[0].stored_data[0]$_DFF_P_/QN``  ``u_scoreboard.g_bank[2].u_pipe.u_bank.u_regfile/wdata_in[22]``     122.7       19     0        4          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[7].u_pipe.slot_valid[2]$_DFF_P_/QN``             ``u_scoreboard.g_bank[7].u_pipe.g_slot[7].stored_epoch$_DFF_P_/D``  124.3       20     0        4          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[3].u_pipe.queue_head[0]$_DFF_P_/QN``             ``u_scoreboard.g_bank[3].u_pipe.u_bank.u_regfile/wdata_in[6]``      127.4       22     2        6          u_scoreboard  u_scoreboard
=====================================================================  ==================================================================  ==========  =====  =======  =========  ============  ============

The 10 worst setup paths of fab_clk in func mode at SS are listed below. Cells count every cell on the data path after the launching register, buffers and inverters among them.

======================================================  =======================================================  ==========  =====  =======  =========  =============  =============
start                                                   end                                                      slack (ps)  cells  buffers  inverters  start unit     end unit
======================================================  =======================================================  ==========  =====  =======  =========  =============  =============
``u_fabric_pipe.g_slice[4].input_slice[1]$_DFF_P_/QN``  ``scan_out[15]``                                         238.9       2      2        0          u_fabric_pipe  port
``scan_in[15]``                                         ``u_fabric_pipe.g_slice[7].output_slice[6]$_DFF_P_/SI``  250.2       2      2        0          port           u_fabric_pipe
``fab_in_valid``                                        ``u_fabric_pipe.g_slice[1].u_input_gate.u_icg/ENA``      258.2       1      1        0          port           u_fabric_pipe
``fab_in_valid``                                        ``u_fabric_pipe.g_slice[0].u_input_gate.u_icg/ENA``      258.3       1      1        0          port           u_fabric_pipe
``fab_in_data[308]``                                    ``u_fabric_pipe.g_slice[4].input_slice[52]$_DFF_P_/D``   288.9       5      5        0          port           u_fabric_pipe
``fab_in_data[304]``                                    ``u_fabric_pipe.g_slice[4].input_slice[48]$_DFF_P_/D``   289.1       5      5        0          port           u_fabric_pipe
``fab_in_data[313]``                                    ``u_fabric_pipe.g_slice[4].input_slice[57]$_DFF_P_/D``   289.8       5      5        0          port           u_fabric_pipe
``fab_in_data[305]``                                    ``u_fabric_pipe.g_slice[4].input_slice[49]$_DFF_P_/D``   289.8       5      5        0          port           u_fabric_pipe
``fab_in_data[317]``                                    ``u_fabric_pipe.g_slice[4].input_slice[61]$_DFF_P_/D``   289.8       5      5        0          port           u_fabric_pipe
``fab_in_data[303]``                                    ``u_fabric_pipe.g_slice[4].input_slice[47]$_DFF_P_/D``   290.2       5      5        0          port           u_fabric_pipe
======================================================  =======================================================  ==========  =====  =======  =========  =============  =============

The 10 worst setup paths of core_clk in shift mode at SS are listed below. Cells count every cell on the data path after the launching register, buffers and inverters among them.

==========================================================  ====================================  ==========  =====  =======  =========  ============  ============
start                                                       end                                   slack (ps)  cells  buffers  inverters  start unit    end unit
==========================================================  ====================================  ==========  =====  =======  =========  ============  ============
``core_rst_n``                                              ``u_core_reset.stage[0]$_DFF_P_/D``   1178.1      1      1        0          port          u_core_reset
``u_core_reset.stage[1]$_DFF_P_/QN``                        ``mtx3_done_ready``                   6446.1      7      2        4          u_core_reset  port
``u_core_reset.stage[1]$_DFF_P_/QN``                        ``mtx2_done_ready``                   6485.7      6      1        4          u_core_reset  port
``u_core_reset.stage[1]$_DFF_P_/QN``                        ``mtx1_done_ready``                   6488.5      6      1        4          u_core_reset  port
``u_core_reset.stage[1]$_DFF_P_/QN``                        ``vec0_done_ready``                   6523.9      6      1        4          u_core_reset  port
``u_inflight.g_row[72].stored_destination[10]$_DFF_P_/QN``  ``scan_out[11]``                      6544.3      5      1        4          u_inflight    port
``u_inflight.g_row[100].stored_destination[4]$_DFF_P_/QN``  ``scan_out[13]``                      6546.5      5      1        4          u_inflight    port
``u_completion.g_link[1].ready_register$_DFF_P_/QN``        ``dma1_done_ready``                   6577.7      4      2        1          u_completion  port
``u_completion.g_link[7].ready_register$_DFF_P_/QN``        ``vec1_done_ready``                   6604.1      4      1        2          u_completion  port
``vec1_task_credit``                                        ``u_select.credit_pin[7]$_DFF_P_/D``  6622.0      3      1        2          port          u_select
==========================================================  ====================================  ==========  =====  =======  =========  ============  ============

The 10 worst setup paths of fab_clk in shift mode at SS are listed below. Cells count every cell on the data path after the launching register, buffers and inverters among them.

====================  ======================================================  ==========  =====  =======  =========  ==========  ==============
start                 end                                                     slack (ps)  cells  buffers  inverters  start unit  end unit
====================  ======================================================  ==========  =====  =======  =========  ==========  ==============
``fab_rst_n``         ``u_fabric_reset.stage[0]$_DFF_P_/D``                   952.9       1      1        0          port        u_fabric_reset
``fab_in_valid``      ``u_fabric_pipe.g_slice[1].u_input_gate.u_icg/ENA``     6758.2      1      1        0          port        u_fabric_pipe
``fab_in_valid``      ``u_fabric_pipe.g_slice[0].u_input_gate.u_icg/ENA``     6758.3      1      1        0          port        u_fabric_pipe
``fab_in_data[308]``  ``u_fabric_pipe.g_slice[4].input_slice[52]$_DFF_P_/D``  6788.9      5      5        0          port        u_fabric_pipe
``fab_in_data[304]``  ``u_fabric_pipe.g_slice[4].input_slice[48]$_DFF_P_/D``  6789.1      5      5        0          port        u_fabric_pipe
``fab_in_data[305]``  ``u_fabric_pipe.g_slice[4].input_slice[49]$_DFF_P_/D``  6789.8      5      5        0          port        u_fabric_pipe
``fab_in_data[313]``  ``u_fabric_pipe.g_slice[4].input_slice[57]$_DFF_P_/D``  6789.8      5      5        0          port        u_fabric_pipe
``fab_in_data[317]``  ``u_fabric_pipe.g_slice[4].input_slice[61]$_DFF_P_/D``  6789.8      5      5        0          port        u_fabric_pipe
``fab_in_data[303]``  ``u_fabric_pipe.g_slice[4].input_slice[47]$_DFF_P_/D``  6790.2      5      5        0          port        u_fabric_pipe
``fab_in_data[314]``  ``u_fabric_pipe.g_slice[4].input_slice[58]$_DFF_P_/D``  6790.3      5      5        0          port        u_fabric_pipe
====================  ======================================================  ==========  =====  =======  =========  ==========  ==============

The worst setup paths of the one-cycle select loop (u_select and u_window) in func mode at SS are listed below, the 5 worst from each group of start registers to each group of ends.

=========================================================  ==================================================  ==========  =====  =======  =========  ==========  ========
start                                                      end                                                 slack (ps)  cells  buffers  inverters  start unit  end unit
=========================================================  ==================================================  ==========  =====  =======  =========  ==========  ========
``u_window.g_entry[22].stored_engine[2]$_DFF_P_/QN``       ``u_select.credit[30]$_DFFE_PP_/D``                 171.9       19     1        3          u_window    u_select
``u_window.g_entry[22].stored_engine[2]$_DFF_P_/QN``       ``u_select.credit[29]$_DFFE_PP_/D``                 172.2       19     1        3          u_window    u_select
``u_window.g_entry[22].stored_engine[2]$_DFF_P_/QN``       ``u_select.credit[28]$_DFFE_PP_/D``                 172.9       19     1        3          u_window    u_select
``u_window.g_entry[22].stored_engine[2]$_DFF_P_/QN``       ``u_select.credit[27]$_DFFE_PP_/D``                 173.0       19     1        3          u_window    u_select
``u_window.g_entry[1].stored_engine[0]$_DFF_P_/QN``        ``u_select.credit[62]$_DFFE_PP_/D``                 174.2       21     1        4          u_window    u_select
``u_window.g_entry[3].stored_destination[0]$_DFF_P_/QN``   ``u_window.g_entry[3].stored_count[7]$_DFF_P_/D``   186.9       19     0        4          u_window    u_window
``u_window.g_entry[19].stored_destination[0]$_DFF_P_/QN``  ``u_window.g_entry[19].stored_count[7]$_DFF_P_/D``  195.8       20     0        4          u_window    u_window
``u_window.g_entry[3].stored_destination[0]$_DFF_P_/QN``   ``u_window.g_entry[3].stored_count[6]$_DFF_P_/D``   202.1       18     0        4          u_window    u_window
``u_window.g_entry[19].stored_destination[0]$_DFF_P_/QN``  ``u_window.g_entry[19].stored_count[4]$_DFF_P_/D``  217.1       17     0        5          u_window    u_window
``u_window.g_entry[19].stored_destination[0]$_DFF_P_/QN``  ``u_window.g_entry[19].stored_count[5]$_DFF_P_/D``  220.7       17     0        5          u_window    u_window
``u_select.credit[0]$_DFFE_PP_/QN``                        ``u_window.ready[3]$_DFF_P_/D``                     394.7       16     3        3          u_select    u_window
``u_select.granted_valid$_DFF_P_/QN``                      ``u_window.ready[4]$_DFF_P_/D``                     410.9       15     2        3          u_select    u_window
``u_select.credit[0]$_DFFE_PP_/QN``                        ``u_window.ready[19]$_DFF_P_/D``                    419.5       15     3        2          u_select    u_window
``u_select.credit[0]$_DFFE_PP_/QN``                        ``u_window.ready[16]$_DFF_P_/D``                    419.5       17     3        4          u_select    u_window
``u_select.granted_valid$_DFF_P_/QN``                      ``u_window.ready[5]$_DFF_P_/D``                     420.6       15     2        3          u_select    u_window
=========================================================  ==================================================  ==========  =====  =======  =========  ==========  ========

The worst setup paths of the wake match of the 96 comparators (u_completion to u_window) in func mode at SS are listed below, the 5 worst from each group of start registers to each group of ends.

==========================================================  ==================================================  ==========  =====  =======  =========  ============  ========
start                                                       end                                                 slack (ps)  cells  buffers  inverters  start unit    end unit
==========================================================  ==================================================  ==========  =====  =======  =========  ============  ========
``u_completion.g_lane[1].stored_source_id[11]$_DFF_P_/QN``  ``u_window.g_entry[18].stored_count[0]$_DFF_P_/D``  141.2       22     3        4          u_completion  u_window
``u_completion.g_lane[1].stored_source_id[11]$_DFF_P_/QN``  ``u_window.g_entry[12].stored_count[0]$_DFF_P_/D``  144.1       22     3        4          u_completion  u_window
``u_completion.g_lane[1].stored_source_id[11]$_DFF_P_/QN``  ``u_window.g_entry[10].stored_count[0]$_DFF_P_/D``  144.4       22     3        4          u_completion  u_window
``u_completion.g_lane[1].stored_source_id[11]$_DFF_P_/QN``  ``u_window.g_entry[19].stored_count[5]$_DFF_P_/D``  146.5       22     3        4          u_completion  u_window
``u_completion.g_lane[1].stored_source_id[11]$_DFF_P_/QN``  ``u_window.g_entry[7].stored_count[6]$_DFF_P_/D``   146.8       22     3        4          u_completion  u_window
==========================================================  ==================================================  ==========  =====  =======  =========  ============  ========

The worst setup paths of the read-modify-write of the scoreboard banks (u_scoreboard) in func mode at SS are listed below, the 5 worst from each group of start registers to each group of ends.

=====================================================================  ===============================================================  ==========  =====  =======  =========  ============  ============
start                                                                  end                                                              slack (ps)  cells  buffers  inverters  start unit    end unit
=====================================================================  ===============================================================  ==========  =====  =======  =========  ============  ============
``u_scoreboard.g_bank[3].u_pipe.g_slot[3].stored_clear$_DFF_P_/QN``    ``u_scoreboard.g_bank[3].u_pipe.u_bank.u_regfile/wdata_in[55]``  107.3       28     3        7          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[6].u_pipe.g_slot[0].stored_half$_DFF_P_/QN``     ``u_scoreboard.g_bank[6].u_pipe.u_bank.u_regfile/wdata_in[37]``  107.3       24     1        2          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[6].u_pipe.g_slot[0].stored_half$_DFF_P_/QN``     ``u_scoreboard.g_bank[6].u_pipe.u_bank.u_regfile/wdata_in[38]``  107.5       24     2        1          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[2].u_pipe.g_slot[0].stored_data[0]$_DFF_P_/QN``  ``u_scoreboard.g_bank[2].u_pipe.u_bank.u_regfile/wdata_in[55]``  114.7       21     1        3          u_scoreboard  u_scoreboard
``u_scoreboard.g_bank[0].u_pipe.g_slot[0].stored_data[0]$_DFF_P_/QN``  ``u_scoreboard.g_bank[0].u_pipe.u_bank.u_regfile/wdata_in[55]``  118.6       26     1        6          u_scoreboard  u_scoreboard
=====================================================================  ===============================================================  ==========  =====  =======  =========  ============  ============

The worst setup paths of the payload read to the links (u_dispatch payload banks to the task_data ports) in func mode at SS are listed below, the 5 worst from each group of start registers to each group of ends.

=========================================================  ===============================================  ==========  =====  =======  =========  ==========  ==========
start                                                      end                                              slack (ps)  cells  buffers  inverters  start unit  end unit
=========================================================  ===============================================  ==========  =====  =======  =========  ==========  ==========
``u_dispatch.g_link[6].link_data[28]$_DFF_P_/QN``          ``vec0_task_data[28]``                           410.8       5      4        1          u_dispatch  port
``u_dispatch.g_link[6].link_data[87]$_DFF_P_/QN``          ``vec0_task_data[87]``                           412.0       5      4        1          u_dispatch  port
``u_dispatch.g_link[6].link_data[121]$_DFF_P_/QN``         ``vec0_task_data[121]``                          412.6       5      4        1          u_dispatch  port
``u_dispatch.g_link[6].link_data[120]$_DFF_P_/QN``         ``vec0_task_data[120]``                          412.7       5      4        1          u_dispatch  port
``u_dispatch.g_link[6].link_data[60]$_DFF_P_/QN``          ``vec0_task_data[60]``                           412.9       5      4        1          u_dispatch  port
``u_dispatch.g_payload[0].u_bank.u_regfile/rdata_out[6]``  ``u_dispatch.g_link[1].link_data[6]$_DFF_P_/D``  462.2       0      0        0          u_dispatch  u_dispatch
``u_dispatch.g_payload[0].u_bank.u_regfile/rdata_out[6]``  ``u_dispatch.g_link[0].link_data[6]$_DFF_P_/D``  463.8       0      0        0          u_dispatch  u_dispatch
``u_dispatch.g_payload[0].u_bank.u_regfile/rdata_out[6]``  ``u_dispatch.g_link[6].link_data[6]$_DFF_P_/D``  473.8       0      0        0          u_dispatch  u_dispatch
``u_dispatch.g_payload[0].u_bank.u_regfile/rdata_out[3]``  ``u_dispatch.g_link[1].link_data[3]$_DFF_P_/D``  495.3       0      0        0          u_dispatch  u_dispatch
``u_dispatch.g_payload[0].u_bank.u_regfile/rdata_out[3]``  ``u_dispatch.g_link[0].link_data[3]$_DFF_P_/D``  496.4       0      0        0          u_dispatch  u_dispatch
=========================================================  ===============================================  ==========  =====  =======  =========  ==========  ==========

The 10 worst hold paths in func mode at FF are listed below.

========================================================  =========================================================  ==========  =====  =======  =========  =============  =============  ========
start                                                     end                                                        slack (ps)  cells  buffers  inverters  start unit     end unit       clock
========================================================  =========================================================  ==========  =====  =======  =========  =============  =============  ========
``u_window.g_entry[8].stored_tag[0]$_DFF_P_/QN``          ``u_window.g_entry[8].stored_tag[2]$_DFF_P_/SI``           7.5         0      0        0          u_window       u_window       core_clk
``u_inflight.g_row[25].stored_source_id[13]$_DFF_P_/QN``  ``u_inflight.g_row[25].stored_destination[4]$_DFF_P_/SI``  7.6         0      0        0          u_inflight     u_inflight     core_clk
``u_fabric_pipe.g_slice[3].output_slice[6]$_DFF_P_/QN``   ``u_fabric_pipe.g_slice[2].output_slice[63]$_DFF_P_/SI``   8.5         0      0        0          u_fabric_pipe  u_fabric_pipe  fab_clk
``u_inflight.g_row[9].stored_source_id[8]$_DFF_P_/QN``    ``u_inflight.g_row[9].stored_destination[8]$_DFF_P_/SI``   8.7         0      0        0          u_inflight     u_inflight     core_clk
``fab_in_data[420]``                                      ``u_fabric_pipe.g_slice[6].input_slice[36]$_DFF_P_/D``     8.7         3      3        0          port           u_fabric_pipe  fab_clk
``u_inflight.g_row[33].stored_counted[2]$_DFF_P_/QN``     ``u_inflight.g_row[123].stored_counted[0]$_DFF_P_/SI``     8.9         0      0        0          u_inflight     u_inflight     core_clk
``u_ring.prefetch[0][8]$_DFFE_PP_/QN``                    ``u_ring.prefetch[1][35]$_DFFE_PP_/SI``                    8.9         0      0        0          u_ring         u_ring         core_clk
``fab_in_data[438]``                                      ``u_fabric_pipe.g_slice[6].input_slice[54]$_DFF_P_/D``     9.0         3      3        0          port           u_fabric_pipe  fab_clk
``fab_in_data[447]``                                      ``u_fabric_pipe.g_slice[6].input_slice[63]$_DFF_P_/D``     9.2         3      3        0          port           u_fabric_pipe  fab_clk
``u_ring.prefetch[0][12]$_DFFE_PP_/QN``                   ``u_window.g_entry[6].age_row[6]$_DFF_P_/SI``              9.2         0      0        0          u_ring         u_window       core_clk
========================================================  =========================================================  ==========  =====  =======  =========  =============  =============  ========

The 10 worst hold paths in shift mode at FF are listed below.

========================================================  =========================================================  ==========  =====  =======  =========  =============  =============  ========
start                                                     end                                                        slack (ps)  cells  buffers  inverters  start unit     end unit       clock
========================================================  =========================================================  ==========  =====  =======  =========  =============  =============  ========
``u_window.g_entry[8].stored_tag[0]$_DFF_P_/QN``          ``u_window.g_entry[8].stored_tag[2]$_DFF_P_/SI``           7.5         0      0        0          u_window       u_window       core_clk
``u_inflight.g_row[25].stored_source_id[13]$_DFF_P_/QN``  ``u_inflight.g_row[25].stored_destination[4]$_DFF_P_/SI``  7.6         0      0        0          u_inflight     u_inflight     core_clk
``u_fabric_pipe.g_slice[3].output_slice[6]$_DFF_P_/QN``   ``u_fabric_pipe.g_slice[2].output_slice[63]$_DFF_P_/SI``   8.5         0      0        0          u_fabric_pipe  u_fabric_pipe  fab_clk
``u_inflight.g_row[9].stored_source_id[8]$_DFF_P_/QN``    ``u_inflight.g_row[9].stored_destination[8]$_DFF_P_/SI``   8.7         0      0        0          u_inflight     u_inflight     core_clk
``fab_in_data[420]``                                      ``u_fabric_pipe.g_slice[6].input_slice[36]$_DFF_P_/D``     8.7         3      3        0          port           u_fabric_pipe  fab_clk
``u_inflight.g_row[33].stored_counted[2]$_DFF_P_/QN``     ``u_inflight.g_row[123].stored_counted[0]$_DFF_P_/SI``     8.9         0      0        0          u_inflight     u_inflight     core_clk
``u_ring.prefetch[0][8]$_DFFE_PP_/QN``                    ``u_ring.prefetch[1][35]$_DFFE_PP_/SI``                    8.9         0      0        0          u_ring         u_ring         core_clk
``fab_in_data[438]``                                      ``u_fabric_pipe.g_slice[6].input_slice[54]$_DFF_P_/D``     9.0         3      3        0          port           u_fabric_pipe  fab_clk
``fab_in_data[447]``                                      ``u_fabric_pipe.g_slice[6].input_slice[63]$_DFF_P_/D``     9.2         3      3        0          port           u_fabric_pipe  fab_clk
``u_ring.prefetch[0][12]$_DFFE_PP_/QN``                   ``u_window.g_entry[6].age_row[6]$_DFF_P_/SI``              9.2         0      0        0          u_ring         u_window       core_clk
========================================================  =========================================================  ==========  =====  =======  =========  =============  =============  ========

4 IR drop
=========

Both maps (``doc/ir_before.png``, ``doc/ir_after.png``) rest on this run's
netlist, placement and virus activity. The map before has the grid as
planned (M7 every 10.8 um, 1.6 um M8 and M9 straps, no dense straps over the
register files, three feed points a strap); its IR check failed at
VDD 3.822% and VSS 3.134%, against the limit of 2.4%. The final grid gives
VDD 2.249% and VSS 2.100%.

The ten instances with the highest supply drop on VDD in grid as planned are listed below, in % of 0.7 V. Filler, tap and decap cells are left out, since they draw no current of their own.

==================================================  ===================  ======  ======  =========  ========
instance                                            master               x (um)  y (um)  drop (mV)  drop (%)
==================================================  ===================  ======  ======  =========  ========
``u_scoreboard.g_bank[4].u_pipe.u_bank.u_regfile``  fakeregfile_128x64   20.340  84.048  26.75      3.822
``u_scoreboard.g_bank[5].u_pipe.u_bank.u_regfile``  fakeregfile_128x64   38.756  84.048  26.54      3.791
``clkbuf_leaf_1_core_clk_west``                     BUFx16f_ASAP7_75t_L  30.510  83.430  20.79      2.970
``rebuffer2543``                                    BUFx3_ASAP7_75t_L    30.402  83.430  20.79      2.970
``_104324_``                                        AND2x2_ASAP7_75t_L   30.024  83.430  20.71      2.958
``_104216_``                                        NAND2x1_ASAP7_75t_L  29.592  83.430  20.65      2.949
``_104333_``                                        AND2x2_ASAP7_75t_L   29.700  83.430  20.65      2.949
``_091898_``                                        AO32x1_ASAP7_75t_L   30.780  83.430  20.59      2.942
``_104220_``                                        AND3x2_ASAP7_75t_L   29.241  83.430  20.58      2.939
``_104224_``                                        OA211x2_ASAP7_75t_L  29.322  83.430  20.58      2.939
==================================================  ===================  ======  ======  =========  ========

The ten instances with the highest ground bounce on VSS in grid as planned are listed below, in % of 0.7 V. Filler, tap and decap cells are left out, since they draw no current of their own.

==================================================  ====================  =======  ======  =========  ========
instance                                            master                x (um)   y (um)  drop (mV)  drop (%)
==================================================  ====================  =======  ======  =========  ========
``u_scoreboard.g_bank[0].u_pipe.u_bank.u_regfile``  fakeregfile_128x64    20.340   40.080  21.94      3.134
``u_scoreboard.g_bank[1].u_pipe.u_bank.u_regfile``  fakeregfile_128x64    38.756   40.080  20.19      2.884
``u_scoreboard.g_bank[6].u_pipe.u_bank.u_regfile``  fakeregfile_128x64    57.060   83.664  19.90      2.842
``u_dispatch.g_payload[0].u_bank.u_regfile``        fakeregfile_64x64     228.060  43.056  19.63      2.804
``_097724_``                                        AO21x1_ASAP7_75t_L    26.838   43.200  19.38      2.768
``clkbuf_leaf_3__018528_``                          BUFx12f_ASAP7_75t_SL  27.594   43.200  19.36      2.766
``rebuffer5173``                                    INVx1_ASAP7_75t_L     27.513   43.200  19.36      2.766
``_096307_``                                        AO32x1_ASAP7_75t_L    27.216   43.200  19.36      2.766
``_106576_``                                        AO32x1_ASAP7_75t_L    27.810   43.200  19.29      2.755
``rebuffer5164``                                    INVx1_ASAP7_75t_L     28.107   43.200  19.15      2.736
==================================================  ====================  =======  ======  =========  ========

The ten instances with the highest supply drop on VDD in final grid are listed below, in % of 0.7 V. Filler, tap and decap cells are left out, since they draw no current of their own.

================================================================  ====================  ======  ======  =========  ========
instance                                                          master                x (um)  y (um)  drop (mV)  drop (%)
================================================================  ====================  ======  ======  =========  ========
``clkbuf_0__018524_``                                             BUFx12f_ASAP7_75t_SL  13.338  93.690  15.74      2.249
``rebuffer7345``                                                  INVx2_ASAP7_75t_L     13.878  93.690  15.73      2.247
``u_scoreboard.g_bank[4].u_pipe.g_slot[3].stored_clear$_DFF_P_``  SDFHx1_ASAP7_75t_L    13.095  93.690  15.64      2.234
``u_scoreboard.g_bank[4].u_pipe.u_bank.u_regfile``                fakeregfile_128x64    20.340  84.048  15.50      2.215
``clkbuf_leaf_1_core_clk_west``                                   BUFx16f_ASAP7_75t_L   30.510  83.430  15.25      2.178
``rebuffer2543``                                                  BUFx3_ASAP7_75t_L     30.402  83.430  15.25      2.178
``_078527_``                                                      INVx1_ASAP7_75t_L     12.015  93.690  15.18      2.168
``_104324_``                                                      AND2x2_ASAP7_75t_L    30.024  83.430  15.15      2.164
``_104216_``                                                      NAND2x1_ASAP7_75t_L   29.592  83.430  15.07      2.153
``_104333_``                                                      AND2x2_ASAP7_75t_L    29.700  83.430  15.07      2.153
================================================================  ====================  ======  ======  =========  ========

The ten instances with the highest ground bounce on VSS in final grid are listed below, in % of 0.7 V. Filler, tap and decap cells are left out, since they draw no current of their own.

===================================================================  ====================  ======  ======  =========  ========
instance                                                             master                x (um)  y (um)  drop (mV)  drop (%)
===================================================================  ====================  ======  ======  =========  ========
``_076495_``                                                         INVx3_ASAP7_75t_L     63.693  98.820  14.70      2.100
``rebuffer7532``                                                     INVx8_ASAP7_75t_L     63.666  98.820  14.70      2.100
``u_scoreboard.g_bank[6].u_pipe.u_bank.u_regfile_11465``             TIEHIx1_ASAP7_75t_L   63.477  98.820  14.69      2.099
``u_scoreboard.g_bank[6].u_pipe.u_bank.u_regfile_11461``             TIEHIx1_ASAP7_75t_L   64.017  98.820  14.58      2.083
``sram_clock_2_buffer``                                              BUFx8_ASAP7_75t_L     64.422  98.820  14.49      2.070
``u_scoreboard.g_bank[6].u_pipe.g_queue[2].stored_word[5]$_DFF_P_``  SDFHx1_ASAP7_75t_L    64.503  98.820  14.49      2.070
``_075047_``                                                         INVx3_ASAP7_75t_L     64.881  98.820  14.14      2.020
``remap12421``                                                       NAND2x2_ASAP7_75t_SL  65.286  98.820  13.76      1.965
``sram_clock_10_buffer``                                             BUFx8_ASAP7_75t_L     63.936  55.080  13.42      1.917
``scan_en_tree_1_15``                                                BUFx8_ASAP7_75t_L     63.720  55.080  13.40      1.915
===================================================================  ====================  ======  ======  =========  ========

5 Hold buffers
==============

The hold buffers of the final database are counted below by the class of
endpoint they serve (``make hold-buffers``), against run 16.

======================  ==========  ==========
class                   run 16      run 20
======================  ==========  ==========
SI                      9,678       261
D from a port           2,623       2,068
D internal              169         497
SRAM input              975         799
output port             257         1,091
shared with logic       631         420
total                   14,333      5,136
======================  ==========  ==========

6 Virus and power
=================

Over the virus window (1,287 to 4,537 ns) the bench dispatches one task and
takes one completion a cycle, with two completions in 25% of cycles. Read
from the activity of the power run (``scripts/virus_activity.py``), every
scoreboard bank's read and write ports are enabled in 100% of the window
(8.00 banks reading and 8.00 writing a cycle). The power margin script gives:

::

    run          total mW    SRAM mW    pads mW   cells mW
    virus         103.003     74.754      0.000     28.250
    sustained      99.017     74.717      0.000     24.299
    power_margin: PASS, the virus exceeds the sustained workload by 16.3%

The sustained figure counts over the window of its throughput figure
(739 to 3,739 ns). The SRAM power of both runs is the macros' Liberty power
at the simulated activity (49.75 mW in the virus run, mostly the internal
power of their clock pins) plus the specification's estimates for every
macro accessed every cycle (25.00 mW), which sign-off adds on top. It differs
by 0.04 mW between the runs, so the margin lies in the cells. This paragraph
was corrected after release 1.0, when it said that the SRAM power rested on
the estimates alone; the split is from ``make macro-power`` on this run's
database, rebuilt from commit 01077e3.

7 Not checked
=============

The core clock skew by the project's report is 39.5 ps against the 40 ps
target; sign-off's own skew figure, taken over every register pair, reads
41.9 ps and has no bar. The VDD drop stays above the 2.2% aim (run 19).
