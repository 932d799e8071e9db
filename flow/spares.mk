# ============================================================================
# spares.mk
# Release 2.0 base layers with spare cells
# ============================================================================

SPARES_DIR        = build/cqw-spares
SPARES_SRC        = $(SPARES_DIR)/src
SPARES_CONFIG     = signoff/cqw-spares.toml

# Release 1.1's function and the fixes made after it, applied in this order
SPARES_PATCH_DIRS = eco/hysteresis
SPARES_PATCHES    = $(foreach dir,$(SPARES_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))

# ----------------------------------------------------------------------------
# Settings of release 2.0
# ----------------------------------------------------------------------------

# The pins are those of release 1.0's final DEF, kept in a table that
# make spares-pins-check compares with the rebuilt DEF.
SPARES_PIN_TABLE  = flow/released_pins.tsv

# Spare groups. The mix follows the synthesized netlist's use of each type
# (doc/spare_mix.rst, make spare-mix). A group stands in SPARE_ROWS rows,
# and every logic cell finds a whole group within SPARE_REACH um. The
# control unit's region, found from its registers, must hold spares for a
# patch the size of release 1.1's within the same reach.
SPARE_MIX           = INVx1_ASAP7_75t_L 7 AO32x1_ASAP7_75t_L 4 AND2x2_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 \
                      BUFx2_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2 AND3x1_ASAP7_75t_L 1 \
                      AND4x1_ASAP7_75t_L 1 AND5x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 AO221x1_ASAP7_75t_L 1 \
                      AO331x1_ASAP7_75t_L 1 AO332x1_ASAP7_75t_L 1 AO33x2_ASAP7_75t_L 1 FAx1_ASAP7_75t_L 1 \
                      MAJx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 OA211x2_ASAP7_75t_L 1 \
                      OA21x2_ASAP7_75t_L 1 OA222x2_ASAP7_75t_L 1 OA22x2_ASAP7_75t_L 1 OA331x1_ASAP7_75t_L 1 \
                      OA332x1_ASAP7_75t_L 1 OA33x2_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 \
                      OR2x2_ASAP7_75t_L 1 OR3x1_ASAP7_75t_L 1 OR4x1_ASAP7_75t_L 1 OR5x1_ASAP7_75t_L 1 \
                      TIEHIx1_ASAP7_75t_L 1 XNOR2x2_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1
SPARE_REACH         = 25
SPARE_ROWS          = 8
SPARE_TIE           = TIELOx1_ASAP7_75t_L
SPARE_CLOCKS        = clk ctl_clk
SPARE_CONTROL       = u_control.* ctl_clk
SPARE_CONTROL_PATCH = SDFHx1_ASAP7_75t_L 4 AND2x2_ASAP7_75t_L 2 AND3x1_ASAP7_75t_L 4 AND5x1_ASAP7_75t_L 1 \
                      AO32x1_ASAP7_75t_L 13 AO332x1_ASAP7_75t_L 6 FAx1_ASAP7_75t_L 10 INVx1_ASAP7_75t_L 8 \
                      MAJx2_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 OA211x2_ASAP7_75t_L 2 \
                      OR2x2_ASAP7_75t_L 1 OR3x1_ASAP7_75t_L 1 OR4x1_ASAP7_75t_L 2

SPARES_SETTINGS     = $(SPARE_MIX) $(SPARE_REACH) $(SPARE_ROWS) $(SPARE_TIE) $(SPARE_CLOCKS) $(SPARE_CONTROL) \
                      $(SPARE_CONTROL_PATCH)

# Share of each layer's tracks that global routing leaves to the detailed
# router. Release 1.0's shares left single tracks of overflow where the
# staging columns' pins and the W data meet the pin channels and the die
# edge above the macros (run r23); a smaller share on M2, M3, M5 and M7
# roughly halves them, and usage elsewhere stays near a quarter.
SPARES_ROUTE_ADJUSTMENTS = M2 0.15 M3 0.15 M4 0.1 M5 0.15 M6 0.1 M7 0.15

