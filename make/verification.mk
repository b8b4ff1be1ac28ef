# ==============================================================================
# verification.mk                           bench, models and CI targets
# ==============================================================================

# Speed grades. The database is built for the first and signed off at each
# grade's core period under that grade's configuration, as in
# make power-margin GRADE=800mhz
GRADES              := 1ghz 800mhz
GRADE               ?= 1ghz
GRADE_NAME_1ghz     := $(TOP)_1ghz
GRADE_NAME_800mhz   := $(TOP)
GRADE_PERIOD_1ghz   := 1000
GRADE_PERIOD_800mhz := 1250
GRADE_NAME           = $(GRADE_NAME_$(GRADE))

SIGNOFF_CONFIG ?= signoff/$(GRADE_NAME).toml
SIGNOFF_RUN    ?= build/signoff/$(GRADE_NAME)
SIGNOFF_JOBS   := 4

.PHONY: bench mutants depth-throughput model proof ci ci-function ci-function-800mhz ci-function-1ghz ci-early ci-floorplan ci-ports

# ------------------------------------------------------------------------------
# Bench and models
# ------------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

# Sustained throughput at window depths 24 and 48, each held to the bar of
# the sign-off goal
depth-throughput:
	scripts/depth_throughput.sh

# Protocol models run outside CI; they take a few minutes each
model:
	$(MAKE) -C model

# Formal proofs: the update pool property on the whole RTL with the macros'
# models, the oldest-first grant on the window and select, and the decode rule
# that the grant proof assumes. Only a proof passes, so an undecided or failed
# task stops the target. The pool and age order proofs run side by side.
define prove
@mkdir -p build/formal
sby -f -d build/formal/$(1)_$(2) tb/$(1).sby $(2) > build/formal/$(1)_$(2).log 2>&1 \
    || { tail -5 build/formal/$(1)_$(2).log; exit 1; }
@grep -q "DONE (PASS" build/formal/$(1)_$(2).log \
    || { echo "proof: no DONE (PASS in build/formal/$(1)_$(2).log"; exit 1; }
@echo "proof: $(1) $(2) PASS"
endef

.PHONY: proof-pool-room proof-age-order

proof:
	@$(MAKE) --no-print-directory -j 2 proof-pool-room proof-age-order

proof-pool-room:
	$(call prove,pool_room,whole)

proof-age-order:
	$(call prove,age_order,grant)
	$(call prove,age_order,decode)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# Coverage and mutants once, at the 800 MHz grade, and the bench of the
# 1.0 GHz grade and the window depths beside them
ci-function:
	@$(MAKE) --no-print-directory -j 3 ci-function-800mhz ci-function-1ghz depth-throughput

ci-function-800mhz:
	signoff run signoff/$(GRADE_NAME_800mhz).toml --only lock,design,bench,coverage,mutants \
	    --out build/ci/function_800mhz -j $(SIGNOFF_JOBS)

ci-function-1ghz:
	signoff run signoff/$(GRADE_NAME_1ghz).toml --only lock,design,bench --out build/ci/function_1ghz -j $(SIGNOFF_JOBS)

ci-ports:
	scripts/check_port_registers.sh build/ci/ports

ci-early: $(BUILD)/3_place.odb
	@$(MAKE) --no-print-directory -j 2 $(foreach grade,$(GRADES),ci-early-$(grade))

ci-early-%: $(BUILD)/3_place.odb
	signoff run signoff/$(GRADE_NAME_$*).toml --early $(BUILD)/3_place.def --out build/ci/early_$* -j $(SIGNOFF_JOBS)

ci-floorplan: check

ci: ci-function ci-ports ci-flow ci-early ci-floorplan

# ------------------------------------------------------------------------------
# Own checks on a netlist or database
# ------------------------------------------------------------------------------

# The placed design serves until the final one exists, as in
# make scan-sim NETLIST=build/flow/6_final.v
NETLIST       ?= $(BUILD)/3_place.v
DB            ?= $(BUILD)/3_place.odb
START_NETLIST ?= $(SYNTH_NETLIST)
SCAN_LOG      ?= $(BUILD)/3_place.log
OWN_CHECKS    := build/own_checks

.PHONY: scan-sim xsim polarity-inverters instance-classes vt-regions figures power-virus power-sustained power-margin

scan-sim: $(NETLIST)
	NETLIST_SIM="$(NETLIST_SIM)" tclsh scripts/scan_shift_sim.tcl $(NETLIST) $(SCAN_LOG) $(OWN_CHECKS)/scan_sim

# Plusargs such as +core_reset_edges=N go in XSIM_ARGS.
xsim: $(NETLIST)
	NETLIST_SIM="$(NETLIST_SIM)" tclsh scripts/four_state_sim.tcl $(NETLIST) $(OWN_CHECKS)/xsim $(XSIM_ARGS)

