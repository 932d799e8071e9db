# ============================================================================
# errata_bench.mk
# Release 3.0's bench at 128 and 512 queues
# ============================================================================

ERRATA_BENCH_DESIGN  = designs/cqw-errata.json
ERRATA_BENCH_DIR     = build/cqw-errata

# Empty for the project's simulator, --verilator for sign-off's
ERRATA_BENCH_SIM    ?=

.PHONY: errata-bench errata-bench-512 errata-base-src errata-bench-base

# ----------------------------------------------------------------------------
# Every run of release 3.0
# ----------------------------------------------------------------------------

errata-bench: errata-src
	DESIGN_JSON=$(ERRATA_BENCH_DESIGN) BENCH_WORK=$(ERRATA_BENCH_DIR)/tb \
		tools/run_bench.sh $(ERRATA_BENCH_SIM)

errata-bench-512: errata-src
	DESIGN_JSON=$(ERRATA_BENCH_DESIGN) BENCH_WORK=$(ERRATA_BENCH_DIR)/tb-512 BENCH_NUM_QUEUES=512 \
		tools/run_bench.sh $(ERRATA_BENCH_SIM)

# ----------------------------------------------------------------------------
# The new parts on release 2.1
# ----------------------------------------------------------------------------

# Release 2.1's RTL with release 3.0's bench. Each part that covers a fault
# of release 2.1 must fail there, at both queue counts.
ERRATA_BASE_DIR      = build/cqw-errata-base
ERRATA_BASE_PATCHES  = $(foreach dir,eco/hysteresis eco/command,$(sort $(wildcard $(dir)/*.patch))) \
                       eco/errata/tb.patch
ERRATA_BASE_RUNS     = "test=errors +part=credit_wait" "test=errors +part=field_error" \
                       "test=stress +seed=1 +part=payload_rate"

errata-base-src: $(ERRATA_BASE_DIR)/stamps/src $(ERRATA_BASE_DIR)/design.json

$(ERRATA_BASE_DIR)/stamps/src: $(wildcard rtl/*.sv tb/*.sv model/*) $(ERRATA_BASE_PATCHES) FORCE
	$(call patched_copy,$(ERRATA_BASE_DIR),$(ERRATA_BASE_PATCHES))

$(ERRATA_BASE_DIR)/design.json: $(ERRATA_BENCH_DESIGN)
	@mkdir -p $(@D)
	sed 's#$(ERRATA_BENCH_DIR)/#$(ERRATA_BASE_DIR)/#g' $< > $@

errata-bench-base: errata-base-src
	@for queues in 128 512; do \
		DESIGN_JSON=$(ERRATA_BASE_DIR)/design.json BENCH_WORK=$(ERRATA_BASE_DIR)/tb-$$queues \
			BENCH_NUM_QUEUES=$$queues tools/run_bench.sh --verilator $(ERRATA_BASE_RUNS) \
			| tee $(ERRATA_BASE_DIR)/bench-$$queues.txt; \
		for run in test=errors,part=credit_wait test=errors,part=field_error \
				test=stress,seed=1,part=payload_rate; do \
			grep -q "^FAIL  $$run " $(ERRATA_BASE_DIR)/bench-$$queues.txt \
				|| { echo "errata-bench-base: $$run did not fail on release 2.1 at $$queues queues"; exit 1; }; \
		done; \
	done
	@echo "errata-bench-base: every new part failed on release 2.1 at 128 and 512 queues"
