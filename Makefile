# ==============================================================================
# Makefile                                  fayalite_cp build
# ==============================================================================

TOP      := fayalite_cp
BUILD    := build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

# The RTL default unless given, as in make synth WINDOW_DEPTH=40
WINDOW_DEPTH ?=

include tools/tools.mk
include tools/layout.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS    := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

# ------------------------------------------------------------------------------
# Settings by stage
# ------------------------------------------------------------------------------

# Core clock period in ps that the database is built for. Each speed grade's
# sign-off times it at that grade's own period.
CORE_PERIOD            := 1000

CORE_UTILIZATION       := 0.52
CORE_MARGIN            := 2.16

# Die height of the outline frozen at RTL freeze, 248.4 x 124.2 um
DIE_HEIGHT             := 124.2
PLACE_DENSITY          := uniform
SCAN_CORE_CHAINS       := 15
SCAN_FABRIC_CHAINS     := 1
SETUP_MARGIN           := 40
HOLD_MARGIN            := 5

# Global route reserve on M2 to M4 and on M5 to M7
ROUTE_ADJUSTMENT_LOW   := 0.20
ROUTE_ADJUSTMENT_HIGH  := 0.10

# Gcell edges over their adjusted capacity that the detailed router is given.
# With the denser grid of the 1.0 GHz build one gcell edge in the scoreboard
# region comes out one track over (24 of 23 in release 2.1), which the
# reserve on M2 to M4 leaves to the detailed router; it routes such a layout
# clean.
ROUTE_OVERFLOW_ALLOWED := 1
ROUTE_ITERATIONS       := 64

# The filler placer wants fill cells of each implant in the rows, so each
# flavour in use gets its own.
FILL_CELLS             := $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                          DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                          DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Sign-off's parasitics for the ECO, as in make eco ECO_PARASITICS=DIR
ECO_PARASITICS         ?=
VIEWS                  := build/views

export DESIGN_TOP       := $(TOP)
export FLOW_BUILD       := $(BUILD)
export PLATFORM_DIR     := $(PLATFORM)
export MACROS
export RTL_FILES
export WINDOW_DEPTH
export FLOW_THREADS
export SYNTH_EFFORT
export SYNTH_DIR        := $(BUILD)/synth
export SYNTH_NETLIST    := $(BUILD)/synth/$(TOP).v
export SDC_FILE         := constraints/func.sdc
export CORE_PERIOD
export CORE_UTILIZATION
export CORE_MARGIN
export DIE_HEIGHT
export PLACE_DENSITY
export SCAN_CORE_CHAINS
export SCAN_FABRIC_CHAINS
export SETUP_MARGIN
export HOLD_MARGIN
export ROUTE_ADJUSTMENT_LOW
export ROUTE_ADJUSTMENT_HIGH
export ROUTE_OVERFLOW_ALLOWED
export ROUTE_ITERATIONS
export FILL_CELLS
export ECO_PARASITICS
export VIEWS_DIR        := $(VIEWS)

