# ============================================================================
# spares.mk
# Layouts with spare groups, and release 2.0
# ============================================================================

SPARES_DIR        = build/cqw-spares
SPARES_SRC        = $(SPARES_DIR)/src
SPARES_CONFIG     = signoff/cqw-spares.toml

# Release 1.1's function and the fixes made after it, applied in this order
SPARES_PATCH_DIRS = eco/hysteresis
SPARES_PATCHES    = $(foreach dir,$(SPARES_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))

# ----------------------------------------------------------------------------
# Settings of the layouts with spares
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

# The stages' settings; each layout adds its own folder as BUILD_DIR.
SPARE_LAYOUT_ENV    = SPARE_MIX='$(SPARE_MIX)' SPARE_REACH=$(SPARE_REACH) SPARE_ROWS=$(SPARE_ROWS) \
                      SPARE_TIE=$(SPARE_TIE) SPARE_CLOCKS='$(SPARE_CLOCKS)' SPARE_CONTROL='$(SPARE_CONTROL)' \
                      SPARE_CONTROL_PATCH='$(SPARE_CONTROL_PATCH)' ROUTE_ADJUSTMENTS='$(SPARES_ROUTE_ADJUSTMENTS)'
SPARES_ENV          = BUILD_DIR=$(SPARES_DIR) $(SPARE_LAYOUT_ENV)

# ============================================================================
# Stages of a layout with spares
# ============================================================================

# $(call spare_layout,NAME,PREFIX,RELEASE) gives one layout's patched
# sources, stages, checks and views in $(NAME_DIR), from the patches of
# $(NAME_PATCHES) with $(NAME_ENV) for each stage, as targets PREFIX-src to
# PREFIX-views-same. It is expanded twice, so every reference to make's
# variables is written with $$.
#
# A define joins continued lines into one, so the template's long recipe
# lines end in $(recipe_break)$\, which gives the shell the same text as a
# continued line of a plain rule.
define newline


endef
tab          := $(subst x,,x	x)
recipe_break  = \$(newline)$(tab)$(tab)

define spare_layout
# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

.PHONY: $(2)-src $(2)-synth $(2)-floorplan $(2)-pdn $(2)-global $(2)-place $(2)-cts \
        $(2)-route $(2)-final $(2)-gds

$(2)-src: $$($(1)_DIR)/stamps/src

