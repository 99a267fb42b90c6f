# Revision 1 bench and register block test on the patched sources, included by eco/eco.mk

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BAD_DIR := $(ECO_DIR)/bad
ECO_CASES := tests/cases/eco

# $(call eco_bench,design,sources): the bench script on a design description and its source copy
eco_bench = env BENCH_DESIGN=$(1) BENCH_SOURCES=$(abspath $(2)) tools/bench_sim.sh

.PHONY: eco-bench eco-bench-lanes8 eco-regs eco-bad-inputs

# CI runs the patched bench at both lane counts and the register block test, as it does the 1.0 bench
ci: eco-bench eco-bench-lanes8 eco-regs

# Every entry at 16 lanes, then the reset runs from a random start
eco-bench: $(ECO_SRC)/patched
	@status=0; \
	  $(call eco_bench,eco/design.json,$(ECO_SRC)) $(ECO_BENCH_DIR)/lanes16 16 || status=1; \
	  $(call eco_bench,eco/design.json,$(ECO_SRC)) $(ECO_BENCH_DIR)/random_start 16 random:1 \
	    $(BENCH_RESET_RUNS) || status=1; \
	  $(MAKE) -s bench-figures BENCH_FIGURES=$(ECO_BENCH_DIR)/lanes16 BENCH_LANES=16; \
	  exit $$status

# Every entry with the engine built at 8 lanes
eco-bench-lanes8: $(ECO_SRC)/patched
	@status=0; \
	  $(call eco_bench,eco/design.json,$(ECO_SRC)) $(ECO_BENCH_DIR)/lanes8 8 || status=1; \
	  $(MAKE) -s bench-figures BENCH_FIGURES=$(ECO_BENCH_DIR)/lanes8 BENCH_LANES=8; \
	  exit $$status

# The register block alone, cycle by cycle, at both lane counts
eco-regs: $(ECO_SRC)/patched
	@status=0; \
	  for lanes in 16 8; do \
	    eco/regs_test.sh $(ECO_SRC) $$lanes $(ECO_DIR)/regs_lanes$$lanes || status=1; \
	  done; \
	  exit $$status

# Bad RTL
# Each patch goes on top of the patched copy, and the run that covers its fault must fail.
# $(call eco_bad_copy,name): the copy with that patch and a design description that names it
define eco_bad_copy
	@rm -rf $(ECO_BAD_DIR)/$(1)
	@mkdir -p $(ECO_BAD_DIR)/$(1)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_BAD_DIR)/$(1)/
	@patch --quiet --batch --no-backup-if-mismatch -d $(ECO_BAD_DIR)/$(1) -p1 < $(ECO_CASES)/$(1).patch
	@sed 's#$(ECO_SRC)/#$(ECO_BAD_DIR)/$(1)/#' eco/design.json > $(ECO_BAD_DIR)/$(1)/design.json
endef

eco-bad-inputs: $(ECO_SRC)/patched
	$(call eco_bad_copy,park_peak_no_max)
	@checks/expect_failure.sh $(ECO_BAD_DIR)/park_peak_no_max/bench.log 'parkpeak: BENCH FAIL.*PARK_PEAK' \
	  $(call eco_bench,$(ECO_BAD_DIR)/park_peak_no_max/design.json,$(ECO_BAD_DIR)/park_peak_no_max) \
	  $(ECO_BAD_DIR)/park_peak_no_max/bench 16 +test=park,parkpeak
	$(call eco_bad_copy,park_peak_clear_zero)
	@checks/expect_failure.sh $(ECO_BAD_DIR)/park_peak_clear_zero/regs.log 'PARK_PEAK' \
	  eco/regs_test.sh $(ECO_BAD_DIR)/park_peak_clear_zero 16 $(ECO_BAD_DIR)/park_peak_clear_zero/regs
