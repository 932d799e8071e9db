# ============================================================================
# command.mk
# Release 2.1: the control request path fixed in release 2.0's metal layers
# ============================================================================

COMMAND_DIR         = build/cqw-command
COMMAND_SRC         = $(COMMAND_DIR)/src
COMMAND_CONFIG      = signoff/cqw-command.toml

# Release 2.0's function (release 1.1's patches), then the fix of release
# 2.1, applied in this order
COMMAND_PATCH_DIRS  = eco/hysteresis eco/command
COMMAND_PATCHES     = $(foreach dir,$(COMMAND_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))

# Release 2.0's function with release 2.1's bench alone: the copy on which
# the new runs must fail
COMMAND_BASE_DIR     = build/cqw-command-base
COMMAND_BASE_SRC     = $(COMMAND_BASE_DIR)/src
COMMAND_BASE_PATCHES = $(SPARES_PATCHES) eco/command/tb.patch

.PHONY: command-src command-base-src

# ----------------------------------------------------------------------------
# Patched copies of the sources
# ----------------------------------------------------------------------------

command-src: $(COMMAND_DIR)/stamps/src

$(COMMAND_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(COMMAND_PATCHES) FORCE
	$(call patched_copy,$(COMMAND_DIR),$(COMMAND_PATCHES))

# The base copy's description is release 2.1's with the base copy's paths.
command-base-src: $(COMMAND_BASE_DIR)/stamps/src $(COMMAND_BASE_DIR)/design.json

$(COMMAND_BASE_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(COMMAND_BASE_PATCHES) FORCE
	$(call patched_copy,$(COMMAND_BASE_DIR),$(COMMAND_BASE_PATCHES))

$(COMMAND_BASE_DIR)/design.json: designs/cqw-command.json
	@mkdir -p $(@D)
	sed 's#$(COMMAND_DIR)/#$(COMMAND_BASE_DIR)/#g' $< > $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

COMMAND_RTL       := $(addprefix $(COMMAND_SRC)/,$(RTL_SOURCES))

.PHONY: command-synth command-patch command-map

command-synth: $(COMMAND_DIR)/1_synth.v

$(COMMAND_RTL): $(COMMAND_DIR)/stamps/src
	@test -f $@

$(COMMAND_DIR)/stamps/synth: $(COMMAND_RTL) $(FUNC_SDC) $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) tools/synth.tcl FORCE
	$(call update_stamp,$(TOP) $(RTL_SOURCES))

$(COMMAND_DIR)/1_synth.v: private BUILD_DIR = $(COMMAND_DIR)
$(COMMAND_DIR)/1_synth.v: private RTL_SOURCES = $(COMMAND_RTL)
$(COMMAND_DIR)/1_synth.v: $(COMMAND_DIR)/stamps/synth
	@mkdir -p $(COMMAND_DIR)/logs $(COMMAND_DIR)/reports
	$(call run_synth,$@,$(COMMAND_DIR)/logs/1_synth.log)

# ----------------------------------------------------------------------------
# Patch and its mapping onto the spares
# ----------------------------------------------------------------------------

# The patch is derived against release 2.0's final netlist, and each cell
# takes the free spare of its own type nearest to the cells it joins, in
# the register, release and order units, whose clock the new register
# needs.
COMMAND_START   = $(SPARES_DIR)/8_final
COMMAND_ANCHOR  = u_regs.crsp_valid$$_DFFE_PP_
COMMAND_REGION  = u_regs.*,u_release.*,u_order.* clk
COMMAND_PREFIX  = eco_command
COMMAND_SPARES  = spare_g*

# Erratum B4's fix holds the issue enable while a queue command is pending.
# It is joined where the enable enters its last gate (_130407_, the OA21
# whose B input is the complement of read1_valid), gated with the
# complement of command_pending (_018139_, the QN of its flip-flop), so no
# register's driver is rebuilt (run r27).
COMMAND_JOIN    = _130407_/B=AND2x2_ASAP7_75t_L:_018139_

$(COMMAND_DIR)/stamps/patch: $(COMMAND_DIR)/1_synth.v $(COMMAND_START).v $(COMMAND_START).def scripts/eco_patch.py FORCE
	$(call update_stamp,$(COMMAND_ANCHOR) $(COMMAND_SPARES) $(COMMAND_JOIN) $(ECO_INVERTER) $(COMMAND_PREFIX) $(ECO_HOLD) \
		$(SCAN_CELL))

$(COMMAND_DIR)/eco/patch.tcl: $(COMMAND_DIR)/stamps/patch
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --released $(COMMAND_START).v --new $(COMMAND_DIR)/1_synth.v --def $(COMMAND_START).def \
		--liberty $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) --hold $(ECO_HOLD) --scan-flop $(SCAN_CELL) \
		--inverter $(ECO_INVERTER) --prefix $(COMMAND_PREFIX) --anchor '$(COMMAND_ANCHOR)' --spares '$(COMMAND_SPARES)' \
		--join '$(COMMAND_JOIN)' --tcl $@ --summary $(COMMAND_DIR)/eco/patch.json --proof-dir $(COMMAND_DIR)/eco/proof