SPARES_ENV          = BUILD_DIR=$(SPARES_DIR) SPARE_MIX='$(SPARE_MIX)' SPARE_REACH=$(SPARE_REACH) SPARE_ROWS=$(SPARE_ROWS) \
                      SPARE_TIE=$(SPARE_TIE) SPARE_CLOCKS='$(SPARE_CLOCKS)' SPARE_CONTROL='$(SPARE_CONTROL)' \
                      SPARE_CONTROL_PATCH='$(SPARE_CONTROL_PATCH)' ROUTE_ADJUSTMENTS='$(SPARES_ROUTE_ADJUSTMENTS)'

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

.PHONY: spares-src spares-synth spares-floorplan spares-pdn spares-global spares-place spares-cts \
        spares-route spares-final spares-gds

spares-src: $(SPARES_DIR)/stamps/src

$(SPARES_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(SPARES_PATCHES) FORCE
	$(call patched_copy,$(SPARES_DIR),$(SPARES_PATCHES))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SPARES_RTL       := $(addprefix $(SPARES_SRC)/,$(RTL_SOURCES))

spares-synth: $(SPARES_DIR)/1_synth.v

$(SPARES_RTL): $(SPARES_DIR)/stamps/src
	@test -f $@

$(SPARES_DIR)/stamps/synth: $(SPARES_RTL) $(FUNC_SDC) $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) tools/synth.tcl FORCE
	$(call update_stamp,$(TOP) $(RTL_SOURCES))

$(SPARES_DIR)/1_synth.v: private BUILD_DIR = $(SPARES_DIR)
$(SPARES_DIR)/1_synth.v: private RTL_SOURCES = $(SPARES_RTL)
$(SPARES_DIR)/1_synth.v: $(SPARES_DIR)/stamps/synth
	@mkdir -p $(SPARES_DIR)/logs $(SPARES_DIR)/reports
	$(call run_synth,$@,$(SPARES_DIR)/logs/1_synth.log)

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------

spares-floorplan: $(SPARES_DIR)/2_floorplan.odb
spares-pdn: $(SPARES_DIR)/3_pdn.odb
spares-global: $(SPARES_DIR)/4_global.odb
spares-place: $(SPARES_DIR)/5_place.odb

# The table is written once from release 1.0's final DEF and committed.
.PHONY: spares-pins spares-pins-check

spares-pins: $(BUILD_DIR)/8_final.def scripts/released_pins.py
	python3 scripts/released_pins.py $(BUILD_DIR)/8_final.def > $(SPARES_PIN_TABLE)

spares-pins-check: $(BUILD_DIR)/8_final.def scripts/released_pins.py
	@mkdir -p $(SPARES_DIR)
	python3 scripts/released_pins.py $(BUILD_DIR)/8_final.def > $(SPARES_DIR)/released_pins.tsv
	diff $(SPARES_PIN_TABLE) $(SPARES_DIR)/released_pins.tsv
	@echo "spares-pins-check: the pin table equals release 1.0's final DEF"

$(SPARES_DIR)/stamps/floorplan: $(SPARES_DIR)/1_synth.v $(SPARES_PIN_TABLE) $(LAYOUT_VIEWS) \
                                flow/floorplan.tcl flow/spares_floorplan.tcl FORCE
	$(call update_stamp,$(FLOOR_SETTINGS))

$(SPARES_DIR)/stamps/pdn: $(SPARES_DIR)/2_floorplan.odb $(LAYOUT_VIEWS) flow/pdn.tcl FORCE
	$(call update_stamp,$(PDN_SETTINGS))

$(SPARES_DIR)/stamps/global: $(SPARES_DIR)/3_pdn.odb $(LAYOUT_VIEWS) flow/spares_global.tcl flow/spares.tcl \
                             scripts/spare_plan.py scripts/check_floorplan.py scripts/design_files.py \
                             flow/scan_swap.tcl flow/scan_stitch.tcl FORCE
	$(call update_stamp,$(PLACE_SETTINGS) $(SPARES_SETTINGS))

