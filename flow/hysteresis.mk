# ============================================================================
# hysteresis.mk
# Release 1.1 alarm hysteresis ECO on the released layout
# ============================================================================

ECO_NAME       = hysteresis
ECO_DIR        = build/cqw-$(ECO_NAME)
ECO_SRC        = $(ECO_DIR)/src
ECO_PATCHES    = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_CONFIG     = signoff/cqw-$(ECO_NAME).toml
ECO_TREE       = rtl tb model

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

# The released files stay as they are. Each patch of eco/ applies to a fresh
# copy, and the copy is replaced only when its content changes.
eco-src: $(ECO_DIR)/stamps/src

$(ECO_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(ECO_PATCHES) FORCE
	$(call patched_copy,$(ECO_DIR),$(ECO_PATCHES))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The release's synthesis script, on the patched copy. Its netlist is what
# the patch is derived from and what sign-off proves the ECO netlist against.
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
RELEASED       = $(BUILD_DIR)

.PHONY: eco-synth eco-patch eco eco-gds eco-equiv eco-check-scan eco-picture

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_RTL): $(ECO_DIR)/stamps/src
	@test -f $@

$(ECO_DIR)/stamps/synth: $(ECO_RTL) $(FUNC_SDC) $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) tools/synth.tcl FORCE
	$(call update_stamp,$(TOP) $(RTL_SOURCES))

$(ECO_DIR)/1_synth.v: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/1_synth.v: private RTL_SOURCES = $(ECO_RTL)
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call run_synth,$@,$(ECO_DIR)/logs/1_synth.log)

# ----------------------------------------------------------------------------
# Patch and plan
# ----------------------------------------------------------------------------

# The ECO starts from the signed-off database of release 1.0, with its fill
# and its closure repairs, so that every cell that the patch leaves alone is
# exactly as signed off.
ECO_START      = $(RELEASED)/8_final
ECO_ANCHOR     = u_control.alarm_thresh\[0\]$$_DFFE_PP_
ECO_CLOCK      = ctl_clk
ECO_CHAINS     = 2 3 4 5 6 7
ECO_LEAF_SINKS = 2
ECO_INVERTER   = INVx1_ASAP7_75t_L
ECO_PREFIX     = eco_hyst
ECO_HOLD       = scan_en=0 test_mode=0

eco-patch: $(ECO_DIR)/eco/plan.tcl

$(ECO_START).odb: $(ECO_START).def
	@test -f $@

$(ECO_DIR)/stamps/patch: $(ECO_DIR)/1_synth.v $(ECO_START).v $(ECO_START).def scripts/eco_patch.py FORCE
	$(call update_stamp,$(ECO_ANCHOR) $(ECO_INVERTER) $(ECO_PREFIX) $(ECO_HOLD) $(SCAN_CELL))

$(ECO_DIR)/eco/patch.tcl: $(ECO_DIR)/stamps/patch
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --released $(ECO_START).v --new $(ECO_DIR)/1_synth.v --def $(ECO_START).def \
		--liberty $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) --hold $(ECO_HOLD) --scan-flop $(SCAN_CELL) \
		--inverter $(ECO_INVERTER) --prefix $(ECO_PREFIX) --anchor '$(ECO_ANCHOR)' \
		--tcl $@ --summary $(ECO_DIR)/eco/patch.json --proof-dir $(ECO_DIR)/eco/proof

$(ECO_DIR)/stamps/plan: $(ECO_DIR)/eco/patch.tcl $(ECO_START).def scripts/eco_plan.py scripts/check_floorplan.py FORCE
	$(call update_stamp,$(ECO_ANCHOR) $(ECO_CLOCK) $(ECO_CHAINS) $(ECO_LEAF_SINKS) $(SCAN_CELL) $(LOCKUP_CELL) \
		$(SCAN_OUT_GATE) $(SCAN_NOT_LAST) $(SCAN_CHAINS))

$(ECO_DIR)/eco/plan.tcl: $(ECO_DIR)/stamps/plan
	python3 scripts/eco_plan.py --def $(ECO_START).def --patch $(ECO_DIR)/eco/patch.json --clock $(ECO_CLOCK) \
		--anchor '$(ECO_ANCHOR)' --chains $(ECO_CHAINS) --leaf-sinks $(ECO_LEAF_SINKS) \
		--tcl $@ --report $(ECO_DIR)/eco/plan.json

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

eco: $(ECO_DIR)/9_eco.def
eco-gds: $(ECO_DIR)/9_eco.gds

ECO_STEPS      = flow/hysteresis_eco.tcl flow/hysteresis_route.tcl flow/hysteresis_load.tcl \
                 flow/hysteresis_finish.tcl scripts/eco_hold_nets.py

$(ECO_DIR)/stamps/eco: $(ECO_START).odb $(ECO_DIR)/eco/patch.tcl $(ECO_DIR)/eco/plan.tcl $(LATE_VIEWS) \
                       $(ECO_STEPS) FORCE
	$(call update_stamp,$(ECO_SETTINGS) $(ROUTE_ADJUSTMENTS) $(SLEW_MARGIN))