command-patch: $(COMMAND_DIR)/eco/patch.tcl

command-map: $(COMMAND_DIR)/eco/patch.tcl $(COMMAND_START).def
	@mkdir -p $(COMMAND_DIR)/reports
	python3 scripts/spare_map.py --lef $(CELL_LEFS) $(MACRO_LEFS) --patch $(COMMAND_DIR)/eco/patch.json \
		--patch-tcl $(COMMAND_DIR)/eco/patch.tcl --released $(COMMAND_START).v --reach $(SPARE_REACH) \
		--control $(COMMAND_REGION) --scan-cell $(SCAN_CELL) $(COMMAND_START).def \
		| tee $(COMMAND_DIR)/reports/spare_map.txt

# ----------------------------------------------------------------------------
# Metal-only layout
# ----------------------------------------------------------------------------

.PHONY: command-eco command-gds command-equiv command-check-scan command-picture

command-eco: $(COMMAND_DIR)/9_eco.def
command-gds: $(COMMAND_DIR)/9_eco.gds

$(COMMAND_DIR)/stamps/map: $(COMMAND_DIR)/eco/patch.tcl $(COMMAND_START).def scripts/spare_map.py scripts/spare_patch.py FORCE
	$(call update_stamp,$(COMMAND_REGION) $(SPARE_REACH) $(SCAN_CELL))

# The dry mapping chooses the spares, and the patch is rewritten onto them.
$(COMMAND_DIR)/eco/spare_patch.tcl: $(COMMAND_DIR)/stamps/map
	@mkdir -p $(COMMAND_DIR)/reports
	python3 scripts/spare_map.py --lef $(CELL_LEFS) $(MACRO_LEFS) --patch $(COMMAND_DIR)/eco/patch.json \
		--patch-tcl $(COMMAND_DIR)/eco/patch.tcl --released $(COMMAND_START).v --reach $(SPARE_REACH) \
		--control $(COMMAND_REGION) --scan-cell $(SCAN_CELL) --output $(COMMAND_DIR)/eco/mapping.json \
		$(COMMAND_START).def > $(COMMAND_DIR)/reports/spare_map.txt || { cat $(COMMAND_DIR)/reports/spare_map.txt; exit 1; }
	python3 scripts/spare_patch.py --lef $(CELL_LEFS) $(MACRO_LEFS) --patch-tcl $(COMMAND_DIR)/eco/patch.tcl \
		--mapping $(COMMAND_DIR)/eco/mapping.json --def $(COMMAND_START).def --scan-cell $(SCAN_CELL) \
		--tcl $@ --summary $(COMMAND_DIR)/eco/spare_patch.json

COMMAND_STEPS = flow/command_eco.tcl flow/hysteresis_route.tcl flow/hysteresis_load.tcl flow/command_finish.tcl \
                scripts/eco_hold_nets.py

$(COMMAND_DIR)/stamps/eco: $(COMMAND_START).odb $(COMMAND_DIR)/eco/spare_patch.tcl $(LATE_VIEWS) $(COMMAND_STEPS) FORCE
	$(call update_stamp,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SPARES_ROUTE_ADJUSTMENTS) $(ROUTE_ITERATIONS) \
		$(EXTRACTION_RULES))