$(SPARES_DIR)/stamps/place: $(SPARES_DIR)/4_global.odb $(LAYOUT_VIEWS) flow/place.tcl flow/scan_enable.tcl FORCE
	$(call update_stamp,$(PLACE_SETTINGS))

$(SPARES_DIR)/2_floorplan.odb: $(SPARES_DIR)/stamps/floorplan
	$(call run_layout,flow/spares_floorplan.tcl,$(SPARES_DIR)/1_synth.v,$(SPARES_DIR)/logs/2_floorplan.log,$(SPARES_ENV) RELEASED_PINS=$(SPARES_PIN_TABLE))

$(SPARES_DIR)/3_pdn.odb: $(SPARES_DIR)/stamps/pdn
	$(call run_layout,flow/pdn.tcl,$(SPARES_DIR)/2_floorplan.odb,$(SPARES_DIR)/logs/3_pdn.log,$(SPARES_ENV))

$(SPARES_DIR)/4_global.odb: $(SPARES_DIR)/stamps/global
	$(call run_layout,flow/spares_global.tcl,$(SPARES_DIR)/3_pdn.odb,$(SPARES_DIR)/logs/4_global.log,$(SPARES_ENV))

$(SPARES_DIR)/5_place.odb: $(SPARES_DIR)/stamps/place
	$(call run_layout,flow/place.tcl,$(SPARES_DIR)/4_global.odb,$(SPARES_DIR)/logs/5_place.log,$(SPARES_ENV) PLACE_STEP=detail)

$(SPARES_DIR)/%.def $(SPARES_DIR)/%.v: $(SPARES_DIR)/%.odb
	@test -f $@

$(SPARES_DIR)/8_final.odb $(SPARES_DIR)/8_final.v: $(SPARES_DIR)/8_final.def
	@test -f $@

# ----------------------------------------------------------------------------
# Clock trees, routing and the final layout
# ----------------------------------------------------------------------------

spares-cts: $(SPARES_DIR)/6_cts.odb
spares-route: $(SPARES_DIR)/7_route.odb
spares-final: $(SPARES_DIR)/8_final.def
spares-gds: $(SPARES_DIR)/8_final.gds

$(SPARES_DIR)/stamps/cts: $(SPARES_DIR)/5_place.odb $(LATE_VIEWS) flow/cts.tcl FORCE
	$(call update_stamp,$(CTS_SETTINGS))

$(SPARES_DIR)/stamps/route: $(SPARES_DIR)/6_cts.odb $(LATE_VIEWS) flow/route.tcl FORCE
	$(call update_stamp,$(ROUTE_SETTINGS) $(SPARES_ROUTE_ADJUSTMENTS))

$(SPARES_DIR)/stamps/eco: $(SPARES_DIR)/7_route.odb $(LATE_VIEWS) flow/eco.tcl FORCE
	$(call update_stamp,$(ECO_SETTINGS))

# A second repair round from the extracted wires. Sign-off chose another
# register's clock pin as the reference of the port delays than the flow
# did and read a port path 18 ps below the flow (run r23), hence the setup
# margin. The port register that sign-off read 10 ps later than the flow
# sets the bound on late port registers, and a detoured wire across a
# staging pin channel the split of long detours.
CLOSURE_SETUP_MARGIN  = 30
CLOSURE_BUFFER        = BUFx12f_ASAP7_75t_L
CLOSURE_DETOUR_LENGTH = 100
CLOSURE_DETOUR_RATIO  = 3
CLOSURE_PORT_LATE     = 42
CLOSURE_LEAF_BUFFER   = BUFx12_ASAP7_75t_L
CLOSURE_GATE          = ICGx2_ASAP7_75t_L
CLOSURE_SETTINGS      = CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) CLOSURE_BUFFER=$(CLOSURE_BUFFER) \
                        CLOSURE_DETOUR_LENGTH=$(CLOSURE_DETOUR_LENGTH) CLOSURE_DETOUR_RATIO=$(CLOSURE_DETOUR_RATIO) \
                        CLOSURE_PORT_LATE=$(CLOSURE_PORT_LATE) CLOSURE_LEAF_BUFFER=$(CLOSURE_LEAF_BUFFER) \
                        CLOSURE_GATE=$(CLOSURE_GATE)