# Patch and placement; the route of the patch's nets alone, with every
# other net held as special wiring; those routes put back into the placed
# DEF; its database; repair, fill and the final database. Each step saves
# its result.
$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/stamps/eco
	$(call run_layout,flow/hysteresis_eco.tcl,$(ECO_START).odb,$(ECO_DIR)/logs/9_eco_place.log,BUILD_DIR=$(ECO_DIR))
	python3 scripts/eco_hold_nets.py hold --placed $(ECO_DIR)/9_eco_placed.def --touched $(ECO_DIR)/eco/touched.txt \
		--tech-lef $(TECH_LEF) --new-cells $(ECO_DIR)/eco/new_cells.txt --routed-list $(ECO_DIR)/eco/routed.txt \
		--output $(ECO_DIR)/9_eco_held.def
	$(call run_layout,flow/hysteresis_route.tcl,$(ECO_DIR)/9_eco_held.def,$(ECO_DIR)/logs/9_eco_route.log,BUILD_DIR=$(ECO_DIR))
	python3 scripts/eco_hold_nets.py splice --placed $(ECO_DIR)/9_eco_placed.def --routed $(ECO_DIR)/9_eco_held_routed.def \
		--touched $(ECO_DIR)/eco/routed.txt --output $(ECO_DIR)/9_eco_routed.def
	$(call run_layout,flow/hysteresis_load.tcl,$(ECO_DIR)/9_eco_routed.def,$(ECO_DIR)/logs/9_eco_load.log,BUILD_DIR=$(ECO_DIR))
	$(call run_layout,flow/hysteresis_finish.tcl,$(ECO_DIR)/9_eco_routed.odb,$(ECO_DIR)/logs/9_eco.log,BUILD_DIR=$(ECO_DIR))

$(ECO_DIR)/9_eco.def $(ECO_DIR)/9_eco.v: $(ECO_DIR)/9_eco.odb
	@test -f $@

$(ECO_DIR)/stamps/gds: $(ECO_DIR)/9_eco.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) scripts/gds_merge.py FORCE
	$(call update_stamp,$(GDS_SETTINGS))

$(ECO_DIR)/9_eco.gds: $(ECO_DIR)/stamps/gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_DIR)/9_eco.def --top $(TOP) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(ECO_DIR)/logs/9_eco_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/9_eco_gds.log; exit 1; }

# The whole die and the control unit's region, the ECO's cells in black
ECO_HIGHLIGHT  = $(ECO_PREFIX) u_control.alarm_hyst
ECO_WINDOW     = 40 20 280 95

eco-picture: $(ECO_DIR)/reports/9_eco.png $(ECO_DIR)/reports/9_eco_region.png

$(ECO_DIR)/reports/9_eco.png: $(ECO_DIR)/9_eco.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ --highlight $(ECO_HIGHLIGHT)

$(ECO_DIR)/reports/9_eco_region.png: $(ECO_DIR)/9_eco.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ --window $(ECO_WINDOW) --width 1200 --highlight $(ECO_HIGHLIGHT)

# ----------------------------------------------------------------------------
# Checks of the ECO layout
# ----------------------------------------------------------------------------

# The ECO netlist against the patched RTL, and the chains of its DEF
eco-equiv: $(ECO_DIR)/9_eco.v
	RTL_SOURCES="$(ECO_RTL)" BUILD_DIR=$(ECO_DIR) $(call run_equiv,$(ECO_DIR)/9_eco.v,$(ECO_DIR)/equiv)

eco-check-scan: $(ECO_DIR)/9_eco.def
	python3 scripts/check_floorplan.py --stage scan $(ECO_DIR)/9_eco.def

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The same views as release 1.0's, made by the same scripts from the ECO
# layout, one corner a session.
ECO_VIEWS      = $(ECO_DIR)/views
ECO_VIEWS_WORK = $(ECO_DIR)/views_work
ECO_VIEW_FILES = $(ECO_VIEWS)/$(TOP).gds $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v \
                 $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(TOP)_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).lib $(ECO_VIEWS)/$(TOP)_$(corner).spef)

.PHONY: eco-views eco-views-compare eco-views-same eco-views-same-bad

eco-views: $(ECO_VIEWS)/README.txt

$(ECO_VIEWS)/$(TOP).gds: $(ECO_DIR)/9_eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(TOP).v: $(ECO_DIR)/9_eco.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_WORK)/$(TOP)_%.arrivals: $(ECO_DIR)/9_eco.def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(ECO_DIR)/9_eco.odb,$(ECO_DIR)/logs/views_$*_arrivals.log,BUILD_DIR=$(ECO_DIR) VIEW_STEP=arrivals VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_WORK)/$(TOP)_$(mode)_slow.arrivals $(ECO_VIEWS_WORK)/$(TOP)_$(mode)_fast.arrivals)

