# ============================================================================
# Makefile
# Build, check and sign-off targets of cqw
# ============================================================================

include flow/config.mk
include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

STAMPS        = $(BUILD_DIR)/stamps
LOGS          = $(BUILD_DIR)/logs
REPORTS       = $(BUILD_DIR)/reports
SIGNOFF_CONFIG ?= signoff/cqw.toml
PLACED_DEF   ?= $(BUILD_DIR)/5_place.def
EARLY_DEF    ?= $(BUILD_DIR)/4_global.def

.PHONY: all ci synth floorplan pdn global place ci-flow equiv early model bench \
        check-floorplan check-floorplan-bad clean FORCE

all: place

FORCE:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs or the values of
# its settings change. Each stamp holds their sums and is rewritten only
# when these differ, through a temporary file of its own, since builds side
# by side check the same stamps.
define update_stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@sums=$$(mktemp $@.XXXXXX); { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $$sums; \
	if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; fi
endef

# $(call patched_copy,FOLDER,PATCHES): a fresh copy of the released files
# with the patches applied in order, kept only when its content changes.
# Builds side by side copy the same sources, so each copy holds a lock and
# each stamp is written through a file of its own.
define patched_copy
	@mkdir -p $(1)/stamps
	flock $(1)/stamps/copy.lock bash -c ' \
		set -e; rm -rf $(1)/src.new; mkdir -p $(1)/src.new; cp -r $(ECO_TREE) $(1)/src.new/; \
		for patch in $(2); do patch -p1 --quiet --no-backup-if-mismatch -d $(1)/src.new < $$patch; done; \
		if [ -d $(1)/src ] && diff -r -q $(1)/src $(1)/src.new > /dev/null; then rm -rf $(1)/src.new; \
		else rm -rf $(1)/src && mv $(1)/src.new $(1)/src; fi'
	@sums=$$(mktemp $@.XXXXXX); ( cd $(1)/src && find . -type f | sort | xargs sha256sum ) > $$sums; \
	if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; fi
endef

FLOOR_SETTINGS = $(CORE_WIDTH) $(CORE_MARGIN) $(REGION_WIDTH) $(STAGING_REGION) $(SENSOR_REGION) \
                 $(TRAFFIC_REGION) $(ENCODER_REGION) $(STORE_REGION) $(STAGING_CHANNEL) $(MACRO_HALO) \
                 $(MACRO_EDGE_MIN) $(SENSOR_HALO) $(SENSOR_INSTANCE) $(STAGING_MACROS) $(STORE_MACROS) \
                 $(TRAFFIC_MACROS) $(STORE_LANE_ORDER) $(PIN_MIN_TRACKS) $(PIN_LAYER_NS) $(PIN_LAYER_WEST) \
                 $(TAP_DISTANCE) $(RESET_PIN) $(PIN_STRIP) $(STORE_GAP)
PDN_SETTINGS   = $(POWER_NET) $(GROUND_NET) $(SENSOR_POWER_NET) $(PAD_PITCH) $(PAD_SIZE) $(MESH_PITCH) \
                 $(MACRO_HALO) $(SENSOR_STRAP_CLEARANCE)
PLACE_SETTINGS = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(PADDED_CELLS) $(SCAN_CHAINS) $(SCAN_FLOP) \
                 $(SCAN_CELL) $(LOCKUP_CELL) $(SCAN_EXCLUDE) $(SCAN_NOT_LAST) $(MACRO_POWER) \
                 $(POWER_NET) $(GROUND_NET) $(SENSOR_POWER_NET) $(SCAN_OUT_GATE) $(SCAN_ENABLE_LEAF) \
                 $(SCAN_ENABLE_TRUNK) $(SCAN_ENABLE_COLUMN)
LAYOUT_VIEWS   = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) \
                 $(FUNC_SDC) flow/load.tcl

$(STAMPS)/synth: $(RTL_SOURCES) $(FUNC_SDC) $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) tools/synth.tcl FORCE
	$(call update_stamp,$(TOP) $(RTL_SOURCES))

$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v $(LAYOUT_VIEWS) flow/floorplan.tcl FORCE
	$(call update_stamp,$(FLOOR_SETTINGS))

$(STAMPS)/pdn: $(BUILD_DIR)/2_floorplan.odb $(LAYOUT_VIEWS) flow/pdn.tcl FORCE
	$(call update_stamp,$(PDN_SETTINGS))