$(SPARES_DIR)/stamps/closure: $(SPARES_DIR)/7_eco.odb $(LATE_VIEWS) flow/spares_closure.tcl scripts/route_midpoint.py FORCE
	$(call update_stamp,$(ECO_SETTINGS) $(CLOSURE_SETTINGS))

# The second round repairs from the wires that the first one routed.
$(SPARES_DIR)/stamps/closure2: $(SPARES_DIR)/7_closure.odb $(LATE_VIEWS) flow/spares_closure.tcl scripts/route_midpoint.py FORCE
	$(call update_stamp,$(ECO_SETTINGS) $(CLOSURE_SETTINGS))

$(SPARES_DIR)/stamps/final: $(SPARES_DIR)/7_closure2.odb $(LATE_VIEWS) flow/final.tcl FORCE
	$(call update_stamp,$(TOP))

$(SPARES_DIR)/stamps/gds: $(SPARES_DIR)/8_final.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) \
                          scripts/gds_merge.py FORCE
	$(call update_stamp,$(GDS_SETTINGS))

$(SPARES_DIR)/6_cts.odb: $(SPARES_DIR)/stamps/cts
	$(call run_layout,flow/cts.tcl,$(SPARES_DIR)/5_place.odb,$(SPARES_DIR)/logs/6_cts.log,$(SPARES_ENV))

$(SPARES_DIR)/7_route.odb: $(SPARES_DIR)/stamps/route
	$(call run_layout,flow/route.tcl,$(SPARES_DIR)/6_cts.odb,$(SPARES_DIR)/logs/7_route.log,$(SPARES_ENV))

$(SPARES_DIR)/7_eco.odb: $(SPARES_DIR)/stamps/eco
	$(call run_layout,flow/eco.tcl,$(SPARES_DIR)/7_route.odb,$(SPARES_DIR)/logs/7_eco.log,$(SPARES_ENV))

$(SPARES_DIR)/7_closure.odb: $(SPARES_DIR)/stamps/closure
	$(call run_layout,flow/spares_closure.tcl,$(SPARES_DIR)/7_eco.odb,$(SPARES_DIR)/logs/7_closure.log,$(SPARES_ENV) $(CLOSURE_SETTINGS) \
		CLOSURE_STAGE=7_closure)

$(SPARES_DIR)/7_closure2.odb: $(SPARES_DIR)/stamps/closure2
	$(call run_layout,flow/spares_closure.tcl,$(SPARES_DIR)/7_closure.odb,$(SPARES_DIR)/logs/7_closure2.log,$(SPARES_ENV) $(CLOSURE_SETTINGS) \
		CLOSURE_STAGE=7_closure2)

$(SPARES_DIR)/8_final.def: $(SPARES_DIR)/stamps/final
	$(call run_layout,flow/final.tcl,$(SPARES_DIR)/7_closure2.odb,$(SPARES_DIR)/logs/8_final.log,$(SPARES_ENV))