# Patch on the spares; the route of the touched nets alone, with every
# other net held as special wiring; those routes put back into the patched
# DEF; its database; the final database and its timing.
$(COMMAND_DIR)/9_eco.odb: $(COMMAND_DIR)/stamps/eco
	$(call run_layout,flow/command_eco.tcl,$(COMMAND_START).odb,$(COMMAND_DIR)/logs/9_eco_patch.log,BUILD_DIR=$(COMMAND_DIR))
	python3 scripts/eco_hold_nets.py hold --placed $(COMMAND_DIR)/9_eco_placed.def --touched $(COMMAND_DIR)/eco/touched.txt \
		--tech-lef $(TECH_LEF) --new-cells $(COMMAND_DIR)/eco/new_cells.txt --routed-list $(COMMAND_DIR)/eco/routed.txt \
		--output $(COMMAND_DIR)/9_eco_held.def
	$(call run_layout,flow/hysteresis_route.tcl,$(COMMAND_DIR)/9_eco_held.def,$(COMMAND_DIR)/logs/9_eco_route.log,BUILD_DIR=$(COMMAND_DIR) ROUTE_ADJUSTMENTS='$(SPARES_ROUTE_ADJUSTMENTS)')
	python3 scripts/eco_hold_nets.py splice --placed $(COMMAND_DIR)/9_eco_placed.def --routed $(COMMAND_DIR)/9_eco_held_routed.def \
		--touched $(COMMAND_DIR)/eco/routed.txt --output $(COMMAND_DIR)/9_eco_routed.def
	$(call run_layout,flow/hysteresis_load.tcl,$(COMMAND_DIR)/9_eco_routed.def,$(COMMAND_DIR)/logs/9_eco_load.log,BUILD_DIR=$(COMMAND_DIR))
	$(call run_layout,flow/command_finish.tcl,$(COMMAND_DIR)/9_eco_routed.odb,$(COMMAND_DIR)/logs/9_eco.log,BUILD_DIR=$(COMMAND_DIR))

$(COMMAND_DIR)/9_eco.def $(COMMAND_DIR)/9_eco.v: $(COMMAND_DIR)/9_eco.odb
	@test -f $@

$(COMMAND_DIR)/stamps/gds: $(COMMAND_DIR)/9_eco.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) scripts/gds_merge.py FORCE
	$(call update_stamp,$(GDS_SETTINGS))

$(COMMAND_DIR)/9_eco.gds: $(COMMAND_DIR)/stamps/gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(COMMAND_DIR)/9_eco.def --top $(TOP) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--layer-map $(GDS_LAYER_MAP) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--output $@ > $(COMMAND_DIR)/logs/9_eco_gds.log 2>&1 || { tail -20 $(COMMAND_DIR)/logs/9_eco_gds.log; exit 1; }

# The ECO netlist against the patched RTL, and the chains of its DEF
# The ECO netlist is release 2.0's with a few cells rewired, so release
# 2.0's synthesis stages guide the search.
command-equiv: $(COMMAND_DIR)/9_eco.v
	RTL_SOURCES="$(COMMAND_RTL)" BUILD_DIR=$(SPARES_DIR) $(call run_equiv,$(COMMAND_DIR)/9_eco.v,$(COMMAND_DIR)/equiv)

command-check-scan: $(COMMAND_DIR)/9_eco.def
	python3 scripts/check_floorplan.py --stage scan $(COMMAND_DIR)/9_eco.def

# ----------------------------------------------------------------------------
# Trial of erratum B4's fix
# ----------------------------------------------------------------------------

# Release 2.0's function with the fix of a queue command's wait alone,
# derived and mapped dry in two forms near the release and order units
# that it changes: the derivation that copies the driver of every register
# whose next state changes, and the join of COMMAND_JOIN, whose derivation
# checks that it leaves no register to rebuild.
TRIAL_DIR     = build/cqw-command-trial
TRIAL_PATCHES = $(SPARES_PATCHES) eco/command/rtl_issue.patch
TRIAL_JOIN    = $(COMMAND_JOIN)
TRIAL_RTL    := $(addprefix $(TRIAL_DIR)/src/,$(RTL_SOURCES))
TRIAL_REGION  = u_release.*,u_order.* clk
TRIAL_ANCHOR  = u_release.command_pending$$_DFFE_PP_