$(STAMPS)/global: $(BUILD_DIR)/3_pdn.odb $(LAYOUT_VIEWS) flow/place.tcl flow/scan_swap.tcl \
                  flow/scan_stitch.tcl FORCE
	$(call update_stamp,$(PLACE_SETTINGS))

FEED_POINTS    = $(foreach net,$(POWER_NET) $(GROUND_NET) $(SENSOR_POWER_NET),$(BUILD_DIR)/power_sources_$(net).vsrc)

$(STAMPS)/place: $(BUILD_DIR)/4_global.odb $(FEED_POINTS) $(LAYOUT_VIEWS) flow/place.tcl flow/scan_enable.tcl FORCE
	$(call update_stamp,$(PLACE_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global: $(BUILD_DIR)/4_global.odb
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call run_synth,$@,$(LOGS)/1_synth.log)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_layout,flow/floorplan.tcl,$(BUILD_DIR)/1_synth.v,$(LOGS)/2_floorplan.log)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(call run_layout,flow/pdn.tcl,$(BUILD_DIR)/2_floorplan.odb,$(LOGS)/3_pdn.log)

$(BUILD_DIR)/4_global.odb: $(STAMPS)/global
	$(call run_layout,flow/place.tcl,$(BUILD_DIR)/3_pdn.odb,$(LOGS)/4_global.log,PLACE_STEP=global)

$(BUILD_DIR)/5_place.odb: $(STAMPS)/place
	$(call run_layout,flow/place.tcl,$(BUILD_DIR)/4_global.odb,$(LOGS)/5_place.log,PLACE_STEP=detail)

$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb
	@test -f $@

$(BUILD_DIR)/power_sources.toml $(FEED_POINTS): $(BUILD_DIR)/3_pdn.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# The flow through global placement, failing on a constraint that matches
# nothing, an unconstrained endpoint, an unjoined supply or an illegal macro
ci-flow: $(BUILD_DIR)/4_global.def
	$(call check_sdc_matches,$(LOGS)/1_synth.log $(LOGS)/2_floorplan.log $(LOGS)/3_pdn.log $(LOGS)/4_global.log)
	$(call check_unconstrained,$(REPORTS)/4_global_check_setup.rpt)
	$(call check_supplies,$(LOGS)/3_pdn.log,$(POWER_NET) $(GROUND_NET) $(SENSOR_POWER_NET))
	$(call check_supply_pins,$(LOGS)/4_global.log)
	python3 scripts/check_floorplan.py --stage global $(BUILD_DIR)/4_global.def
	@echo "ci-flow: passed"

# The last netlist of that flow against the RTL
equiv: $(BUILD_DIR)/4_global.def
	$(call run_equiv,$(BUILD_DIR)/4_global.v,$(BUILD_DIR)/equiv)

early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

$(REPORTS):
	mkdir -p $@

# The check must fail on its bad inputs, each for its own reason: a sensor
# moved off its place, a wire drawn over it, and chains that turn or end at
# a synchronizer's first stage.
check-floorplan-bad: | $(REPORTS)
	! python3 scripts/check_floorplan.py --stage case tests/cases/floorplan_sensor_moved.def \
		| tee $(REPORTS)/check_floorplan_moved.txt
	grep -q '^FAIL sensor position' $(REPORTS)/check_floorplan_moved.txt
	! python3 scripts/check_floorplan.py --stage case tests/cases/floorplan_wire_over_sensor.def \
		| tee $(REPORTS)/check_floorplan_wire.txt
	grep -q '^FAIL sensor footprint clear' $(REPORTS)/check_floorplan_wire.txt
	! python3 scripts/check_floorplan.py --stage scan tests/cases/scan_sync_lockup.def \
		| tee $(REPORTS)/check_floorplan_scan.txt
	grep -q 'chain 3 turns to a lockup latch at synchronizer first stage' $(REPORTS)/check_floorplan_scan.txt
	grep -q 'chain 5 ends at synchronizer first stage' $(REPORTS)/check_floorplan_scan.txt
	@echo "check-floorplan-bad: every bad input failed as it must"

# ----------------------------------------------------------------------------
# Models and testbench
# ----------------------------------------------------------------------------