$(SPARES_DIR)/8_final.gds: $(SPARES_DIR)/stamps/gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(SPARES_DIR)/8_final.def --top $(TOP) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(SPARES_DIR)/logs/8_final_gds.log 2>&1 || { tail -20 $(SPARES_DIR)/logs/8_final_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------------

.PHONY: spares-ci-flow spares-equiv spares-early spares-check-scan

# The flow through the spare stage, as ci-flow checks release 1.0's
spares-ci-flow: $(SPARES_DIR)/4_global.def
	$(call check_sdc_matches,$(SPARES_DIR)/logs/1_synth.log $(SPARES_DIR)/logs/2_floorplan.log \
		$(SPARES_DIR)/logs/3_pdn.log $(SPARES_DIR)/logs/4_global.log)
	$(call check_unconstrained,$(SPARES_DIR)/reports/4_global_check_setup.rpt)
	$(call check_supplies,$(SPARES_DIR)/logs/3_pdn.log,$(POWER_NET) $(GROUND_NET) $(SENSOR_POWER_NET))
	$(call check_supply_pins,$(SPARES_DIR)/logs/4_global.log)
	python3 scripts/check_floorplan.py --stage global $(SPARES_DIR)/4_global.def
	@echo "spares-ci-flow: passed"

spares-equiv: $(SPARES_DIR)/4_global.def
	RTL_SOURCES="$(SPARES_RTL)" BUILD_DIR=$(SPARES_DIR) $(call run_equiv,$(SPARES_DIR)/4_global.v,$(SPARES_DIR)/equiv)

spares-early: $(SPARES_DIR)/4_global.def
	signoff run $(SPARES_CONFIG) --early $(SPARES_DIR)/4_global.def --out build/signoff/cqw-spares-early

spares-check-scan: $(SPARES_DIR)/8_final.def
	python3 scripts/check_floorplan.py --stage scan $(SPARES_DIR)/8_final.def

# ----------------------------------------------------------------------------
# Hand-off views of release 2.0
# ----------------------------------------------------------------------------

SPARES_VIEWS      = $(SPARES_DIR)/views
SPARES_VIEWS_WORK = $(SPARES_DIR)/views_work
SPARES_VIEW_FILES = $(SPARES_VIEWS)/$(TOP).gds $(SPARES_VIEWS)/$(TOP).lef $(SPARES_VIEWS)/$(TOP).v \
                    $(foreach mode,$(VIEW_MODES),$(SPARES_VIEWS)/$(TOP)_$(mode).sdc) \
                    $(foreach corner,$(VIEW_CORNERS),$(SPARES_VIEWS)/$(TOP)_$(corner).lib $(SPARES_VIEWS)/$(TOP)_$(corner).spef)

.PHONY: spares-views spares-views-compare spares-views-same

spares-views: $(SPARES_VIEWS)/README.txt

$(SPARES_VIEWS)/$(TOP).gds: $(SPARES_DIR)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(SPARES_VIEWS)/$(TOP).v: $(SPARES_DIR)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

$(SPARES_VIEWS_WORK)/$(TOP)_%.arrivals: $(SPARES_DIR)/8_final.def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(SPARES_DIR)/8_final.odb,$(SPARES_DIR)/logs/views_$*_arrivals.log,BUILD_DIR=$(SPARES_DIR) VIEW_STEP=arrivals VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(SPARES_VIEWS_WORK)/$(TOP)_$(mode)_slow.arrivals $(SPARES_VIEWS_WORK)/$(TOP)_$(mode)_fast.arrivals)

$(SPARES_VIEWS)/$(TOP)_%.sdc: $(SPARES_VIEWS_WORK)/$(TOP)_%_slow.arrivals $(SPARES_VIEWS_WORK)/$(TOP)_%_fast.arrivals
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,none,$(SPARES_DIR)/logs/views_$*_sdc.log,BUILD_DIR=$(SPARES_DIR) VIEW_STEP=constraints VIEW_MODE=$*)

$(SPARES_VIEWS)/$(TOP).lef: $(SPARES_DIR)/8_final.def flow/views.tcl scripts/abstract_lef.py
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(SPARES_DIR)/8_final.odb,$(SPARES_DIR)/logs/views_abstract.log,BUILD_DIR=$(SPARES_DIR) VIEW_STEP=abstract)
	python3 scripts/abstract_lef.py --raw $(SPARES_VIEWS_WORK)/$(TOP)_raw.lef --shapes $(SPARES_VIEWS_WORK)/$(TOP)_shapes.txt \
		--blocked-layers $(VIEW_BLOCKED_LAYERS) --supply-layers $(POWER_LAYERS) --output $@

$(SPARES_VIEWS)/$(TOP)_%.lib $(SPARES_VIEWS)/$(TOP)_%.spef: $(SPARES_DIR)/8_final.def $(SPARES_VIEWS)/$(TOP)_func.sdc flow/views.tcl \
                                                      scripts/derate_liberty.py
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(SPARES_DIR)/8_final.odb,$(SPARES_DIR)/logs/views_$*.log,BUILD_DIR=$(SPARES_DIR) VIEW_STEP=timing VIEW_CORNER=$*)
	python3 scripts/derate_liberty.py --raw $(SPARES_VIEWS_WORK)/$(TOP)_$*_raw.lib --sdc $(SPARES_VIEWS_WORK)/$(TOP)_model.sdc \
		--output $(SPARES_VIEWS)/$(TOP)_$*.lib