.PHONY: command-trial command-trial-map

$(TRIAL_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(TRIAL_PATCHES) FORCE
	$(call patched_copy,$(TRIAL_DIR),$(TRIAL_PATCHES))

$(TRIAL_RTL): $(TRIAL_DIR)/stamps/src
	@test -f $@

$(TRIAL_DIR)/stamps/synth: $(TRIAL_RTL) $(FUNC_SDC) $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) tools/synth.tcl FORCE
	$(call update_stamp,$(TOP) $(RTL_SOURCES))

$(TRIAL_DIR)/1_synth.v: private BUILD_DIR = $(TRIAL_DIR)
$(TRIAL_DIR)/1_synth.v: private RTL_SOURCES = $(TRIAL_RTL)
$(TRIAL_DIR)/1_synth.v: $(TRIAL_DIR)/stamps/synth
	@mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	$(call run_synth,$@,$(TRIAL_DIR)/logs/1_synth.log)

$(TRIAL_DIR)/eco/patch.tcl: $(TRIAL_DIR)/1_synth.v $(COMMAND_START).v $(COMMAND_START).def scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --released $(COMMAND_START).v --new $(TRIAL_DIR)/1_synth.v --def $(COMMAND_START).def \
		--liberty $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) --hold $(ECO_HOLD) --scan-flop $(SCAN_CELL) \
		--inverter $(ECO_INVERTER) --prefix $(COMMAND_PREFIX) --anchor '$(TRIAL_ANCHOR)' --spares '$(COMMAND_SPARES)' \
		--tcl $@ --summary $(TRIAL_DIR)/eco/patch.json --proof-dir $(TRIAL_DIR)/eco/proof

$(TRIAL_DIR)/eco/join.tcl: $(TRIAL_DIR)/1_synth.v $(COMMAND_START).v $(COMMAND_START).def scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --released $(COMMAND_START).v --new $(TRIAL_DIR)/1_synth.v --def $(COMMAND_START).def \
		--liberty $(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS) --hold $(ECO_HOLD) --scan-flop $(SCAN_CELL) \
		--inverter $(ECO_INVERTER) --prefix $(COMMAND_PREFIX) --anchor '$(TRIAL_ANCHOR)' --spares '$(COMMAND_SPARES)' \
		--join '$(TRIAL_JOIN)' --tcl $@ --summary $(TRIAL_DIR)/eco/join.json --proof-dir $(TRIAL_DIR)/eco/join_proof

command-trial: $(TRIAL_DIR)/eco/patch.tcl $(TRIAL_DIR)/eco/join.tcl

# Both forms on the spares; a failure to map is a result, kept in the report.
command-trial-map: $(TRIAL_DIR)/eco/patch.tcl $(TRIAL_DIR)/eco/join.tcl $(COMMAND_START).def
	@mkdir -p $(TRIAL_DIR)/reports
	for form in patch join; do \
		python3 scripts/spare_map.py --lef $(CELL_LEFS) $(MACRO_LEFS) --patch $(TRIAL_DIR)/eco/$$form.json \
			--patch-tcl $(TRIAL_DIR)/eco/$$form.tcl --released $(COMMAND_START).v --reach $(SPARE_REACH) \
			--control $(TRIAL_REGION) --scan-cell $(SCAN_CELL) $(COMMAND_START).def \
			> $(TRIAL_DIR)/reports/spare_map_$$form.txt; \
		echo "$$form: $$(head -1 $(TRIAL_DIR)/reports/spare_map_$$form.txt)"; \
	done

# ----------------------------------------------------------------------------
# Own checks of release 2.1
# ----------------------------------------------------------------------------

COMMAND_SIGNOFF_OUT = build/signoff/cqw-command
COMMAND_OWN_DIR     = build/own-command

.PHONY: own-spares-command own-floorplan-command own-chains-command command-own-checks command-spares-check-bad