# Inverters behind the inverted output of a flop, by what they drive. A bar
# is given as in make polarity-inverters NETLIST=build/flow/6_final.v POLARITY_MAX=N
POLARITY_MAX ?=

polarity-inverters: $(NETLIST)
	python3 scripts/polarity_inverters.py $(NETLIST) $(if $(POLARITY_MAX),--max $(POLARITY_MAX))

# SLVT share by floorplan region (plan, section 8.2) of the final placement
VT_REGIONS := west:0:14.2 scoreboard:14.2:81.6 corridor:81.6:123.6 window:123.6:234.2 east:234.2:248.4

vt-regions: $(BUILD)/6_final.def
	python3 scripts/vt_by_region.py $(BUILD)/6_final.def $(foreach region,$(VT_REGIONS),--region $(region))

# Placed instances by class, as in make instance-classes NETLIST=build/flow/6_final.v
instance-classes: $(NETLIST)
	python3 scripts/instance_classes.py $(NETLIST)

# The utilization band is judged at placement, as in
# make figures DB=build/flow/6_final.odb FIGURES_STAGE=final
FIGURES_STAGE ?= placement

figures: $(DB)
	FIGURES_DB=$(DB) FIGURES_STAGE=$(FIGURES_STAGE) FIGURES_NETLIST=$(START_NETLIST) $(LAYOUT) scripts/design_figures.tcl

# Both power runs read the final database named in the configurations, at
# the grade's period. The virus figure comes from the grade's whole sign-off
# run unless VIRUS_REPORT names the report of power-virus.
VIRUS_REPORT ?= $(SIGNOFF_RUN)/report.json

power-virus:
	signoff run $(SIGNOFF_CONFIG) --only power --out build/signoff/$(GRADE_NAME)_virus -j $(SIGNOFF_JOBS)

power-sustained:
	signoff run signoff/$(GRADE_NAME)_sustained.toml --only power --out build/signoff/$(GRADE_NAME)_sustained -j $(SIGNOFF_JOBS)

power-margin: power-sustained
	tclsh scripts/power_margin.tcl $(VIRUS_REPORT) build/signoff/$(GRADE_NAME)_sustained/report.json

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff

$(BUILD)/6_final.v: $(BUILD)/6_final.def flow/netlist.tcl
	NETLIST_DB=$(BUILD)/6_final.odb NETLIST_OUT=$@ $(LAYOUT) flow/netlist.tcl > $(BUILD)/6_final_netlist.log 2>&1

# From a clean checkout: layout to GDS and the views, then each grade's
# sign-off run and its own checks of figures that follow the clock, side by
# side, then the checks that hold at any period. Every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS=--release gives release
# runs, and SIGNOFF_FLAGS=--record renews runs/signoff.csv one grade at a
# time, since both runs write that file.
FINAL_DESIGN  := NETLIST=$(BUILD)/6_final.v SCAN_LOG=$(BUILD)/4_cts.log
SIGNOFF_FLAGS ?=
GRADE_JOBS     = $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,2)

.PHONY: grade-signoff grade-clock-report $(foreach grade,$(GRADES),grade-signoff-$(grade))

signoff: gds views $(BUILD)/6_final.v
	status=0; \
	$(MAKE) -j $(GRADE_JOBS) $(foreach grade,$(GRADES),grade-signoff-$(grade)) || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) scan-sim xsim $(FINAL_DESIGN) || status=1; \
	$(MAKE) figures || status=1; \
	$(MAKE) figures DB=$(BUILD)/6_final.odb FIGURES_STAGE=final || status=1; \
	$(MAKE) proof || status=1; \
	$(MAKE) depth-throughput || status=1; \
	$(MAKE) hold-buffers DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) polarity-inverters $(FINAL_DESIGN) || status=1; \
	$(MAKE) instance-classes $(FINAL_DESIGN) || status=1; \
	$(MAKE) vt-regions || status=1; \
	exit $$status

# Explicit rules, since make applies no pattern rule to a phony target
grade-signoff-1ghz:
	$(MAKE) grade-signoff GRADE=1ghz

grade-signoff-800mhz:
	$(MAKE) grade-signoff GRADE=800mhz

grade-signoff:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) grade-clock-report GRADE=$(GRADE) || status=1; \
	$(MAKE) power-margin GRADE=$(GRADE) || status=1; \
	$(MAKE) macro-power GRADE=$(GRADE) || status=1; \
	$(MAKE) ir-before GRADE=$(GRADE) && $(MAKE) ir-maps GRADE=$(GRADE) || status=1; \
	$(MAKE) sdc-views GRADE=$(GRADE) && $(MAKE) sdc-references GRADE=$(GRADE) || status=1; \
	python3 scripts/virus_activity.py $(SIGNOFF_RUN)/activity/activity.tcl \
	    --summary build/signoff/$(GRADE_NAME)_virus_activity.rst || status=1; \
	exit $$status