CONSTRAINTS := constraints/func.sdc $(wildcard constraints/*/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/plan.tcl tools/tools.mk

# ------------------------------------------------------------------------------
# Stage checksums
# ------------------------------------------------------------------------------

# A stage is redone when the checksum of its inputs and settings changes, not
# when a date does: each .sum file is rewritten only if its content differs.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

SYNTH_INPUTS     = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk design.json
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl
PINS_INPUTS      = $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/pins.tcl
PDN_INPUTS       = $(BUILD)/2_2_pins.odb $(FLOW_COMMON) flow/pdn.tcl
PLACE_INPUTS     = $(BUILD)/2_3_pdn.odb $(FLOW_COMMON) flow/scan.tcl flow/place.tcl
CTS_INPUTS       = $(BUILD)/3_place.odb $(FLOW_COMMON) flow/scan.tcl flow/cts.tcl tools/layout.mk
GRT_INPUTS       = $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl
ROUTE_INPUTS     = $(BUILD)/5_1_grt.odb $(FLOW_COMMON) flow/route.tcl
ECO_INPUTS       = $(BUILD)/5_route.def $(FLOW_COMMON) flow/eco.tcl $(wildcard $(ECO_PARASITICS)/*.spef)

$(BUILD)/synth.sum: FORCE
	$(call checksum,$(SYNTH_INPUTS),$(WINDOW_DEPTH) $(SYNTH_EFFORT) $(CORE_PERIOD))
$(BUILD)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call checksum,$(FLOORPLAN_INPUTS),$(CORE_UTILIZATION) $(CORE_MARGIN) $(DIE_HEIGHT) $(CORE_PERIOD))
$(BUILD)/pins.sum: $(BUILD)/2_1_floorplan.odb FORCE
	$(call checksum,$(PINS_INPUTS),)
$(BUILD)/pdn.sum: $(BUILD)/2_2_pins.odb FORCE
	$(call checksum,$(PDN_INPUTS),)
$(BUILD)/place.sum: $(BUILD)/2_3_pdn.odb FORCE
	$(call checksum,$(PLACE_INPUTS),$(PLACE_DENSITY) $(SCAN_CORE_CHAINS) $(SCAN_FABRIC_CHAINS) $(CORE_PERIOD))
$(BUILD)/cts.sum: $(BUILD)/3_place.odb FORCE
	$(call checksum,$(CTS_INPUTS),$(SETUP_MARGIN) $(HOLD_MARGIN) $(CTS_ARGS_CORE) $(CTS_ARGS_FABRIC) $(SCAN_CORE_CHAINS) $(SCAN_FABRIC_CHAINS) $(CORE_PERIOD))
$(BUILD)/grt.sum: $(BUILD)/4_cts.odb FORCE
	$(call checksum,$(GRT_INPUTS),$(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_ADJUSTMENT_LOW) $(ROUTE_ADJUSTMENT_HIGH) $(ROUTE_OVERFLOW_ALLOWED) $(CORE_PERIOD))
$(BUILD)/route.sum: $(BUILD)/5_1_grt.odb FORCE
	$(call checksum,$(ROUTE_INPUTS),$(ROUTE_ITERATIONS) $(FILL_CELLS) $(CORE_PERIOD))
$(BUILD)/eco.sum: $(BUILD)/5_route.def FORCE
	$(call checksum,$(ECO_INPUTS),$(ECO_PARASITICS) $(CORE_PERIOD))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage that fails leaves no output behind for the next make to trust
.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts grt route eco gds views sdc-views sdc-references clock-report check check-final ci-checks ci-flow equiv clean-flow FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb $(BUILD)/4_cts_clocks.rpt
clock-report: $(BUILD)/4_cts_clocks.rpt
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.def
eco: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds

$(SYNTH_NETLIST): $(BUILD)/synth.sum
	$(SYNTHESIS) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(BUILD)/synth.log

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/2_1_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_1_floorplan.log; exit 1; }

$(BUILD)/2_2_pins.odb: $(BUILD)/pins.sum
	$(LAYOUT) flow/pins.tcl > $(BUILD)/2_2_pins.log 2>&1 || { tail -20 $(BUILD)/2_2_pins.log; exit 1; }

$(BUILD)/2_3_pdn.odb: $(BUILD)/pdn.sum
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/2_3_pdn.log 2>&1 || { tail -20 $(BUILD)/2_3_pdn.log; exit 1; }

$(BUILD)/3_place.odb: $(BUILD)/place.sum
	$(LAYOUT) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }

$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	$(LAYOUT) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@grep -h "^Clock:\|^Timing:\|^Cells:" $(BUILD)/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sum
	$(LAYOUT) flow/global_route.tcl > $(BUILD)/5_1_grt.log 2>&1 || { tail -20 $(BUILD)/5_1_grt.log; exit 1; }
	@grep -h "^Route:\|^Timing:\|^Cells:" $(BUILD)/5_1_grt.log

$(BUILD)/5_route.def: $(BUILD)/route.sum
	$(LAYOUT) flow/route.tcl > $(BUILD)/5_route.log 2>&1 || { tail -20 $(BUILD)/5_route.log; exit 1; }
	@grep -h "^Route:\|^Timing:\|^Cells:" $(BUILD)/5_route.log

$(BUILD)/6_final.def: $(BUILD)/eco.sum
	$(LAYOUT) flow/eco.tcl > $(BUILD)/6_eco.log 2>&1 || { tail -20 $(BUILD)/6_eco.log; exit 1; }
	@grep -h "^ECO:\|^Timing:\|^Cells:" $(BUILD)/6_eco.log

# ------------------------------------------------------------------------------
# GDS, picture and hand-off views
# ------------------------------------------------------------------------------

PYTHON_EXE ?= python3

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@

# The picture in the README
doc/layout.png: $(BUILD)/6_final.gds flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $< $@

# The physical session extracts the SPEF that the Liberty sessions read, and
# each corner's Liberty view gets a session of its own.
views: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	VIEW_JOB=physical VIEW_CORNER=TT $(LAYOUT) flow/views.tcl > $(VIEWS)/physical.log 2>&1
	for corner in SS TT FF; do \
	    VIEW_JOB=liberty VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(VIEWS)/liberty_$$corner.log 2>&1 || exit 1; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS)/$(TOP).gds
	@ls $(VIEWS)

# One SDC view for each speed grade, mode and corner, written after the
# grade's sign-off run from its parasitics of that corner, as in
# make sdc-views GRADE=800mhz
sdc-views:
	@mkdir -p $(VIEWS)
	for mode in func shift; do \
	    for corner in SS TT FF; do \
	        VIEW_JOB=sdc VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_GRADE=$(GRADE) \
	            VIEW_SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef CORE_PERIOD=$(GRADE_PERIOD_$(GRADE)) \
	            $(LAYOUT) flow/views.tcl > $(VIEWS)/sdc_$(GRADE)_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	done

# Each SDC view against the constraints that the grade's sign-off read
sdc-references:
	python3 scripts/sdc_references.py $(VIEWS) $(TOP)_$(GRADE) $(SIGNOFF_RUN)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Skew, insertion delay and gated share at SS; the report is kept only when
# every target is met.
$(BUILD)/4_cts_clocks.rpt: $(BUILD)/4_cts.odb scripts/clock_report.tcl
	CLOCK_DB=$(BUILD)/4_cts.odb $(LAYOUT) scripts/clock_report.tcl > $@.log 2>&1; \
	status=$$?; grep -E "^(pass|MISS|FAIL|clock_report|      )" $@.log; \
	if [ $$status -eq 0 ]; then grep -E "^(pass|      )" $@.log > $@; fi; exit $$status

check: $(BUILD)/2_3_pdn.odb $(BUILD)/3_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/2_3_pdn.odb $(LAYOUT) scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DB=$(BUILD)/3_place.odb $(LAYOUT) scripts/check_floorplan.tcl

# The chains as stitched again after the clock trees, with the floorplan
check-final: $(BUILD)/6_final.def
	CHECK_STAGE=final CHECK_DB=$(BUILD)/6_final.odb $(LAYOUT) scripts/check_floorplan.tcl

ci-checks: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(LAYOUT) scripts/ci_checks.tcl

# Equivalence of the placed netlist in functional mode, without scan outputs
equiv: $(BUILD)/3_place_func.v
	EQUIV_HINTS=$(SYNTH_DIR)/stages $(EQUIVALENCE) $(BUILD)/3_place_func.v $(BUILD)/equiv

$(BUILD)/3_place.v: $(BUILD)/3_place.odb flow/netlist.tcl
	NETLIST_DB=$(BUILD)/3_place.odb NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl > $(BUILD)/3_place_netlist.log 2>&1

$(BUILD)/3_place_func.v: $(BUILD)/3_place.odb flow/netlist.tcl
	NETLIST_DROP="scan_out*" NETLIST_DB=$(BUILD)/3_place.odb NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl > $(BUILD)/3_place_func.log 2>&1

ci-flow:
	scripts/ci_flow.sh

clean-flow:
	rm -rf $(BUILD)

include make/verification.mk
include make/handoff.mk
include make/eco.mk