# The spares with those that the fix took and the gate it swept
own-spares-command: $(COMMAND_DIR)/9_eco.def
	$(check_spares) --used $(COMMAND_DIR)/eco/spare_patch.json $(COMMAND_DIR)/9_eco.def

# Sensor, layers, macros, pins and chains of the routed layout; utilization
# is the placement's figure
own-floorplan-command: $(COMMAND_DIR)/9_eco.def
	python3 scripts/check_floorplan.py --stage final $(COMMAND_DIR)/9_eco.def | tee $(COMMAND_OWN_DIR)/floorplan.txt
	@failed=$$(grep -c '^FAIL' $(COMMAND_OWN_DIR)/floorplan.txt); \
	if [ $$failed -eq 0 ]; then echo "PASS floorplan: sensor, layers, macros, pins and chains of $(COMMAND_DIR)/9_eco.def"; \
	else echo "FAIL floorplan: $$failed checks failed on $(COMMAND_DIR)/9_eco.def"; exit 1; fi

# Every chain holds the same flip-flops in the same order as release 2.0's.
own-chains-command: $(COMMAND_DIR)/9_eco.def $(COMMAND_START).def scripts/compare_chains.py
	python3 scripts/compare_chains.py $(COMMAND_START).def $(COMMAND_DIR)/9_eco.def --chains $(SCAN_CHAINS) \
		--scan-cell $(SCAN_CELL) --lockup-cell $(LOCKUP_CELL) --scan-out-gate $(firstword $(SCAN_OUT_GATE)) \
		--lef $(CELL_LEFS) $(MACRO_LEFS)

COMMAND_OWN_CHECKS = $(OWN_CHECKS) own-spares-command own-floorplan-command own-chains-command

command-own-checks:
	@mkdir -p $(COMMAND_OWN_DIR)
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(COMMAND_DIR)/9_eco.def STITCHED_NETLIST=$(COMMAND_DIR)/9_eco.v \
		UTILIZATION_DEF=$(SPARES_DIR)/5_place.def SIGNOFF_OUT=$(COMMAND_SIGNOFF_OUT) OWN_DIR=$(COMMAND_OWN_DIR) \
		OWN_CHECKS="$(COMMAND_OWN_CHECKS)"

# The spare check must fail on a used spare left on its tie cell, and the
# chain comparison on release 1.0's chains, which hold no spares.
command-spares-check-bad: $(COMMAND_DIR)/9_eco.def $(BUILD_DIR)/8_final.def
	@mkdir -p $(COMMAND_DIR)/bad
	python3 -c 'import json, sys; used = json.load(open(sys.argv[1])); used["spares_used"]["spare_g010_AO32x1_0"] = "none"; json.dump(used, open(sys.argv[2], "w"))' \
		$(COMMAND_DIR)/eco/spare_patch.json $(COMMAND_DIR)/bad/spares_unused.json
	! $(check_spares) --used $(COMMAND_DIR)/bad/spares_unused.json $(COMMAND_DIR)/9_eco.def | tee $(COMMAND_DIR)/bad/spares.txt
	grep -q '^FAIL spares: used spare spare_g010_AO32x1_0 still has A1 on a tie cell' $(COMMAND_DIR)/bad/spares.txt
	! python3 scripts/compare_chains.py $(BUILD_DIR)/8_final.def $(COMMAND_DIR)/9_eco.def --chains $(SCAN_CHAINS) \
		--scan-cell $(SCAN_CELL) --lockup-cell $(LOCKUP_CELL) --scan-out-gate $(firstword $(SCAN_OUT_GATE)) \
		--lef $(CELL_LEFS) $(MACRO_LEFS) | tee $(COMMAND_DIR)/bad/chains.txt
	grep -q '^FAIL chains: chain 0 differs at position 0' $(COMMAND_DIR)/bad/chains.txt
	@echo "command-spares-check-bad: the unused spare listed as used and release 1.0's chains failed as they must"

# ----------------------------------------------------------------------------
# Hand-off views of release 2.1
# ----------------------------------------------------------------------------