# Skew, insertion delay and gated share at the grade's period
grade-clock-report: $(BUILD)/4_cts.odb scripts/clock_report.tcl
	CORE_PERIOD=$(GRADE_PERIOD_$(GRADE)) CLOCK_DB=$(BUILD)/4_cts.odb $(LAYOUT) scripts/clock_report.tcl \
	    > build/signoff/$(GRADE_NAME)_clocks.log 2>&1; \
	status=$$?; grep -E "^(pass|MISS|FAIL|clock_report|      )" build/signoff/$(GRADE_NAME)_clocks.log; exit $$status

# ------------------------------------------------------------------------------
# Records of a whole sign-off run
# ------------------------------------------------------------------------------

.PHONY: ir-before ir-maps hold-buffers critical-paths macro-power drc-windows

IR_BEFORE     := build/ir_before
IR_BEFORE_RUN  = build/signoff/$(GRADE_NAME)_ir_before

# The final netlist and placement under the grid as planned. Its IR check is
# expected to miss, so only missing drop files stop the map.
$(IR_BEFORE)/6_final.def: $(BUILD)/6_final.def flow/pdn.tcl flow/grid_planned.tcl
	@mkdir -p $(IR_BEFORE)
	GRID_DB=$(BUILD)/6_final.odb FLOW_BUILD=$(IR_BEFORE) $(LAYOUT) flow/grid_planned.tcl > $(IR_BEFORE)/grid.log 2>&1

ir-before: $(IR_BEFORE)/6_final.def
	-signoff run signoff/$(GRADE_NAME)_planned_grid.toml --only ir -j $(SIGNOFF_JOBS) --out $(IR_BEFORE_RUN)

# Both maps of a grade on one scale, each with the feed points of its own grid
ir-maps:
	python3 scripts/ir_map.py $(IR_BEFORE_RUN) doc/ir_before_$(GRADE).png build/signoff/$(GRADE_NAME)_ir_before.rst \
	    --bumps $(BUILD)/bumps.csv --sources signoff/$(GRADE_NAME)_planned_grid.toml --title "grid as planned, $(GRADE)"
	python3 scripts/ir_map.py $(SIGNOFF_RUN) doc/ir_after_$(GRADE).png build/signoff/$(GRADE_NAME)_ir_after.rst \
	    --bumps $(BUILD)/bumps.csv --sources signoff/$(TOP).database.toml --title "final grid, $(GRADE)"

# Hold buffers of a database by the class of endpoint that they serve
hold-buffers: $(DB)
	HOLD_DB=$(DB) $(LAYOUT) scripts/hold_buffers.tcl | grep "^hold_buffers"

# The DRC deck samples 65 of the die's 325 windows a run. More seeds on the
# same database, side by side as in make -j 3 drc-windows, and the windows
# checked over all of them with the sign-off run's own.
DRC_SEEDS  ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
DRC_GDS    ?= $(BUILD)/6_final.gds
DRC_PREFIX ?= drc_seed
DRC_CELLS  ?=

build/signoff/$(DRC_PREFIX)%/report.json: $(DRC_GDS)
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* --out build/signoff/$(DRC_PREFIX)$* -j $(SIGNOFF_JOBS) \
	    > build/signoff/$(DRC_PREFIX)$*.log 2>&1 || { tail -5 build/signoff/$(DRC_PREFIX)$*.log; exit 1; }

drc-windows: $(foreach seed,$(DRC_SEEDS),build/signoff/$(DRC_PREFIX)$(seed)/report.json)
	$(PYTHON_EXE) scripts/drc_windows.py $(SIGNOFF_RUN) $(foreach seed,$(DRC_SEEDS),build/signoff/$(DRC_PREFIX)$(seed)) \
	    $(if $(DRC_CELLS),--cells $(DRC_CELLS)) --out build/signoff/$(DRC_PREFIX)_windows.txt

# SRAM power of the sign-off run, Liberty part and added estimate apart
MACRO_COUNTS = --count fakeram_256x128=2 --count fakeregfile_128x64=8 --count fakeregfile_64x64=2

MACRO_POWER_OUT ?= build/signoff/$(GRADE_NAME)_macro_power.rst

macro-power:
	python3 scripts/macro_power.py $(SIGNOFF_RUN) $(MACRO_COUNTS) --limits signoff/$(GRADE_NAME).limits.toml \
	    --out $(MACRO_POWER_OUT)

critical-paths:
	PATHS_RUN=$(SIGNOFF_RUN) PATHS_OUT=build/signoff/$(GRADE_NAME)_critical_paths.rst \
	    openroad -no_splash -no_init -exit scripts/critical_paths.tcl
