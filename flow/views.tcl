# ==============================================================================
# views.tcl                                 hand-off views of the final block
# ==============================================================================

set top      $::env(DESIGN_TOP)
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set views    $::env(VIEWS_DIR)
set job      $::env(VIEW_JOB)
set corner   $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# One corner a session
# ------------------------------------------------------------------------------

# With several corners loaded, the fast model takes the slow clock to output,
# so every session reads the libraries of its own corner alone.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
}

read_db $build/6_final.odb
source $platform/setRC.tcl
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

switch $job {
    liberty {
        # The model is written without the port drivers, which it would
        # otherwise count into every arc, the clock port's included.
        rename set_driving_cell view_set_driving_cell
        proc set_driving_cell {args} {}
        read_sdc constraints/func.sdc
        rename set_driving_cell {}
        rename view_set_driving_cell set_driving_cell

        read_spef $views/$top.spef
        write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
    }
    physical {
        read_sdc constraints/func.sdc
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/$top.spef
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
        write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $views/$top.v
    }
    sdc {
        # One a speed grade, mode and corner, at the core period in
        # CORE_PERIOD. The port budgets name the register nearest the
        # corner's mean clock arrival, which moves with the wires, so the
        # grade's sign-off parasitics are read before the constraints, as
        # sign-off reads them.
        set mode $::env(VIEW_MODE)
        read_spef $::env(VIEW_SPEF)
        read_sdc constraints/$mode.sdc
        read_sdc constraints/common/integration.sdc
        write_sdc $views/${top}_$::env(VIEW_GRADE)_${mode}_$corner.sdc
    }
    default {
        error "views: unknown job $job"
    }
}
