# ==============================================================================
# handoff.mk                                hand-off folder for chip integration
# ==============================================================================

HANDOFF     := build/handoff
SIGNOFF_RUN := build/signoff/$(TOP)

HANDOFF_FLOW  = $(BUILD)
HANDOFF_VIEWS = $(VIEWS)
HANDOFF_RUN   = $(SIGNOFF_RUN)
PIN_ORDER   := doc/pins
MODES       := func shift
CORNERS     := SS TT FF
RAILS       := VDD VSS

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
                 $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib $(HANDOFF_RUN)/parasitics/$(corner).spef) \
                 $(foreach mode,$(MODES),$(HANDOFF_VIEWS)/$(TOP)_$(mode).sdc) \
                 $(HANDOFF_RUN)/report.json $(HANDOFF_RUN)/activity/activity.tcl scripts/virus_activity.py \
                 $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(addprefix $(HANDOFF_RUN)/timing/$(mode)/$(corner)/,$(TIMING_REPORTS)))) \
                 $(foreach rail,$(RAILS),$(addprefix $(HANDOFF_RUN)/ir/$(rail).,voltage.csv current.csv log)) \
                 doc/ir_before.png doc/ir_after.png

# The sign-off run is taken as it stands, whatever its verdict, and the
# verdict goes into the manifest. Only a missing file stops the target.
handoff: views
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    [ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	exit $$missing

	@for mode in $(MODES); do \
	    awk '{ if (sub(/\\$$/, "")) { line = line $$0 } else { print line $$0; line = "" } }' $(HANDOFF_VIEWS)/$(TOP)_$$mode.sdc \
	        | grep -E 'set_clock_groups .*-asynchronous' \
	        | grep -q -E -- '-group [^-]*core_clk.*-group [^-]*fab_clk|-group [^-]*fab_clk.*-group [^-]*core_clk' \
	        || { echo "handoff: $(HANDOFF_VIEWS)/$(TOP)_$$mode.sdc has no asynchronous clock groups of core_clk and fab_clk"; exit 1; }; \
	done

	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/layout $(HANDOFF)/netlist $(HANDOFF)/liberty $(HANDOFF)/parasitics \
	    $(HANDOFF)/constraints $(HANDOFF)/power $(HANDOFF)/timing $(HANDOFF)/ir

	cp $(HANDOFF_VIEWS)/$(TOP).gds $(HANDOFF_VIEWS)/$(TOP).lef $(HANDOFF_FLOW)/bumps.csv $(HANDOFF)/layout/
	cp $(HANDOFF_VIEWS)/$(TOP).v $(HANDOFF)/netlist/
	cp $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib) $(HANDOFF)/liberty/
	for corner in $(CORNERS); do \
	    cp $(HANDOFF_RUN)/parasitics/$$corner.spef $(HANDOFF)/parasitics/$(TOP)_$$corner.spef || exit 1; \
	done
	cp $(foreach mode,$(MODES),$(HANDOFF_VIEWS)/$(TOP)_$(mode).sdc) $(HANDOFF)/constraints/

	cp $(HANDOFF_RUN)/activity/activity.tcl $(HANDOFF)/power/virus_activity.tcl
	python3 scripts/virus_activity.py $(HANDOFF_RUN)/activity/activity.tcl --figures $(HANDOFF_RUN)/report.json \
	    --summary $(HANDOFF)/power/virus_activity.rst
	python3 scripts/macro_power.py $(HANDOFF_RUN) $(MACRO_COUNTS) --out $(HANDOFF)/power/macro_power.rst

	@printf 'mode\tcorner\tsetup_ns\thold_ns\n' > $(HANDOFF)/timing/summary.tsv
	for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	        mkdir -p $(HANDOFF)/timing/$$mode/$$corner; \
	        cp $(addprefix $(HANDOFF_RUN)/timing/$$mode/$$corner/,$(TIMING_REPORTS)) $(HANDOFF)/timing/$$mode/$$corner/ || exit 1; \
	        awk -F'\t' -v mode=$$mode -v corner=$$corner \
	            '$$1 == "worst" && $$2 == "max" { setup = $$3 } $$1 == "worst" && $$2 == "min" { hold = $$3 } \
	             END { if (setup == "" || hold == "") exit 1; print mode "\t" corner "\t" setup "\t" hold }' \
	            $(HANDOFF_RUN)/timing/$$mode/$$corner/sta.tsv >> $(HANDOFF)/timing/summary.tsv \
	            || { echo "handoff: no worst slack in timing/$$mode/$$corner/sta.tsv"; exit 1; }; \
	    done; \
	done

	cp $(foreach rail,$(RAILS),$(addprefix $(HANDOFF_RUN)/ir/$(rail).,voltage.csv current.csv log)) $(HANDOFF)/ir/
	cp doc/ir_before.png doc/ir_after.png $(HANDOFF)/ir/

	python3 scripts/pin_order.py $(HANDOFF_FLOW)/6_final.def $(HANDOFF)/pins
	@diff -r -q $(HANDOFF)/pins $(PIN_ORDER) \
	    || { echo "handoff: the pin order in $(PIN_ORDER) is not that of $(HANDOFF_FLOW)/6_final.def; run make pin-order"; exit 1; }

	cp $(HANDOFF_RUN)/report.json $(HANDOFF)/signoff_report.json

	@{ \
	    echo "$(TOP) hand-off"; \
	    echo; \
	    python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	        signed = report['inputs'].get('$(HANDOFF_FLOW)/6_final.def', 'not recorded'); \
	        print('sign-off verdict   %s, release %s, not run: %s' % (report['verdict'], str(report['release']).lower(), ' '.join(report['not_run']) or 'none')); \
	        print('signed-off DEF     %s' % signed); \
	        print('handed-off DEF     %s, %s' % (sys.argv[2], 'the same' if signed == sys.argv[2] else 'NOT the signed-off one'))" \
	        $(HANDOFF_RUN)/report.json $$(sha256sum < $(HANDOFF_FLOW)/6_final.def | cut -d' ' -f1); \
	    echo "clock groups       core_clk and fab_clk asynchronous in $(foreach mode,$(MODES),$(TOP)_$(mode).sdc)"; \
	    echo; \
	    printf '%12s  %-64s  %s\n' bytes sha256 file; \
	    (cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	        printf '%12d  %s  %s\n' $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d' ' -f1) "$$file"; \
	    done); \
	} > $(HANDOFF)/MANIFEST.new && mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@sed -n 3,6p $(HANDOFF)/MANIFEST
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"