$$($(1)_DIR)/stamps/src: $$(wildcard rtl/*.sv tb/*.sv model/*) $$($(1)_PATCHES) FORCE
	$$(call patched_copy,$$($(1)_DIR),$$($(1)_PATCHES))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(1)_RTL := $$(addprefix $$($(1)_SRC)/,$$(RTL_SOURCES))

$(2)-synth: $$($(1)_DIR)/1_synth.v

$$($(1)_RTL): $$($(1)_DIR)/stamps/src
	@test -f $$@

$$($(1)_DIR)/stamps/synth: $$($(1)_RTL) $$(FUNC_SDC) $$(SLOW_CELL_LIBS) $$(SLOW_MACRO_LIBS) tools/synth.tcl FORCE
	$$(call update_stamp,$$(TOP) $$(RTL_SOURCES))

$$($(1)_DIR)/1_synth.v: private BUILD_DIR = $$($(1)_DIR)
$$($(1)_DIR)/1_synth.v: private RTL_SOURCES = $$($(1)_RTL)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	$$(call run_synth,$$@,$$($(1)_DIR)/logs/1_synth.log)

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------

$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-pdn: $$($(1)_DIR)/3_pdn.odb
$(2)-global: $$($(1)_DIR)/4_global.odb
$(2)-place: $$($(1)_DIR)/5_place.odb

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v $$(SPARES_PIN_TABLE) $$(LAYOUT_VIEWS) \
                                flow/floorplan.tcl flow/spares_floorplan.tcl FORCE
	$$(call update_stamp,$$(FLOOR_SETTINGS))

$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb $$(LAYOUT_VIEWS) flow/pdn.tcl FORCE
	$$(call update_stamp,$$(PDN_SETTINGS))

$$($(1)_DIR)/stamps/global: $$($(1)_DIR)/3_pdn.odb $$(LAYOUT_VIEWS) flow/spares_global.tcl flow/spares.tcl \
                             scripts/spare_plan.py scripts/check_floorplan.py scripts/design_files.py \
                             flow/scan_swap.tcl flow/scan_stitch.tcl FORCE
	$$(call update_stamp,$$(PLACE_SETTINGS) $$(SPARES_SETTINGS))

$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/4_global.odb $$(LAYOUT_VIEWS) flow/place.tcl flow/scan_enable.tcl FORCE
	$$(call update_stamp,$$(PLACE_SETTINGS))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run_layout,flow/spares_floorplan.tcl,$$($(1)_DIR)/1_synth.v,$$($(1)_DIR)/logs/2_floorplan.log,$$($(1)_ENV) RELEASED_PINS=$$(SPARES_PIN_TABLE))

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn
	$$(call run_layout,flow/pdn.tcl,$$($(1)_DIR)/2_floorplan.odb,$$($(1)_DIR)/logs/3_pdn.log,$$($(1)_ENV))

$$($(1)_DIR)/4_global.odb: $$($(1)_DIR)/stamps/global
	$$(call run_layout,flow/spares_global.tcl,$$($(1)_DIR)/3_pdn.odb,$$($(1)_DIR)/logs/4_global.log,$$($(1)_ENV))

$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/stamps/place
	$$(call run_layout,flow/place.tcl,$$($(1)_DIR)/4_global.odb,$$($(1)_DIR)/logs/5_place.log,$$($(1)_ENV) PLACE_STEP=detail)

$$($(1)_DIR)/%.def $$($(1)_DIR)/%.v: $$($(1)_DIR)/%.odb
	@test -f $$@

$$($(1)_DIR)/8_final.odb $$($(1)_DIR)/8_final.v: $$($(1)_DIR)/8_final.def
	@test -f $$@

# ----------------------------------------------------------------------------
# Clock trees, routing and the final layout
# ----------------------------------------------------------------------------

$(2)-cts: $$($(1)_DIR)/6_cts.odb
$(2)-route: $$($(1)_DIR)/7_route.odb
$(2)-final: $$($(1)_DIR)/8_final.def
$(2)-gds: $$($(1)_DIR)/8_final.gds

$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/5_place.odb $$(LATE_VIEWS) flow/cts.tcl FORCE
	$$(call update_stamp,$$(CTS_SETTINGS))

$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/6_cts.odb $$(LATE_VIEWS) flow/route.tcl FORCE
	$$(call update_stamp,$$(ROUTE_SETTINGS) $$(SPARES_ROUTE_ADJUSTMENTS))

$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/7_route.odb $$(LATE_VIEWS) flow/eco.tcl FORCE
	$$(call update_stamp,$$(ECO_SETTINGS))

$$($(1)_DIR)/stamps/closure: $$($(1)_DIR)/7_eco.odb $$(LATE_VIEWS) flow/spares_closure.tcl scripts/route_midpoint.py FORCE
	$$(call update_stamp,$$(ECO_SETTINGS) $$(CLOSURE_SETTINGS))

# The second round repairs from the wires that the first one routed.
$$($(1)_DIR)/stamps/closure2: $$($(1)_DIR)/7_closure.odb $$(LATE_VIEWS) flow/spares_closure.tcl scripts/route_midpoint.py FORCE
	$$(call update_stamp,$$(ECO_SETTINGS) $$(CLOSURE_SETTINGS))

$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/7_closure2.odb $$(LATE_VIEWS) flow/final.tcl FORCE
	$$(call update_stamp,$$(TOP))

$$($(1)_DIR)/stamps/gds: $$($(1)_DIR)/8_final.def $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) $$(CELL_GDS) \
                          scripts/gds_merge.py FORCE
	$$(call update_stamp,$$(GDS_SETTINGS))

$$($(1)_DIR)/6_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(call run_layout,flow/cts.tcl,$$($(1)_DIR)/5_place.odb,$$($(1)_DIR)/logs/6_cts.log,$$($(1)_ENV))

$$($(1)_DIR)/7_route.odb: $$($(1)_DIR)/stamps/route
	$$(call run_layout,flow/route.tcl,$$($(1)_DIR)/6_cts.odb,$$($(1)_DIR)/logs/7_route.log,$$($(1)_ENV))

$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/stamps/eco
	$$(call run_layout,flow/eco.tcl,$$($(1)_DIR)/7_route.odb,$$($(1)_DIR)/logs/7_eco.log,$$($(1)_ENV))

$$($(1)_DIR)/7_closure.odb: $$($(1)_DIR)/stamps/closure
	$$(call run_layout,flow/spares_closure.tcl,$$($(1)_DIR)/7_eco.odb,$$($(1)_DIR)/logs/7_closure.log,$$($(1)_ENV) $$(CLOSURE_SETTINGS) \
		CLOSURE_STAGE=7_closure)

$$($(1)_DIR)/7_closure2.odb: $$($(1)_DIR)/stamps/closure2
	$$(call run_layout,flow/spares_closure.tcl,$$($(1)_DIR)/7_closure.odb,$$($(1)_DIR)/logs/7_closure2.log,$$($(1)_ENV) $$(CLOSURE_SETTINGS) \
		CLOSURE_STAGE=7_closure2)

$$($(1)_DIR)/8_final.def: $$($(1)_DIR)/stamps/final
	$$(call run_layout,flow/final.tcl,$$($(1)_DIR)/7_closure2.odb,$$($(1)_DIR)/logs/8_final.log,$$($(1)_ENV))

$$($(1)_DIR)/8_final.gds: $$($(1)_DIR)/stamps/gds
	$$(PYTHON_EXE) scripts/gds_merge.py --def $$($(1)_DIR)/8_final.def --top $$(TOP) $$(recipe_break)$\
		--lef $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) --gds $$(CELL_GDS) $$(recipe_break)$\
		--layer-map $$(GDS_LAYER_MAP) --allow-empty '$$(GDS_ALLOW_EMPTY)' $$(recipe_break)$\
		--output $$@ > $$($(1)_DIR)/logs/8_final_gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/8_final_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------------

.PHONY: $(2)-ci-flow $(2)-equiv $(2)-early $(2)-check-scan

# The flow through the spare stage, as ci-flow checks release 1.0's
$(2)-ci-flow: $$($(1)_DIR)/4_global.def
	$$(call check_sdc_matches,$$($(1)_DIR)/logs/1_synth.log $$($(1)_DIR)/logs/2_floorplan.log \
		$$($(1)_DIR)/logs/3_pdn.log $$($(1)_DIR)/logs/4_global.log)
	$$(call check_unconstrained,$$($(1)_DIR)/reports/4_global_check_setup.rpt)
	$$(call check_supplies,$$($(1)_DIR)/logs/3_pdn.log,$$(POWER_NET) $$(GROUND_NET) $$(SENSOR_POWER_NET))
	$$(call check_supply_pins,$$($(1)_DIR)/logs/4_global.log)
	python3 scripts/check_floorplan.py --stage global $$($(1)_DIR)/4_global.def
	@echo "$(2)-ci-flow: passed"

$(2)-equiv: $$($(1)_DIR)/4_global.def
	RTL_SOURCES="$$($(1)_RTL)" BUILD_DIR=$$($(1)_DIR) $$(call run_equiv,$$($(1)_DIR)/4_global.v,$$($(1)_DIR)/equiv)

$(2)-early: $$($(1)_DIR)/4_global.def
	signoff run $$($(1)_CONFIG) --early $$($(1)_DIR)/4_global.def --out build/signoff/cqw-$(2)-early

$(2)-check-scan: $$($(1)_DIR)/8_final.def
	python3 scripts/check_floorplan.py --stage scan $$($(1)_DIR)/8_final.def

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

$(1)_VIEWS      = $$($(1)_DIR)/views
$(1)_VIEWS_WORK = $$($(1)_DIR)/views_work
$(1)_VIEW_FILES = $$($(1)_VIEWS)/$$(TOP).gds $$($(1)_VIEWS)/$$(TOP).lef $$($(1)_VIEWS)/$$(TOP).v \
                    $$(foreach mode,$$(VIEW_MODES),$$($(1)_VIEWS)/$$(TOP)_$$(mode).sdc) \
                    $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_VIEWS)/$$(TOP)_$$(corner).lib $$($(1)_VIEWS)/$$(TOP)_$$(corner).spef)

.PHONY: $(2)-views $(2)-views-compare $(2)-views-same

$(2)-views: $$($(1)_VIEWS)/README.txt

$$($(1)_VIEWS)/$$(TOP).gds: $$($(1)_DIR)/8_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_VIEWS)/$$(TOP).v: $$($(1)_DIR)/8_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_VIEWS_WORK)/$$(TOP)_%.arrivals: $$($(1)_DIR)/8_final.def $$(FUNC_SDC) $$(SHIFT_SDC) flow/views.tcl
	@mkdir -p $$(@D)
	$$(call run_layout,flow/views.tcl,$$($(1)_DIR)/8_final.odb,$$($(1)_DIR)/logs/views_$$*_arrivals.log,BUILD_DIR=$$($(1)_DIR) VIEW_STEP=arrivals VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) VIEW_CORNER=$$(word 2,$$(subst _, ,$$*)))

.SECONDARY: $$(foreach mode,$$(VIEW_MODES),$$($(1)_VIEWS_WORK)/$$(TOP)_$$(mode)_slow.arrivals $$($(1)_VIEWS_WORK)/$$(TOP)_$$(mode)_fast.arrivals)

$$($(1)_VIEWS)/$$(TOP)_%.sdc: $$($(1)_VIEWS_WORK)/$$(TOP)_%_slow.arrivals $$($(1)_VIEWS_WORK)/$$(TOP)_%_fast.arrivals
	@mkdir -p $$(@D)
	$$(call run_layout,flow/views.tcl,none,$$($(1)_DIR)/logs/views_$$*_sdc.log,BUILD_DIR=$$($(1)_DIR) VIEW_STEP=constraints VIEW_MODE=$$*)

$$($(1)_VIEWS)/$$(TOP).lef: $$($(1)_DIR)/8_final.def flow/views.tcl scripts/abstract_lef.py
	@mkdir -p $$(@D)
	$$(call run_layout,flow/views.tcl,$$($(1)_DIR)/8_final.odb,$$($(1)_DIR)/logs/views_abstract.log,BUILD_DIR=$$($(1)_DIR) VIEW_STEP=abstract)
	python3 scripts/abstract_lef.py --raw $$($(1)_VIEWS_WORK)/$$(TOP)_raw.lef --shapes $$($(1)_VIEWS_WORK)/$$(TOP)_shapes.txt $$(recipe_break)$\
		--blocked-layers $$(VIEW_BLOCKED_LAYERS) --supply-layers $$(POWER_LAYERS) --output $$@

$$($(1)_VIEWS)/$$(TOP)_%.lib $$($(1)_VIEWS)/$$(TOP)_%.spef: $$($(1)_DIR)/8_final.def $$($(1)_VIEWS)/$$(TOP)_func.sdc flow/views.tcl \
                                                      scripts/derate_liberty.py
	@mkdir -p $$(@D)
	$$(call run_layout,flow/views.tcl,$$($(1)_DIR)/8_final.odb,$$($(1)_DIR)/logs/views_$$*.log,BUILD_DIR=$$($(1)_DIR) VIEW_STEP=timing VIEW_CORNER=$$*)
	python3 scripts/derate_liberty.py --raw $$($(1)_VIEWS_WORK)/$$(TOP)_$$*_raw.lib --sdc $$($(1)_VIEWS_WORK)/$$(TOP)_model.sdc $$(recipe_break)$\
		--output $$($(1)_VIEWS)/$$(TOP)_$$*.lib

$$($(1)_VIEWS)/README.txt: $$($(1)_VIEW_FILES) scripts/views_readme.py
	$$(PYTHON_EXE) scripts/views_readme.py --views $$($(1)_VIEWS) --top $$(TOP) --corners $$(VIEW_CORNERS) $$(recipe_break)$\
		--modes $$(VIEW_MODES) --empty '$$(GDS_ALLOW_EMPTY)' --output $$@
	cat $$@

$(2)-views-compare: $$($(1)_VIEWS)/$$(TOP)_slow.lib $$($(1)_VIEWS)/$$(TOP)_slow.spef flow/views.tcl scripts/compare_liberty.py
	@mkdir -p $$($(1)_DIR)/reports
	$$(call run_layout,flow/views.tcl,$$($(1)_DIR)/8_final.odb,$$($(1)_DIR)/logs/views_compare.log,BUILD_DIR=$$($(1)_DIR) VIEW_STEP=compare COMPARE_PORTS=$$(COMPARE_PORTS))
	python3 scripts/compare_liberty.py --liberty $$($(1)_VIEWS)/$$(TOP)_slow.lib $$(recipe_break)$\
		--flat $$($(1)_VIEWS_WORK)/$$(TOP)_flat_slow.tsv --load 4 --per-group 10 $$(recipe_break)$\
		--report $$($(1)_DIR)/reports/views_compare.txt

# Release $(3) keeps release 1.0's abstract and pin order.
$(2)-views-same: $$($(1)_VIEWS)/$$(TOP).lef $$(VIEWS_DIR)/$$(TOP).lef $$($(1)_DIR)/8_final.def scripts/compare_lef.py
	python3 scripts/compare_lef.py $$(VIEWS_DIR)/$$(TOP).lef $$($(1)_VIEWS)/$$(TOP).lef
	$$(PIN_ORDER) --check --def $$($(1)_DIR)/8_final.def --output doc/pin_order.rst
	@echo "$(2)-views-same: the pin order of release $(3) equals the integration notes' tables"
endef

$(eval $(call spare_layout,SPARES,spares,2.0))

# ----------------------------------------------------------------------------
# Pins of release 1.0
# ----------------------------------------------------------------------------

# The table is written once from release 1.0's final DEF and committed.
.PHONY: spares-pins spares-pins-check

spares-pins: $(BUILD_DIR)/8_final.def scripts/released_pins.py
	python3 scripts/released_pins.py $(BUILD_DIR)/8_final.def > $(SPARES_PIN_TABLE)

spares-pins-check: $(BUILD_DIR)/8_final.def scripts/released_pins.py
	@mkdir -p $(SPARES_DIR)
	python3 scripts/released_pins.py $(BUILD_DIR)/8_final.def > $(SPARES_DIR)/released_pins.tsv
	diff $(SPARES_PIN_TABLE) $(SPARES_DIR)/released_pins.tsv
	@echo "spares-pins-check: the pin table equals release 1.0's final DEF"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

check_spares = python3 scripts/check_spares.py --lef $(CELL_LEFS) $(MACRO_LEFS) --mix $(SPARE_MIX) \
	--reach $(SPARE_REACH) --chains $(SCAN_CHAINS) --scan-cell $(SCAN_CELL) --lockup-cell $(LOCKUP_CELL) \
	--scan-out-gate $(firstword $(SCAN_OUT_GATE)) --keep-out $(SENSOR_INSTANCE) $(SENSOR_HALO)

.PHONY: spare-mix own-spares spares-check-bad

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

.PHONY: signoff-spares spares-own-checks spares-layout-check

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

# Release 2.0's final layout is the reference of release 3.0's frozen
# interface, and must rebuild exactly as runs r24 and r25 built it.
R24_SPARES_SHA256 = 2b31ce9dbe345471c585b19e882bd62e4a1fe067fe898d1cae51b1d63c9edffc

spares-layout-check: $(SPARES_DIR)/8_final.def
	echo "$(R24_SPARES_SHA256)  $(SPARES_DIR)/8_final.def" | sha256sum --check
	@echo "spares-layout-check: release 2.0 rebuilt as in runs r24 and r25"