$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_VIEWS_WORK)/$(TOP)_%_slow.arrivals $(ECO_VIEWS_WORK)/$(TOP)_%_fast.arrivals
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,none,$(ECO_DIR)/logs/views_$*_sdc.log,BUILD_DIR=$(ECO_DIR) VIEW_STEP=constraints VIEW_MODE=$*)

$(ECO_VIEWS)/$(TOP).lef: $(ECO_DIR)/9_eco.def flow/views.tcl scripts/abstract_lef.py
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(ECO_DIR)/9_eco.odb,$(ECO_DIR)/logs/views_abstract.log,BUILD_DIR=$(ECO_DIR) VIEW_STEP=abstract)
	python3 scripts/abstract_lef.py --raw $(ECO_VIEWS_WORK)/$(TOP)_raw.lef --shapes $(ECO_VIEWS_WORK)/$(TOP)_shapes.txt \
		--blocked-layers $(VIEW_BLOCKED_LAYERS) --supply-layers $(POWER_LAYERS) --output $@

$(ECO_VIEWS)/$(TOP)_%.lib $(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_DIR)/9_eco.def $(ECO_VIEWS)/$(TOP)_func.sdc flow/views.tcl \
                                                  scripts/derate_liberty.py
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(ECO_DIR)/9_eco.odb,$(ECO_DIR)/logs/views_$*.log,BUILD_DIR=$(ECO_DIR) VIEW_STEP=timing VIEW_CORNER=$*)
	python3 scripts/derate_liberty.py --raw $(ECO_VIEWS_WORK)/$(TOP)_$*_raw.lib --sdc $(ECO_VIEWS_WORK)/$(TOP)_model.sdc \
		--output $(ECO_VIEWS)/$(TOP)_$*.lib

$(ECO_VIEWS)/README.txt: $(ECO_VIEW_FILES) scripts/views_readme.py
	$(PYTHON_EXE) scripts/views_readme.py --views $(ECO_VIEWS) --top $(TOP) --corners $(VIEW_CORNERS) \
		--modes $(VIEW_MODES) --empty '$(GDS_ALLOW_EMPTY)' --output $@
	cat $@

eco-views-compare: $(ECO_VIEWS)/$(TOP)_slow.lib $(ECO_VIEWS)/$(TOP)_slow.spef flow/views.tcl scripts/compare_liberty.py
	@mkdir -p $(ECO_DIR)/reports
	$(call run_layout,flow/views.tcl,$(ECO_DIR)/9_eco.odb,$(ECO_DIR)/logs/views_compare.log,BUILD_DIR=$(ECO_DIR) VIEW_STEP=compare COMPARE_PORTS=$(COMPARE_PORTS))
	python3 scripts/compare_liberty.py --liberty $(ECO_VIEWS)/$(TOP)_slow.lib \
		--flat $(ECO_VIEWS_WORK)/$(TOP)_flat_slow.tsv --load 4 --per-group 10 \
		--report $(ECO_DIR)/reports/views_compare.txt

# Release 1.1 keeps release 1.0's abstract and pin order exactly. The ECO's
# database comes from a DEF, which lists the pins in another order, so the
# abstracts are compared pin by pin.
eco-views-same: $(ECO_VIEWS)/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/9_eco.def scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef
	$(PIN_ORDER) --check --def $(ECO_DIR)/9_eco.def --output doc/pin_order.rst
	@echo "eco-views-same: the pin order of release 1.1 equals the integration notes' tables"

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

ECO_SIGNOFF_OUT = build/signoff/cqw-$(ECO_NAME)
ECO_OWN_DIR     = build/own-$(ECO_NAME)

.PHONY: signoff-hysteresis eco-own-checks

signoff-hysteresis: eco-src $(ECO_DIR)/9_eco.gds $(ECO_DIR)/9_eco.v
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS); \
	verdict=$$?; \
	[ $(SKIP_OWN_CHECKS) -eq 1 ] || $(MAKE) --no-print-directory eco-own-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# The project's own checks on the ECO layout. Utilization is the
# specification's figure at placement, which the ECO leaves as released.
eco-own-checks:
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(ECO_DIR)/9_eco.def STITCHED_NETLIST=$(ECO_DIR)/9_eco.v \
		SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) OWN_DIR=$(ECO_OWN_DIR)

# The comparison must fail on an abstract with one supply strap moved.
eco-views-same-bad: $(ECO_VIEWS)/$(TOP).lef scripts/compare_lef.py
	@mkdir -p $(ECO_DIR)/bad
	sed '0,/RECT  3.28 7.78 673.652 9.38/s//RECT  3.28 7.78 673.652 9.40/' $(ECO_VIEWS)/$(TOP).lef > $(ECO_DIR)/bad/moved_strap.lef
	! python3 scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(ECO_DIR)/bad/moved_strap.lef | tee $(ECO_DIR)/bad/compare_lef.txt
	grep -q '^FAIL compare_lef: 1 differences: pin VDD differs' $(ECO_DIR)/bad/compare_lef.txt
	@echo "eco-views-same-bad: the moved strap failed as it must"

