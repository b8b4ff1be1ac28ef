# ==============================================================================
# handoff.mk                                hand-off folder for chip integration
# ==============================================================================

HANDOFF     := build/handoff

# One database, signed off at both speed grades. Each grade's run gives its
# timing, IR and virus activity; the parasitics are those of one database.
HANDOFF_FLOW  = $(BUILD)
HANDOFF_VIEWS = $(VIEWS)
HANDOFF_RUNS  = $(foreach grade,$(GRADES),build/signoff/$(GRADE_NAME_$(grade)))
PIN_ORDER   := doc/pins
MODES       := func shift
CORNERS     := SS TT FF
RAILS       := VDD VSS

SDC_VIEWS      = $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
                     $(HANDOFF_VIEWS)/$(TOP)_$(grade)_$(mode)_$(corner).sdc)))

TIMING_REPORTS := setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt max_fanout.rpt \
                  max_skew.rpt min_period.rpt min_pulse_width.rpt sta.tsv

.PHONY: pin-order handoff

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Rewrites the committed files from the current final DEF
pin-order: $(BUILD)/6_final.def
	python3 scripts/pin_order.py $< $(PIN_ORDER)

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------

HANDOFF_INPUTS = $(HANDOFF_FLOW)/6_final.def $(HANDOFF_FLOW)/bumps.csv \
                 $(HANDOFF_VIEWS)/$(TOP).gds $(HANDOFF_VIEWS)/$(TOP).lef $(HANDOFF_VIEWS)/$(TOP).v \
                 $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib) \
                 $(foreach corner,$(CORNERS),build/signoff/$(GRADE_NAME_1ghz)/parasitics/$(corner).spef) \
                 $(SDC_VIEWS) \
                 $(foreach run,$(HANDOFF_RUNS),$(run)/report.json $(run)/activity/activity.tcl) scripts/virus_activity.py \
                 $(foreach run,$(HANDOFF_RUNS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(addprefix $(run)/timing/$(mode)/$(corner)/,$(TIMING_REPORTS))))) \
                 $(foreach run,$(HANDOFF_RUNS),$(foreach rail,$(RAILS),$(addprefix $(run)/ir/$(rail).,voltage.csv current.csv log))) \
                 $(foreach grade,$(GRADES),doc/ir_before_$(grade).png doc/ir_after_$(grade).png)