COMMAND_VIEWS      = $(COMMAND_DIR)/views
COMMAND_VIEWS_WORK = $(COMMAND_DIR)/views_work
COMMAND_VIEW_FILES = $(COMMAND_VIEWS)/$(TOP).gds $(COMMAND_VIEWS)/$(TOP).lef $(COMMAND_VIEWS)/$(TOP).v \
                    $(foreach mode,$(VIEW_MODES),$(COMMAND_VIEWS)/$(TOP)_$(mode).sdc) \
                    $(foreach corner,$(VIEW_CORNERS),$(COMMAND_VIEWS)/$(TOP)_$(corner).lib $(COMMAND_VIEWS)/$(TOP)_$(corner).spef)

.PHONY: command-views command-views-compare command-views-same

command-views: $(COMMAND_VIEWS)/README.txt

$(COMMAND_VIEWS)/$(TOP).gds: $(COMMAND_DIR)/9_eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(COMMAND_VIEWS)/$(TOP).v: $(COMMAND_DIR)/9_eco.v
	@mkdir -p $(@D)
	cp $< $@

$(COMMAND_VIEWS_WORK)/$(TOP)_%.arrivals: $(COMMAND_DIR)/9_eco.def $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(COMMAND_DIR)/9_eco.odb,$(COMMAND_DIR)/logs/views_$*_arrivals.log,BUILD_DIR=$(COMMAND_DIR) VIEW_STEP=arrivals VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(COMMAND_VIEWS_WORK)/$(TOP)_$(mode)_slow.arrivals $(COMMAND_VIEWS_WORK)/$(TOP)_$(mode)_fast.arrivals)

$(COMMAND_VIEWS)/$(TOP)_%.sdc: $(COMMAND_VIEWS_WORK)/$(TOP)_%_slow.arrivals $(COMMAND_VIEWS_WORK)/$(TOP)_%_fast.arrivals
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,none,$(COMMAND_DIR)/logs/views_$*_sdc.log,BUILD_DIR=$(COMMAND_DIR) VIEW_STEP=constraints VIEW_MODE=$*)

$(COMMAND_VIEWS)/$(TOP).lef: $(COMMAND_DIR)/9_eco.def flow/views.tcl scripts/abstract_lef.py
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(COMMAND_DIR)/9_eco.odb,$(COMMAND_DIR)/logs/views_abstract.log,BUILD_DIR=$(COMMAND_DIR) VIEW_STEP=abstract)
	python3 scripts/abstract_lef.py --raw $(COMMAND_VIEWS_WORK)/$(TOP)_raw.lef --shapes $(COMMAND_VIEWS_WORK)/$(TOP)_shapes.txt \
		--blocked-layers $(VIEW_BLOCKED_LAYERS) --supply-layers $(POWER_LAYERS) --output $@

$(COMMAND_VIEWS)/$(TOP)_%.lib $(COMMAND_VIEWS)/$(TOP)_%.spef: $(COMMAND_DIR)/9_eco.def $(COMMAND_VIEWS)/$(TOP)_func.sdc flow/views.tcl \
                                                      scripts/derate_liberty.py
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(COMMAND_DIR)/9_eco.odb,$(COMMAND_DIR)/logs/views_$*.log,BUILD_DIR=$(COMMAND_DIR) VIEW_STEP=timing VIEW_CORNER=$*)
	python3 scripts/derate_liberty.py --raw $(COMMAND_VIEWS_WORK)/$(TOP)_$*_raw.lib --sdc $(COMMAND_VIEWS_WORK)/$(TOP)_model.sdc \
		--output $(COMMAND_VIEWS)/$(TOP)_$*.lib

$(COMMAND_VIEWS)/README.txt: $(COMMAND_VIEW_FILES) scripts/views_readme.py
	$(PYTHON_EXE) scripts/views_readme.py --views $(COMMAND_VIEWS) --top $(TOP) --corners $(VIEW_CORNERS) \
		--modes $(VIEW_MODES) --empty '$(GDS_ALLOW_EMPTY)' --output $@
	cat $@

