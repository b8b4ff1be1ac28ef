# ==============================================================================
# synth.tcl                                 scan-ready synthesis
# ==============================================================================

set top       $::env(DESIGN_TOP)
set out       $::env(SYNTH_DIR)
set platform  $::env(PLATFORM_DIR)
set threads   $::env(FLOW_THREADS)

set_thread_count $threads
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is read first, so it sets the units and is the preferred flavour. SLVT
# is open to synthesis. RVT is read for the port driver only.
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_*.lib.gz]
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef]

# Weak and skinny cells, flops without a scan twin, negative-edge and
# asynchronous flops, latches and RVT. Scan flops come in after the floorplan,
# and the only clock gates are those that the RTL instantiates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    *_ASAP7_75t_R
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Every RTL register keeps its name and polarity, so that scan, equivalence
# and the RTL check pair them one to one.
# The in-flight table (128 rows of 37 bits) is built from flops.
set_memory_limit 16384

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {$::env(WINDOW_DEPTH) ne ""} {
    lappend parameters -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results                      > $out/results.rpt
report_cell_usage                   > $out/cells.rpt
report_checks -path_count 20        > $out/paths.rpt
report_estimate                     > $out/estimate.rpt
write_register_record -stored $out/registers.tsv
write_netlist $out/$top.v