$(SPARES_VIEWS)/README.txt: $(SPARES_VIEW_FILES) scripts/views_readme.py
	$(PYTHON_EXE) scripts/views_readme.py --views $(SPARES_VIEWS) --top $(TOP) --corners $(VIEW_CORNERS) \
		--modes $(VIEW_MODES) --empty '$(GDS_ALLOW_EMPTY)' --output $@
	cat $@

spares-views-compare: $(SPARES_VIEWS)/$(TOP)_slow.lib $(SPARES_VIEWS)/$(TOP)_slow.spef flow/views.tcl scripts/compare_liberty.py
	@mkdir -p $(SPARES_DIR)/reports
	$(call run_layout,flow/views.tcl,$(SPARES_DIR)/8_final.odb,$(SPARES_DIR)/logs/views_compare.log,BUILD_DIR=$(SPARES_DIR) VIEW_STEP=compare COMPARE_PORTS=$(COMPARE_PORTS))
	python3 scripts/compare_liberty.py --liberty $(SPARES_VIEWS)/$(TOP)_slow.lib \
		--flat $(SPARES_VIEWS_WORK)/$(TOP)_flat_slow.tsv --load 4 --per-group 10 \
		--report $(SPARES_DIR)/reports/views_compare.txt

# Release 2.0 keeps release 1.0's abstract and pin order.
spares-views-same: $(SPARES_VIEWS)/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef $(SPARES_DIR)/8_final.def scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(SPARES_VIEWS)/$(TOP).lef
	$(PIN_ORDER) --check --def $(SPARES_DIR)/8_final.def --output doc/pin_order.rst
	@echo "spares-views-same: the pin order of release 2.0 equals the integration notes' tables"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

check_spares = python3 scripts/check_spares.py --lef $(CELL_LEFS) $(MACRO_LEFS) --mix $(SPARE_MIX) \
	--reach $(SPARE_REACH) --chains $(SCAN_CHAINS) --scan-cell $(SCAN_CELL) --lockup-cell $(LOCKUP_CELL) \
	--scan-out-gate $(firstword $(SCAN_OUT_GATE)) --keep-out $(SENSOR_INSTANCE) $(SENSOR_HALO)
spare_map    = python3 scripts/spare_map.py --lef $(CELL_LEFS) $(MACRO_LEFS) --patch $(ECO_DIR)/eco/patch.json \
	--patch-tcl $(ECO_DIR)/eco/patch.tcl --released $(ECO_START).v --reach $(SPARE_REACH) \
	--control $(SPARE_CONTROL) --scan-cell $(SCAN_CELL)

.PHONY: spare-mix own-spares spares-check-bad spare-map

# The table of the netlist's cell types beside the group's mix
spare-mix: $(SPARES_DIR)/1_synth.v scripts/spare_mix.py
	python3 scripts/spare_mix.py --output doc/spare_mix.rst $(SPARES_DIR)/1_synth.v

own-spares: $(SPARES_DIR)/8_final.def
	$(check_spares) $(SPARES_DIR)/8_final.def

# The check must fail on a spare input moved onto a logic net.
spares-check-bad: $(SPARES_DIR)/8_final.def
	@mkdir -p $(SPARES_DIR)/bad
	sed -e 's/ ( spare_g010_AO32x1_0 A1 )//' -e 's/^    - rst_n ( PIN rst_n )/& ( spare_g010_AO32x1_0 A1 )/' \
		$(SPARES_DIR)/8_final.def > $(SPARES_DIR)/bad/spares_logic_net.def
	! $(check_spares) $(SPARES_DIR)/bad/spares_logic_net.def | tee $(SPARES_DIR)/bad/spares.txt
	grep -q '^FAIL spares: spare_g010_AO32x1_0/A1 is on net rst_n, not on a tie cell of group 010$$' $(SPARES_DIR)/bad/spares.txt
	@echo "spares-check-bad: the spare input on a logic net failed as it must"