command-views-compare: $(COMMAND_VIEWS)/$(TOP)_slow.lib $(COMMAND_VIEWS)/$(TOP)_slow.spef flow/views.tcl scripts/compare_liberty.py
	@mkdir -p $(COMMAND_DIR)/reports
	$(call run_layout,flow/views.tcl,$(COMMAND_DIR)/9_eco.odb,$(COMMAND_DIR)/logs/views_compare.log,BUILD_DIR=$(COMMAND_DIR) VIEW_STEP=compare COMPARE_PORTS=$(COMPARE_PORTS))
	python3 scripts/compare_liberty.py --liberty $(COMMAND_VIEWS)/$(TOP)_slow.lib \
		--flat $(COMMAND_VIEWS_WORK)/$(TOP)_flat_slow.tsv --load 4 --per-group 10 \
		--report $(COMMAND_DIR)/reports/views_compare.txt

# Release 2.1 keeps release 1.0's abstract and pin order.
command-views-same: $(COMMAND_VIEWS)/$(TOP).lef $(VIEWS_DIR)/$(TOP).lef $(COMMAND_DIR)/9_eco.def scripts/compare_lef.py
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(TOP).lef $(COMMAND_VIEWS)/$(TOP).lef
	$(PIN_ORDER) --check --def $(COMMAND_DIR)/9_eco.def --output doc/pin_order.rst
	@echo "command-views-same: the pin order of release 2.1 equals the integration notes' tables"

# ----------------------------------------------------------------------------
# Sign-off of release 2.1
# ----------------------------------------------------------------------------

.PHONY: signoff-command spares-layout-check

# COMMAND_SIGNOFF_ARGS=--record writes release 2.1's figures to the run
# record, without touching the other releases' rows.
COMMAND_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

signoff-command: command-src $(COMMAND_DIR)/9_eco.gds $(COMMAND_DIR)/9_eco.v
	signoff run $(COMMAND_CONFIG) --out $(COMMAND_SIGNOFF_OUT) -j $(THREADS) $(COMMAND_SIGNOFF_ARGS); \
	verdict=$$?; \
	[ $(SKIP_OWN_CHECKS) -eq 1 ] || $(MAKE) --no-print-directory command-own-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# Release 2.1's ECO starts from release 2.0's final database, which must
# rebuild exactly as runs r24 and r25 built it.
R24_SPARES_SHA256 = 2b31ce9dbe345471c585b19e882bd62e4a1fe067fe898d1cae51b1d63c9edffc

spares-layout-check: $(SPARES_DIR)/8_final.def
	echo "$(R24_SPARES_SHA256)  $(SPARES_DIR)/8_final.def" | sha256sum --check
	@echo "spares-layout-check: release 2.0 rebuilt as in runs r24 and r25"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The whole die, and the region of the register, release and order units
# with the spares that the fix took, the swept gate and the joined gate in
# black
COMMAND_HIGHLIGHT = spare_g046_SDFHx1_1 spare_g046_AND3x1_0 spare_g046_AO21x1_0 spare_g046_NAND2x1_0 \
                    spare_g050_AND4x1_0 spare_g056_AND2x2_1 _120654_ _130407_
COMMAND_WINDOW    = 250 20 440 115

command-picture: $(COMMAND_DIR)/reports/9_eco.png $(COMMAND_DIR)/reports/9_eco_region.png

$(COMMAND_DIR)/reports/9_eco.png: $(COMMAND_DIR)/9_eco.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ --ring 6 --highlight $(COMMAND_HIGHLIGHT)

$(COMMAND_DIR)/reports/9_eco_region.png: $(COMMAND_DIR)/9_eco.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ --window $(COMMAND_WINDOW) --width 1200 --ring 3 \
		--highlight $(COMMAND_HIGHLIGHT)

# ----------------------------------------------------------------------------
# Mutants of the new RTL
# ----------------------------------------------------------------------------

# Every term of the lines that release 2.1's RTL patches add, changed one
# at a time, must fail a bench run that covers the fixes.
COMMAND_MUTANT_RUNS = "test=cut_access" "test=command_wait +command_bound=26" "test=latency" "test=cases"

.PHONY: command-mutants

command-mutants: command-src
	python3 scripts/command_mutants.py --source $(COMMAND_SRC) --design designs/cqw-command.json \
		--work build/command-mutants --jobs 2 $(COMMAND_MUTANT_RUNS)
