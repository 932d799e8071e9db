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
# when these differ.
define update_stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOOR_SETTINGS = $(CORE_WIDTH) $(CORE_MARGIN) $(REGION_WIDTH) $(STAGING_REGION) $(SENSOR_REGION) \
                 $(TRAFFIC_REGION) $(ENCODER_REGION) $(STORE_REGION) $(STAGING_CHANNEL) $(MACRO_HALO) \
                 $(MACRO_EDGE_MIN) $(SENSOR_HALO) $(SENSOR_INSTANCE) $(STAGING_MACROS) $(STORE_MACROS) \
                 $(TRAFFIC_MACROS) $(STORE_LANE_ORDER) $(PIN_MIN_TRACKS) $(PIN_LAYER_NS) $(PIN_LAYER_WEST) \
                 $(TAP_DISTANCE)
PDN_SETTINGS   = $(POWER_NET) $(GROUND_NET) $(SENSOR_POWER_NET) $(PAD_PITCH) $(PAD_SIZE) $(MESH_PITCH) \
                 $(MACRO_HALO)
PLACE_SETTINGS = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_FLOP) \
                 $(SCAN_CELL) $(LOCKUP_CELL) $(SCAN_EXCLUDE) $(SCAN_NOT_LAST) $(MACRO_POWER) \
                 $(POWER_NET) $(GROUND_NET) $(SENSOR_POWER_NET)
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

$(STAMPS)/place: $(BUILD_DIR)/4_global.odb $(FEED_POINTS) $(LAYOUT_VIEWS) flow/place.tcl FORCE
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
# moved off its place and a wire drawn over it.
check-floorplan-bad: | $(REPORTS)
	! python3 scripts/check_floorplan.py --stage case tests/cases/floorplan_sensor_moved.def \
		| tee $(REPORTS)/check_floorplan_moved.txt
	grep -q '^FAIL sensor position' $(REPORTS)/check_floorplan_moved.txt
	! python3 scripts/check_floorplan.py --stage case tests/cases/floorplan_wire_over_sensor.def \
		| tee $(REPORTS)/check_floorplan_wire.txt
	grep -q '^FAIL sensor footprint clear' $(REPORTS)/check_floorplan_wire.txt
	@echo "check-floorplan-bad: both bad inputs failed as they must"

# ----------------------------------------------------------------------------
# Models and testbench
# ----------------------------------------------------------------------------

model:
	model/run_models.sh

bench:
	tools/run_bench.sh

# ----------------------------------------------------------------------------
# Clock tree, routing, hand-off views and sign-off follow the placement.
# ----------------------------------------------------------------------------

clean:
	rm -rf $(BUILD_DIR)