# The sign-off run is taken as it stands, whatever its verdict, and the
# verdict goes into the manifest. Only a missing file stops the target.
handoff: views
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    [ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	exit $$missing

	@for sdc in $(SDC_VIEWS); do \
	    awk '{ if (sub(/\\$$/, "")) { line = line $$0 } else { print line $$0; line = "" } }' $$sdc \
	        | grep -E 'set_clock_groups .*-asynchronous' \
	        | grep -q -E -- '-group [^-]*core_clk.*-group [^-]*fab_clk|-group [^-]*fab_clk.*-group [^-]*core_clk' \
	        || { echo "handoff: $$sdc has no asynchronous clock groups of core_clk and fab_clk"; exit 1; }; \
	done

	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/layout $(HANDOFF)/netlist $(HANDOFF)/liberty $(HANDOFF)/parasitics \
	    $(HANDOFF)/constraints $(HANDOFF)/power $(HANDOFF)/timing $(HANDOFF)/ir

	cp $(HANDOFF_VIEWS)/$(TOP).gds $(HANDOFF_VIEWS)/$(TOP).lef $(HANDOFF_FLOW)/bumps.csv $(HANDOFF)/layout/
	cp $(HANDOFF_VIEWS)/$(TOP).v $(HANDOFF)/netlist/
	cp $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib) $(HANDOFF)/liberty/
	for corner in $(CORNERS); do \
	    cp build/signoff/$(GRADE_NAME_1ghz)/parasitics/$$corner.spef $(HANDOFF)/parasitics/$(TOP)_$$corner.spef || exit 1; \
	done
	cp $(SDC_VIEWS) $(HANDOFF)/constraints/

	@printf 'grade\tmode\tcorner\tsetup_ns\thold_ns\n' > $(HANDOFF)/timing/summary.tsv
	for grade in $(GRADES); do \
	    case $$grade in 1ghz) run=build/signoff/$(GRADE_NAME_1ghz) ;; *) run=build/signoff/$(GRADE_NAME_800mhz) ;; esac; \
	    mkdir -p $(HANDOFF)/power/$$grade $(HANDOFF)/ir/$$grade; \
	    cp $$run/activity/activity.tcl $(HANDOFF)/power/$$grade/virus_activity.tcl || exit 1; \
	    python3 scripts/virus_activity.py $$run/activity/activity.tcl --figures $$run/report.json \
	        --summary $(HANDOFF)/power/$$grade/virus_activity.rst || exit 1; \
	    python3 scripts/macro_power.py $$run $(MACRO_COUNTS) --limits signoff/$$(basename $$run).limits.toml \
	        --out $(HANDOFF)/power/$$grade/macro_power.rst || exit 1; \
	    for mode in $(MODES); do \
	        for corner in $(CORNERS); do \
	            mkdir -p $(HANDOFF)/timing/$$grade/$$mode/$$corner; \
	            cp $(addprefix $$run/timing/$$mode/$$corner/,$(TIMING_REPORTS)) $(HANDOFF)/timing/$$grade/$$mode/$$corner/ || exit 1; \
	            awk -F'\t' -v grade=$$grade -v mode=$$mode -v corner=$$corner \
	                '$$1 == "worst" && $$2 == "max" { setup = $$3 } $$1 == "worst" && $$2 == "min" { hold = $$3 } \
	                 END { if (setup == "" || hold == "") exit 1; print grade "\t" mode "\t" corner "\t" setup "\t" hold }' \
	                $$run/timing/$$mode/$$corner/sta.tsv >> $(HANDOFF)/timing/summary.tsv \
	                || { echo "handoff: no worst slack in $$run/timing/$$mode/$$corner/sta.tsv"; exit 1; }; \
	        done; \
	    done; \
	    cp $(foreach rail,$(RAILS),$(addprefix $$run/ir/$(rail).,voltage.csv current.csv log)) $(HANDOFF)/ir/$$grade/ || exit 1; \
	    cp doc/ir_before_$$grade.png doc/ir_after_$$grade.png $(HANDOFF)/ir/$$grade/ || exit 1; \
	    cp $$run/report.json $(HANDOFF)/signoff_report_$$grade.json || exit 1; \
	done

	python3 scripts/pin_order.py $(HANDOFF_FLOW)/6_final.def $(HANDOFF)/pins
	@diff -r -q $(HANDOFF)/pins $(PIN_ORDER) \
	    || { echo "handoff: the pin order in $(PIN_ORDER) is not that of $(HANDOFF_FLOW)/6_final.def; run make pin-order"; exit 1; }

	@{ \
	    echo "$(TOP) hand-off"; \
	    echo; \
	    for run in $(HANDOFF_RUNS); do \
	        python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	            signed = report['inputs'].get('$(HANDOFF_FLOW)/6_final.def', 'not recorded'); \
	            print('%-18s %s, release %s, not run: %s' % (report['name'], report['verdict'], str(report['release']).lower(), ' '.join(report['not_run']) or 'none')); \
	            print('  signed-off DEF   %s, %s' % (signed, 'the handed-off one' if signed == sys.argv[2] else 'NOT the handed-off one'))" \
	            $$run/report.json $$(sha256sum < $(HANDOFF_FLOW)/6_final.def | cut -d' ' -f1); \
	    done; \
	    echo "handed-off DEF     $$(sha256sum < $(HANDOFF_FLOW)/6_final.def | cut -d' ' -f1)"; \
	    echo "clock groups       core_clk and fab_clk asynchronous in every SDC of constraints/"; \
	    echo; \
	    printf '%12s  %-64s  %s\n' bytes sha256 file; \
	    (cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	        printf '%12d  %s  %s\n' $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d' ' -f1) "$$file"; \
	    done); \
	} > $(HANDOFF)/MANIFEST.new && mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@sed -n 3,9p $(HANDOFF)/MANIFEST
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"