# Release 1.1's patch mapped onto the spares near the control unit
spare-map: $(SPARES_DIR)/8_final.def $(ECO_DIR)/eco/patch.tcl
	@mkdir -p $(SPARES_DIR)/reports
	$(spare_map) $(SPARES_DIR)/8_final.def | tee $(SPARES_DIR)/reports/spare_map.txt

# The spares of the stitched placement, as CI sees them before the trees
.PHONY: own-spares-global spares-check-bad-global

own-spares-global: $(SPARES_DIR)/4_global.def
	$(check_spares) $(SPARES_DIR)/4_global.def

spares-check-bad-global: $(SPARES_DIR)/4_global.def
	@mkdir -p $(SPARES_DIR)/bad
	sed -e 's/ ( spare_g010_AO32x1_0 A1 )//' -e 's/^    - rst_n ( PIN rst_n )/& ( spare_g010_AO32x1_0 A1 )/' \
		$(SPARES_DIR)/4_global.def > $(SPARES_DIR)/bad/spares_logic_net_global.def
	! $(check_spares) $(SPARES_DIR)/bad/spares_logic_net_global.def | tee $(SPARES_DIR)/bad/spares_global.txt
	grep -q '^FAIL spares: spare_g010_AO32x1_0/A1 is on net rst_n, not on a tie cell of group 010$$' $(SPARES_DIR)/bad/spares_global.txt
	@echo "spares-check-bad-global: the spare input on a logic net failed as it must"

# ----------------------------------------------------------------------------
# Sign-off of release 2.0
# ----------------------------------------------------------------------------

SPARES_SIGNOFF_OUT = build/signoff/cqw-spares
SPARES_OWN_DIR     = build/own-spares

.PHONY: signoff-spares spares-own-checks released-layouts-check

# SPARES_SIGNOFF_ARGS=--record writes release 2.0's figures to the run
# record, without touching the other releases' rows.
SPARES_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

signoff-spares: spares-src $(SPARES_DIR)/8_final.gds $(SPARES_DIR)/8_final.v
	signoff run $(SPARES_CONFIG) --out $(SPARES_SIGNOFF_OUT) -j $(THREADS) $(SPARES_SIGNOFF_ARGS); \
	verdict=$$?; \
	[ $(SKIP_OWN_CHECKS) -eq 1 ] || $(MAKE) --no-print-directory spares-own-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# The six own checks on release 2.0's layout, and the spares. Utilization is
# the specification's figure at placement, spares included.
spares-own-checks:
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(SPARES_DIR)/8_final.def \
		STITCHED_NETLIST=$(SPARES_DIR)/8_final.v UTILIZATION_DEF=$(SPARES_DIR)/5_place.def \
		SIGNOFF_OUT=$(SPARES_SIGNOFF_OUT) OWN_DIR=$(SPARES_OWN_DIR) OWN_CHECKS="$(OWN_CHECKS) own-spares"

# Releases 1.0 and 1.1 must rebuild exactly as run r21 built them, and the
# pin table of release 2.0 must equal release 1.0's final DEF.
R21_FINAL_SHA256 = fb22e12407d76c2b2b04ecce5ce2bc9d4c70c86204ec577b239befaf4bd5cf9d
R21_ECO_SHA256   = 06a09fb75518634c1c9bc0b6aa0cd054d7788da850dae5639d9532bc54d489ef

released-layouts-check: $(BUILD_DIR)/8_final.def $(ECO_DIR)/9_eco.def spares-pins-check
	echo "$(R21_FINAL_SHA256)  $(BUILD_DIR)/8_final.def" | sha256sum --check
	echo "$(R21_ECO_SHA256)  $(ECO_DIR)/9_eco.def" | sha256sum --check
	@echo "released-layouts-check: releases 1.0 and 1.1 rebuilt as in run r21"
