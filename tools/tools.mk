# ============================================================================
# tools.mk
# Tool commands and log checks of the flow's stages
# ============================================================================

SYNTH_TOOL    = gatesyn
LAYOUT_TOOL   = laypnr
SIM_TOOL      = poppy
EQUIV_TOOL    = eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synth,NETLIST,LOG)
run_synth = SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIRS="$(SDC_INCLUDE_DIRS)" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(SLOW_MACRO_LIBS)" \
	SYNTH_NETLIST=$(1) \
	SYNTH_REPORTS=$(BUILD_DIR)/reports \
	SYNTH_STAGES=$(BUILD_DIR)/synth_stages \
	$(SYNTH_TOOL) --run-record $(BUILD_DIR)/logs/1_synth.json tools/synth.tcl > $(2) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call run_layout,SCRIPT,INPUT,LOG[,EXTRA ENVIRONMENT])
run_layout = STAGE_INPUT=$(2) $(4) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(3) $(1) > /dev/null 2>&1 \
	|| { tail -20 $(3); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call run_equiv,NETLIST,FOLDER)
run_equiv = tools/equiv.sh $(1) $(2)

# ----------------------------------------------------------------------------
# Log checks of the continuous-integration flow
# ----------------------------------------------------------------------------

# Constraints that match nothing: synthesis warns with SDC-002, the router's
# timer with STA warnings that an object is not found, that a list is empty
# or that an exception does nothing.
check_sdc_matches = ! grep -H -E 'SDC-002|STA-[0-9]+\] .*(not found|is empty|does nothing)' $(1)

# Unconstrained endpoints, from check_setup in the router's timer
check_unconstrained = ! grep -H -i 'unconstrained endpoint' $(1)

# Every supply net's shapes and pins joined, from check_power_grid
check_supplies = for net in $(2); do \
	grep -q "All shapes on net $$net are connected" $(1) \
	|| { echo "$(1): supply net $$net not checked as connected"; exit 1; }; done

# Unjoined supply pins of placed cells, counted by place.tcl
check_supply_pins = grep -H 'supply pins without a net: 0$$' $(1)