model:
	model/run_models.sh

bench:
	tools/run_bench.sh

# ----------------------------------------------------------------------------
# Patched copies of releases 1.1 and 2.1
# ----------------------------------------------------------------------------

# The seed regression and CI take the benches of every release. The ECO
# flows of releases 1.1 and 2.1 (flow/hysteresis.mk, flow/command.mk) are
# no longer included, and their layouts are rebuilt at commit ba20800.
ECO_TREE        = rtl tb model
ECO_DIR         = build/cqw-hysteresis
ECO_PATCHES     = $(sort $(wildcard eco/hysteresis/*.patch))
COMMAND_DIR     = build/cqw-command
COMMAND_PATCHES = $(foreach dir,eco/hysteresis eco/command,$(sort $(wildcard $(dir)/*.patch)))

.PHONY: eco-src command-src

eco-src: $(ECO_DIR)/stamps/src

$(ECO_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(ECO_PATCHES) FORCE
	$(call patched_copy,$(ECO_DIR),$(ECO_PATCHES))

command-src: $(COMMAND_DIR)/stamps/src

$(COMMAND_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(COMMAND_PATCHES) FORCE
	$(call patched_copy,$(COMMAND_DIR),$(COMMAND_PATCHES))

# Every bench run at the seeds of REGRESS_SEEDS (1..20), on every release
.PHONY: regress

regress: eco-src spares-src command-src errata-src
	scripts/regress.sh

# ----------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------------

LATE_VIEWS     = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) \
                 $(FAST_CELL_LIBS) $(FAST_MACRO_LIBS) $(FUNC_SDC) flow/corners.tcl
CTS_SETTINGS   = $(DONT_USE_CELLS) $(PADDED_CELLS) $(CTS_BALANCE_CLOCKS) $(CTS_BALANCE_BUFFER) $(CTS_BALANCE_TOLERANCE) \
                 $(CTS_BALANCE_STAGES) $(CTS_WIRE_LAYER) $(CTS_ROOT_BUFFER) \
                 $(CTS_BUFFERS) $(CTS_BUFFER_DISTANCE) $(CTS_MAX_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN) \
                 $(HOLD_BUFFER_PERCENT) $(SLEW_MARGIN) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
ROUTE_SETTINGS = $(DONT_USE_CELLS) $(PADDED_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENTS) \
                 $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(SLEW_MARGIN) $(FILL_CELLS) \
                 $(EXTRACTION_RULES) $(ROUTE_ITERATIONS)
ECO_SETTINGS   = $(DONT_USE_CELLS) $(PADDED_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ECO_SLEW_MARGIN) \
                 $(ECO_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(FILL_CELLS) $(EXTRACTION_RULES) $(ROUTE_ITERATIONS)
GDS_SETTINGS   = $(TOP) $(GDS_LAYER_MAP) $(GDS_ALLOW_EMPTY)

.PHONY: cts route eco final gds picture signoff views

cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_eco.odb
final: $(BUILD_DIR)/8_final.def
gds: $(BUILD_DIR)/8_final.gds

$(STAMPS)/cts: $(BUILD_DIR)/5_place.odb $(LATE_VIEWS) flow/cts.tcl FORCE
	$(call update_stamp,$(CTS_SETTINGS))

$(STAMPS)/route: $(BUILD_DIR)/6_cts.odb $(LATE_VIEWS) flow/route.tcl FORCE
	$(call update_stamp,$(ROUTE_SETTINGS))

$(STAMPS)/eco: $(BUILD_DIR)/7_route.odb $(LATE_VIEWS) flow/eco.tcl FORCE
	$(call update_stamp,$(ECO_SETTINGS))

$(STAMPS)/final: $(BUILD_DIR)/7_eco.odb $(LATE_VIEWS) flow/final.tcl FORCE
	$(call update_stamp,$(TOP))

$(STAMPS)/gds: $(BUILD_DIR)/8_final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) \
               scripts/gds_merge.py FORCE
	$(call update_stamp,$(GDS_SETTINGS))

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts
	$(call run_layout,flow/cts.tcl,$(BUILD_DIR)/5_place.odb,$(LOGS)/6_cts.log)

$(BUILD_DIR)/7_route.odb: $(STAMPS)/route
	$(call run_layout,flow/route.tcl,$(BUILD_DIR)/6_cts.odb,$(LOGS)/7_route.log)

$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco
	$(call run_layout,flow/eco.tcl,$(BUILD_DIR)/7_route.odb,$(LOGS)/7_eco.log)

$(BUILD_DIR)/8_final.def: $(STAMPS)/final
	$(call run_layout,flow/final.tcl,$(BUILD_DIR)/7_eco.odb,$(LOGS)/8_final.log)

$(BUILD_DIR)/8_final.v: $(BUILD_DIR)/8_final.def
	@test -f $@

# The fakerams have no layout and the sensor is a black box, so their cells
# stay empty in the GDS and sign-off compares them at their LEF pins.
$(BUILD_DIR)/8_final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD_DIR)/8_final.def --top $(TOP) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(LOGS)/8_final_gds.log 2>&1 || { tail -20 $(LOGS)/8_final_gds.log; exit 1; }

# Placement picture of the final layout, cells coloured by unit
picture: $(REPORTS)/8_final.png

$(REPORTS)/8_final.png: $(BUILD_DIR)/8_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage is rebuilt where its inputs changed, then the whole sign-off
# runs and the project's own checks follow, whatever its verdict.
SIGNOFF_OUT ?= build/signoff/cqw
SIGNOFF_ARGS ?=

# Release 3.0 is the product. Its layout is built beside release 2.0's,
# whose final DEF is the reference of its frozen interface, and beside the
# seed regression. Release 2.0 must rebuild exactly as signed off, and
# release 3.0's whole sign-off and its own checks follow, whatever the
# verdicts before them. Releases 1.0 to 2.1 are signed off at commit
# ba20800.
.PHONY: signoff-release signoff-builds

# A layout repeats exactly only at a fixed thread count, so release 2.0
# keeps the eight that its layout was built with (runs r23, r24 and r28).
# The regression takes two runs at a time beside the two layouts.
SPARES_THREADS       = 8
SIGNOFF_JOBS         = 10
SIGNOFF_REGRESS_JOBS = 2

signoff:
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-builds || status=1; \
	$(MAKE) --no-print-directory spares-layout-check THREADS=$(SPARES_THREADS) \
		> build/signoff/spares-layout-check.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory signoff-errata THREADS=$(SIGNOFF_JOBS) SKIP_OWN_CHECKS=1 \
		> build/signoff/signoff-errata.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory errata-own-checks > build/signoff/own-errata.log 2>&1 || status=1; \
	grep -h -E '^SIGNOFF ' build/signoff/signoff-errata.log; \
	grep -h -E '^(PASS|FAIL) |^own-checks:' build/signoff/own-errata.log; \
	grep -h -E '^[0-9]+ passed, [0-9]+ failed$$|^spares-layout-check:|: OK$$|FAILED' \
		build/signoff/regress.log build/signoff/spares-layout-check.log; \
	exit $$status

signoff-builds:
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) --no-print-directory eco-src spares-src command-src errata-src > build/signoff/sources.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory $(SPARES_DIR)/8_final.gds $(SPARES_DIR)/8_final.v THREADS=$(SPARES_THREADS) \
		> build/signoff/build20.log 2>&1 & \
	spares=$$!; \
	$(MAKE) --no-print-directory $(ERRATA_DIR)/8_final.gds $(ERRATA_DIR)/8_final.v THREADS=$(ERRATA_THREADS) \
		> build/signoff/build30.log 2>&1 & \
	errata=$$!; \
	$(MAKE) --no-print-directory regress REGRESS_JOBS=$(SIGNOFF_REGRESS_JOBS) > build/signoff/regress.log 2>&1 || status=1; \
	wait $$spares || status=1; \
	wait $$errata || status=1; \
	exit $$status

SKIP_OWN_CHECKS ?= 0

signoff-release: $(BUILD_DIR)/8_final.gds $(BUILD_DIR)/8_final.v
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS); \
	verdict=$$?; \
	[ $(SKIP_OWN_CHECKS) -eq 1 ] || $(MAKE) own-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR      = $(BUILD_DIR)/views
VIEWS_WORK     = $(BUILD_DIR)/views_work
VIEW_CORNERS   = slow typical fast
VIEW_MODES     = func shift
VIEW_FILES     = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
                 $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
COMPARE_PORTS  = 12

# The abstract blocks the cells' pins on M1 and the signal layers up to M7.
VIEW_BLOCKED_LAYERS = M1 M2 M3 M4 M5 M6 M7

.PHONY: views-compare

# Release 1.0's views here, releases 2.0 and 3.0's from flow/spares.mk
views: $(VIEWS_DIR)/README.txt spares-views spares-views-same errata-views errata-views-same

$(VIEWS_DIR)/$(TOP).gds: $(BUILD_DIR)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(BUILD_DIR)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

# Each mode's SDC stands alone: the clock arrivals that its port delays
# count from are measured on this layout, one corner a session, and written
# in as numbers.
$(VIEWS_WORK)/$(TOP)_%.arrivals: $(BUILD_DIR)/8_final.def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call run_layout,flow/views.tcl,$(BUILD_DIR)/8_final.odb,$(LOGS)/views_$*_arrivals.log,VIEW_STEP=arrivals VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(TOP)_$(mode)_slow.arrivals $(VIEWS_WORK)/$(TOP)_$(mode)_fast.arrivals)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_WORK)/$(TOP)_%_slow.arrivals $(VIEWS_WORK)/$(TOP)_%_fast.arrivals
	@mkdir -p $(@D) $(LOGS)
	$(call run_layout,flow/views.tcl,none,$(LOGS)/views_$*_sdc.log,VIEW_STEP=constraints VIEW_MODE=$*)

$(VIEWS_DIR)/$(TOP).lef: $(BUILD_DIR)/8_final.def flow/views.tcl scripts/abstract_lef.py
	@mkdir -p $(@D) $(LOGS)
	$(call run_layout,flow/views.tcl,$(BUILD_DIR)/8_final.odb,$(LOGS)/views_abstract.log,VIEW_STEP=abstract)
	python3 scripts/abstract_lef.py --raw $(VIEWS_WORK)/$(TOP)_raw.lef --shapes $(VIEWS_WORK)/$(TOP)_shapes.txt \
		--blocked-layers $(VIEW_BLOCKED_LAYERS) --supply-layers $(POWER_LAYERS) --output $@

# Each corner's Liberty and parasitics are written in a session that loads
# that corner alone, or the fast view takes the slow clock-to-output.
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(BUILD_DIR)/8_final.def $(VIEWS_DIR)/$(TOP)_func.sdc flow/views.tcl \
                                                 scripts/derate_liberty.py
	@mkdir -p $(@D) $(LOGS)
	$(call run_layout,flow/views.tcl,$(BUILD_DIR)/8_final.odb,$(LOGS)/views_$*.log,VIEW_STEP=timing VIEW_CORNER=$*)
	python3 scripts/derate_liberty.py --raw $(VIEWS_WORK)/$(TOP)_$*_raw.lib --sdc $(VIEWS_WORK)/$(TOP)_model.sdc \
		--output $(VIEWS_DIR)/$(TOP)_$*.lib

$(VIEWS_DIR)/README.txt: $(VIEW_FILES) scripts/views_readme.py
	$(PYTHON_EXE) scripts/views_readme.py --views $(VIEWS_DIR) --top $(TOP) --corners $(VIEW_CORNERS) \
		--modes $(VIEW_MODES) --empty '$(GDS_ALLOW_EMPTY)' --output $@
	cat $@

# The slow model's port arcs against flat timing of the routed block at SS,
# with the model's own constraints and the slow parasitics
views-compare: spares-views-compare errata-views-compare
views-compare: $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_slow.spef flow/views.tcl scripts/compare_liberty.py
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_layout,flow/views.tcl,$(BUILD_DIR)/8_final.odb,$(LOGS)/views_compare.log,VIEW_STEP=compare COMPARE_PORTS=$(COMPARE_PORTS))
	python3 scripts/compare_liberty.py --liberty $(VIEWS_DIR)/$(TOP)_slow.lib \
		--flat $(VIEWS_WORK)/$(TOP)_flat_slow.tsv --load 4 --per-group 10 \
		--report $(REPORTS)/views_compare.txt

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Project checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

OWN_DIR          = build/own
OWN_THREADS      = 3
FINAL_DEF       ?= $(BUILD_DIR)/8_final.def
SIGNOFF_OUT     ?= build/signoff/cqw
FAST_CELL_LIBS  ?= $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
FAST_MACRO_LIBS ?= $(subst _ss.lib,_ff.lib,$(SLOW_MACRO_LIBS))

# Utilization is the starting figure of the specification, on the placement
# before clock trees and later repair.
UTILIZATION_DEF  = $(PLACED_DEF)

# The latest netlist with stitched chains
STITCHED_NETLIST = $(firstword $(wildcard $(BUILD_DIR)/8_final.v) $(BUILD_DIR)/5_place.v)

# The specification's supply at SS and its limits
SS_SUPPLY_V      = 0.63
SENSOR_DROP_PCT  = 2
SLVT_SHARE_PCT   = 25

CELL_MODELS      = $(KIT_DIR)/verilog/stdcell
EXTRACTION_RULES_FILE = $(KIT_DIR)/rcx_patterns.rules

check_utilization = python3 scripts/check_utilization.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	--target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)
check_vt_share    = python3 scripts/check_vt_share.py --limit $(SLVT_SHARE_PCT)
check_sensor_drop = python3 scripts/check_sensor_drop.py --supply $(SS_SUPPLY_V) --limit $(SENSOR_DROP_PCT)
check_clock_tree  = python3 scripts/check_clock_tree.py --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	--slow-libs $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) --fast-libs $(FAST_CELL_LIBS) $(FAST_MACRO_LIBS) \
	--threads $(OWN_THREADS)
check_scan_flush  = python3 scripts/scan_flush.py --chains $(SCAN_CHAINS) --kit-verilog $(CELL_MODELS) \
	--macro-models sim/models --threads $(OWN_THREADS)
check_reset_x     = python3 scripts/reset_xcheck.py --kit-verilog $(CELL_MODELS) --macro-models sim/models

.PHONY: own-checks own-checks-bad own-utilization own-vt-share own-sensor-drop own-clock-tree \
        own-scan-flush own-reset-xcheck

own-utilization:
	$(check_utilization) $(UTILIZATION_DEF)

own-vt-share:
	$(check_vt_share) $(FINAL_DEF)

own-sensor-drop:
	$(check_sensor_drop) $(SIGNOFF_OUT)

own-clock-tree:
	$(check_clock_tree) --sdc $(FUNC_SDC) --parasitics extract $(EXTRACTION_RULES_FILE) \
		--work $(OWN_DIR)/clock_tree $(FINAL_DEF)

own-scan-flush:
	$(check_scan_flush) --work $(OWN_DIR)/scan_flush $(STITCHED_NETLIST)

own-reset-xcheck:
	$(check_reset_x) --work $(OWN_DIR)/reset_xcheck $(STITCHED_NETLIST)

# Pin order tables of the hand-off notes, generated from the final DEF
PIN_ORDER = python3 scripts/pin_order.py --sdc func=$(FUNC_SDC) --sdc shift=$(SHIFT_SDC)

.PHONY: pin-order pin-order-check pin-order-bad

pin-order: $(FINAL_DEF)
	$(PIN_ORDER) --def $(FINAL_DEF) --output doc/pin_order.rst

pin-order-check: $(FINAL_DEF)
	$(PIN_ORDER) --check --def $(FINAL_DEF) --output doc/pin_order.rst

# The generator must refuse a DEF pin that no constraint budgets, and write
# nothing for it.
pin-order-bad:
	@mkdir -p $(OWN_DIR)/bad
	rm -f $(OWN_DIR)/bad/pin_order.rst
	! $(PIN_ORDER) --def tests/cases/pin_order_unbudgeted.def --output $(OWN_DIR)/bad/pin_order.rst \
		| tee $(OWN_DIR)/bad/pin_order.txt
	grep -q '^FAIL pin_order: spare_out has no budget in func' $(OWN_DIR)/bad/pin_order.txt
	test ! -e $(OWN_DIR)/bad/pin_order.rst
	@echo "pin-order-bad: the unbudgeted pin failed as it must"

# Every check runs whatever the others give, and a log of each is kept.
OWN_CHECKS = own-utilization own-vt-share own-sensor-drop own-clock-tree own-scan-flush own-reset-xcheck

own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1 || failed=$$((failed + 1)); \
		grep -E '^(PASS|FAIL) ' $(OWN_DIR)/$$check.log || echo "FAIL $$check: no verdict, see $(OWN_DIR)/$$check.log"; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# Each check must fail on its bad input, for the reason that the input holds.
own-checks-bad:
	@mkdir -p $(OWN_DIR)/bad
	! $(check_utilization) tests/cases/utilization_overfull.def | tee $(OWN_DIR)/bad/utilization.txt
	grep -q '^FAIL utilization: 78.0%' $(OWN_DIR)/bad/utilization.txt
	! $(check_vt_share) tests/cases/vt_share_slvt_heavy.v | tee $(OWN_DIR)/bad/vt_share.txt
	grep -q '^FAIL vt_share: SLVT 40.0%' $(OWN_DIR)/bad/vt_share.txt
	! $(check_sensor_drop) tests/cases/sensor_drop_high | tee $(OWN_DIR)/bad/sensor_drop.txt
	grep -q '^FAIL sensor_drop: VDD_SENSOR 3.00%' $(OWN_DIR)/bad/sensor_drop.txt
	! $(check_clock_tree) --sdc tests/cases/clock_tree_unbalanced.sdc --parasitics estimate $(KIT_DIR)/setRC.tcl \
		--work $(OWN_DIR)/bad/clock_tree tests/cases/clock_tree_unbalanced.def | tee $(OWN_DIR)/bad/clock_tree.txt
	grep -q '^  clk at slow: clk_out/CLK' $(OWN_DIR)/bad/clock_tree.txt
	! $(check_scan_flush) --work $(OWN_DIR)/bad/scan_flush tests/cases/scan_flush_broken.v | tee $(OWN_DIR)/bad/scan_flush.txt
	grep -q '^FAIL scan_flush: 7 of 8 chains flush' $(OWN_DIR)/bad/scan_flush.txt
	! $(check_reset_x) --work $(OWN_DIR)/bad/reset_xcheck tests/cases/reset_xcheck_unreset.v \
		| tee $(OWN_DIR)/bad/reset_xcheck.txt
	grep -q '^  after rst_n     reset: 1 of 16 control outputs unknown (crd_valid)' $(OWN_DIR)/bad/reset_xcheck.txt
	@echo "own-checks-bad: every check failed on its bad input"

# ----------------------------------------------------------------------------
# Proofs that the bench's surviving mutants change no output
# ----------------------------------------------------------------------------

PROOF_DIR = $(BUILD_DIR)/proofs
PROOFS    = counters_write order_link release_issue

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	@mkdir -p $(PROOF_DIR)
	@failed=0; \
	for proof in $(PROOFS); do \
		tests/formal/run.sh $$proof $(abspath $(PROOF_DIR))/$$proof > $(PROOF_DIR)/$$proof.txt 2>&1 || failed=$$((failed + 1)); \
		tail -n 1 $(PROOF_DIR)/$$proof.txt; \
	done; \
	echo "mutant-proofs: $$failed of $(words $(PROOFS)) not proved"; \
	[ $$failed -eq 0 ]

# The spacing proof must fail once the reset exception is dropped, and the
# link proof must find a trace when it asks the same of the second entry,
# which is needed.
mutant-proofs-bad:
	@mkdir -p $(PROOF_DIR)/bad
	! tests/formal/run.sh release_issue $(abspath $(PROOF_DIR))/bad/release_issue SPACING_THROUGH_RESET=1 \
		| tee $(PROOF_DIR)/bad/release_issue.txt
	grep -q 'DONE (FAIL' $(PROOF_DIR)/bad/release_issue/sby.log
	! tests/formal/run.sh order_link $(abspath $(PROOF_DIR))/bad/order_link CHECK_SECOND_ENTRY=1 \
		| tee $(PROOF_DIR)/bad/order_link.txt
	! tests/formal/run.sh --bmc 14 order_link $(abspath $(PROOF_DIR))/bad/order_link_trace CHECK_SECOND_ENTRY=1 \
		| tee $(PROOF_DIR)/bad/order_link_trace.txt
	grep -q 'DONE (FAIL' $(PROOF_DIR)/bad/order_link_trace/sby.log
	@echo "mutant-proofs-bad: both bad inputs failed as they must"

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

include flow/spares.mk

# ----------------------------------------------------------------------------
# Release 3.0
# ----------------------------------------------------------------------------

include flow/errata.mk
include flow/errata_bench.mk
