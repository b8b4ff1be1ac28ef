# ==============================================================================
# test.sdc                                  scan enable in shift
# ==============================================================================

# Shift holds scan_en high: every register clock gate is open through its
# test enable, and the SRAM wrappers keep all macro enables and macro clock
# gates off.
set_case_analysis 1 [get_ports scan_en]
