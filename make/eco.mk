# ==============================================================================
# eco.mk                                    functional ECO on the released block
# ==============================================================================

# A functional change to a released database keeps its patches under
# eco/NAME/ and its own sign-off configuration, as in
# make eco-signoff ECO_NAME=NAME ECO_CONFIG=signoff/fayalite_cp_eco2.toml
ECO_NAME     ?=
ECO_CONFIG   ?=
ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH    := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-source eco-synth eco-bench

# ------------------------------------------------------------------------------
# Patched copy of the RTL and the bench
# ------------------------------------------------------------------------------

# The copy is made again on every call, and each later step compares content
$(ECO_BUILD)/source.sum: FORCE
	@[ -n "$(ECO_NAME)" ] && [ -d eco/$(ECO_NAME) ] && [ -f "$(ECO_CONFIG)" ] \
	    || { echo "eco: give ECO_NAME (a folder under eco/) and ECO_CONFIG (its sign-off configuration)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $(ECO_DESIGN)
	$(call checksum,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*),)

eco-source: $(ECO_BUILD)/source.sum

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# ------------------------------------------------------------------------------
# Synthesis of the patched copy with the frozen script
# ------------------------------------------------------------------------------

$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/source.sum FORCE
	$(call checksum,$(ECO_BUILD)/source.sum $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(WINDOW_DEPTH) $(SYNTH_EFFORT))

$(ECO_SYNTH): $(ECO_BUILD)/synth.sum
	SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)" $(SYNTHESIS) > $(ECO_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)

# ------------------------------------------------------------------------------
# Cones of the changed registers
# ------------------------------------------------------------------------------

ECO_FLOW      := $(ECO_BUILD)/flow
ECO_PATCH     := $(ECO_BUILD)/patch.tcl
ECO_REGISTERS := eco/$(ECO_NAME)/registers.txt
ECO_LEFS      := $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
ECO_LIBS       = $(wildcard $(foreach group,AO OA INVBUF SIMPLE,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_*.lib.gz))

$(ECO_BUILD)/cones.sum: $(ECO_SYNTH) $(BUILD)/6_final.v FORCE
	$(call checksum,$(ECO_SYNTH) $(SYNTH_NETLIST) $(BUILD)/6_final.v scripts/eco_cones.py $(ECO_REGISTERS),)

$(ECO_PATCH): $(ECO_BUILD)/cones.sum
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH) --present $(BUILD)/6_final.v \
	    --registers $(ECO_REGISTERS) --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	    --summary $(ECO_BUILD)/cones.txt --patch $@

# ------------------------------------------------------------------------------
# Layout on the released routed database
# ------------------------------------------------------------------------------

.PHONY: eco-layout eco-gds eco-views

$(ECO_BUILD)/layout.sum: $(ECO_PATCH) $(BUILD)/6_final.def FORCE
	$(call checksum,$(ECO_PATCH) $(BUILD)/6_final.def $(FLOW_COMMON) flow/eco_functional.tcl,$(ROUTE_ITERATIONS) $(FILL_CELLS))

$(ECO_FLOW)/6_final.def: $(ECO_BUILD)/layout.sum
	@mkdir -p $(ECO_FLOW)
	ECO_START=$(BUILD)/6_final.odb ECO_PATCH=$(ECO_PATCH) FLOW_BUILD=$(ECO_FLOW) \
	    $(LAYOUT) flow/eco_functional.tcl > $(ECO_FLOW)/6_eco.log 2>&1 || { tail -20 $(ECO_FLOW)/6_eco.log; exit 1; }
	@grep -h "^ECO:\|^Timing:\|^Cells:" $(ECO_FLOW)/6_eco.log
	cp $(BUILD)/bumps.csv $(ECO_FLOW)/bumps.csv

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@

$(ECO_FLOW)/6_final.v: $(ECO_FLOW)/6_final.def flow/netlist.tcl
	NETLIST_DB=$(ECO_FLOW)/6_final.odb NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl > $(ECO_FLOW)/6_final_netlist.log 2>&1

eco-layout: $(ECO_FLOW)/6_final.def

eco-gds: $(ECO_FLOW)/6_final.gds

ECO_VIEWS := $(ECO_BUILD)/views

eco-views: $(ECO_FLOW)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) VIEW_JOB=physical VIEW_CORNER=TT \
	    $(LAYOUT) flow/views.tcl > $(ECO_VIEWS)/physical.log 2>&1
	for corner in SS TT FF; do \
	    FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) VIEW_JOB=liberty VIEW_CORNER=$$corner \
	        $(LAYOUT) flow/views.tcl > $(ECO_VIEWS)/liberty_$$corner.log 2>&1 || exit 1; \
	done
	FLOW_BUILD=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) VIEW_JOB=shift VIEW_CORNER=TT \
	    $(LAYOUT) flow/views.tcl > $(ECO_VIEWS)/shift.log 2>&1
	cp $(ECO_FLOW)/6_final.gds $(ECO_VIEWS)/$(TOP).gds
	@ls $(ECO_VIEWS)

# ------------------------------------------------------------------------------
# Sign-off of the ECO database
# ------------------------------------------------------------------------------

.PHONY: eco-signoff eco-power-margin

ECO_RUN    := build/signoff/$(TOP)_$(ECO_NAME)
ECO_CHECKS := build/own_checks/eco
ECO_FINAL  := NETLIST=$(ECO_FLOW)/6_final.v SCAN_LOG=$(BUILD)/4_cts.log OWN_CHECKS=$(ECO_CHECKS)

eco-power-margin:
	signoff run $(ECO_CONFIG:.toml=_sustained.toml) --only power --out build/signoff/eco_sustained -j $(SIGNOFF_JOBS)
	tclsh scripts/power_margin.tcl $(ECO_RUN)/report.json build/signoff/eco_sustained/report.json

# The sign-off command, then the project's own checks on the ECO database.
# The clock tree is frozen, so the released database's clock report stands.
# The deck samples windows, so DRC runs with more seeds until every window
# that holds a new cell has been checked.
eco-signoff: eco-source eco-gds eco-views $(ECO_FLOW)/6_final.v
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_RUN) --record || status=1; \
	$(MAKE) drc-windows SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_RUN=$(ECO_RUN) DRC_GDS=$(ECO_FLOW)/6_final.gds \
	    DRC_PREFIX=eco_drc_seed DRC_CELLS=$(ECO_FLOW)/6_eco_cells.csv || status=1; \
	CHECK_STAGE=final CHECK_DB=$(ECO_FLOW)/6_final.odb $(LAYOUT) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) scan-sim xsim $(ECO_FINAL) || status=1; \
	$(MAKE) figures DB=$(ECO_FLOW)/6_final.odb FIGURES_STAGE=final START_NETLIST=$(ECO_SYNTH) || status=1; \
	$(MAKE) eco-power-margin || status=1; \
	$(MAKE) macro-power SIGNOFF_RUN=$(ECO_RUN) MACRO_POWER_OUT=build/signoff/eco_macro_power.rst || status=1; \
	$(MAKE) hold-buffers DB=$(ECO_FLOW)/6_final.odb || status=1; \
	$(MAKE) polarity-inverters $(ECO_FINAL) || status=1; \
	$(MAKE) instance-classes $(ECO_FINAL) || status=1; \
	python3 scripts/virus_activity.py $(ECO_RUN)/activity/activity.tcl \
	    --summary build/signoff/eco_virus_activity.rst || status=1; \
	exit $$status
