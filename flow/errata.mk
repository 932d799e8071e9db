# ============================================================================
# errata.mk
# Release 3.0, the errata fixed in a new layout
# ============================================================================

ERRATA_DIR        = build/cqw-errata
ERRATA_SRC        = $(ERRATA_DIR)/src
ERRATA_CONFIG     = signoff/cqw-errata.toml

# Release 2.1's function and the fixes of release 3.0, applied in this
# order. A trial may name fewer folders on make's command line.
ERRATA_PATCH_DIRS ?= eco/hysteresis eco/command eco/errata
ERRATA_PATCHES     = $(foreach dir,$(ERRATA_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Release 2.0's flow, scripts and settings, spare groups included, in a
# folder of its own
ERRATA_ENV        = BUILD_DIR=$(ERRATA_DIR) $(SPARE_LAYOUT_ENV)

# A layout repeats exactly only at a fixed thread count, so every stage of
# release 3.0 runs with eight threads, whatever THREADS the caller gives.
ERRATA_THREADS    = 8

$(ERRATA_DIR)/%: override THREADS = $(ERRATA_THREADS)

$(eval $(call spare_layout,ERRATA,errata,3.0))

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

.PHONY: errata-own-spares errata-spares-check-bad errata-own-spares-placed errata-spares-check-bad-placed

errata-own-spares: $(ERRATA_DIR)/8_final.def
	$(check_spares) $(ERRATA_DIR)/8_final.def

# The check must fail on a spare input moved onto a logic net.
errata-spares-check-bad: $(ERRATA_DIR)/8_final.def
	@mkdir -p $(ERRATA_DIR)/bad
	sed -e 's/ ( spare_g010_AO32x1_0 A1 )//' -e 's/^    - rst_n ( PIN rst_n )/& ( spare_g010_AO32x1_0 A1 )/' \
		$(ERRATA_DIR)/8_final.def > $(ERRATA_DIR)/bad/spares_logic_net.def
	! $(check_spares) $(ERRATA_DIR)/bad/spares_logic_net.def | tee $(ERRATA_DIR)/bad/spares.txt
	grep -q '^FAIL spares: spare_g010_AO32x1_0/A1 is on net rst_n, not on a tie cell of group 010$$' $(ERRATA_DIR)/bad/spares.txt
	@echo "errata-spares-check-bad: the spare input on a logic net failed as it must"

# The spares of the legalized placement, as CI sees them before the trees.
# Global placement can leave a cell in a channel of macro halos, beyond
# reach of every group, until legalization moves it (run r29).
errata-own-spares-placed: $(ERRATA_DIR)/5_place.def
	$(check_spares) $(ERRATA_DIR)/5_place.def

errata-spares-check-bad-placed: $(ERRATA_DIR)/5_place.def
	@mkdir -p $(ERRATA_DIR)/bad
	sed -e 's/ ( spare_g010_AO32x1_0 A1 )//' -e 's/^    - rst_n ( PIN rst_n )/& ( spare_g010_AO32x1_0 A1 )/' \
		$(ERRATA_DIR)/5_place.def > $(ERRATA_DIR)/bad/spares_logic_net_placed.def
	! $(check_spares) $(ERRATA_DIR)/bad/spares_logic_net_placed.def | tee $(ERRATA_DIR)/bad/spares_placed.txt
	grep -q '^FAIL spares: spare_g010_AO32x1_0/A1 is on net rst_n, not on a tie cell of group 010$$' $(ERRATA_DIR)/bad/spares_placed.txt
	@echo "errata-spares-check-bad-placed: the spare input on a logic net failed as it must"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: errata-picture

# Placement picture of release 3.0's final layout, cells coloured by unit
errata-picture: $(ERRATA_DIR)/reports/8_final.png

$(ERRATA_DIR)/reports/8_final.png: $(ERRATA_DIR)/8_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

# ----------------------------------------------------------------------------
# Sign-off of release 3.0
# ----------------------------------------------------------------------------

ERRATA_SIGNOFF_OUT = build/signoff/cqw-errata
ERRATA_OWN_DIR     = build/own-errata

.PHONY: signoff-errata errata-own-checks

# ERRATA_SIGNOFF_ARGS=--record writes release 3.0's figures to the run
# record, without touching the other releases' rows.
ERRATA_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# The frozen interface is judged against release 2.0's final DEF, which
# make signoff rebuilds and checks first.
signoff-errata: errata-src $(ERRATA_DIR)/8_final.gds $(ERRATA_DIR)/8_final.v
	signoff run $(ERRATA_CONFIG) --out $(ERRATA_SIGNOFF_OUT) -j $(THREADS) $(ERRATA_SIGNOFF_ARGS); \
	verdict=$$?; \
	[ $(SKIP_OWN_CHECKS) -eq 1 ] || $(MAKE) --no-print-directory errata-own-checks; \
	checks=$$?; \
	[ $$verdict -eq 0 ] && [ $$checks -eq 0 ]

# The six own checks on release 3.0's layout, and the spares. Utilization is
# the specification's figure at placement, spares included.
errata-own-checks:
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(ERRATA_DIR)/8_final.def \
		STITCHED_NETLIST=$(ERRATA_DIR)/8_final.v UTILIZATION_DEF=$(ERRATA_DIR)/5_place.def \
		SIGNOFF_OUT=$(ERRATA_SIGNOFF_OUT) OWN_DIR=$(ERRATA_OWN_DIR) OWN_CHECKS="$(OWN_CHECKS) errata-own-spares"

# ----------------------------------------------------------------------------
# Proofs of the surviving mutants on release 3.0
# ----------------------------------------------------------------------------

ERRATA_PROOF_DIR = $(PROOF_DIR)/errata
ERRATA_PROOFS    = errata_counters_write errata_order_link release_issue

.PHONY: errata-mutant-proofs errata-mutant-proofs-bad

errata-mutant-proofs: errata-src
	@mkdir -p $(ERRATA_PROOF_DIR)
	@failed=0; \
	for proof in $(ERRATA_PROOFS); do \
		PROOF_RTL=$(ERRATA_SRC)/rtl tests/formal/run.sh $$proof $(abspath $(ERRATA_PROOF_DIR))/$$proof \
			> $(ERRATA_PROOF_DIR)/$$proof.txt 2>&1 || failed=$$((failed + 1)); \
		tail -n 1 $(ERRATA_PROOF_DIR)/$$proof.txt; \
	done; \
	echo "errata-mutant-proofs: $$failed of $(words $(ERRATA_PROOFS)) not proved"; \
	[ $$failed -eq 0 ]

# The counters proof must fail once the mutant's copy loses the sweep's
# writes. The link proof must find a trace when it asks the same of the
# second entry, which is needed, and when its assumption on appends of
# linked slots is dropped.
errata-mutant-proofs-bad: errata-src
	@mkdir -p $(ERRATA_PROOF_DIR)/bad
	! PROOF_RTL=$(ERRATA_SRC)/rtl tests/formal/run.sh errata_counters_write \
		$(abspath $(ERRATA_PROOF_DIR))/bad/errata_counters_write "MUTANT_SWEEP_WRITE=1'b0" \
		| tee $(ERRATA_PROOF_DIR)/bad/errata_counters_write.txt
	grep -q 'DONE (FAIL' $(ERRATA_PROOF_DIR)/bad/errata_counters_write/sby.log
	! PROOF_RTL=$(ERRATA_SRC)/rtl tests/formal/run.sh errata_order_link \
		$(abspath $(ERRATA_PROOF_DIR))/bad/errata_order_link CHECK_SECOND_ENTRY=1 \
		| tee $(ERRATA_PROOF_DIR)/bad/errata_order_link.txt
	! PROOF_RTL=$(ERRATA_SRC)/rtl tests/formal/run.sh --bmc 14 errata_order_link \
		$(abspath $(ERRATA_PROOF_DIR))/bad/errata_order_link_trace CHECK_SECOND_ENTRY=1 \
		| tee $(ERRATA_PROOF_DIR)/bad/errata_order_link_trace.txt
	grep -q 'DONE (FAIL' $(ERRATA_PROOF_DIR)/bad/errata_order_link_trace/sby.log
	! PROOF_RTL=$(ERRATA_SRC)/rtl tests/formal/run.sh --bmc 14 errata_order_link \
		$(abspath $(ERRATA_PROOF_DIR))/bad/errata_order_link_append ALLOW_LINKED_APPEND=1 \
		| tee $(ERRATA_PROOF_DIR)/bad/errata_order_link_append.txt
	grep -q 'DONE (FAIL' $(ERRATA_PROOF_DIR)/bad/errata_order_link_append/sby.log
	@echo "errata-mutant-proofs-bad: every bad input failed as it must"
