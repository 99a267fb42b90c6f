# Bench runs in the simulator, included by the top Makefile

BENCH_DIR := $(BUILD)/bench
BENCH_CPU ?=
BENCH_RESET_RUNS := +test=reset_core +test=reset_reg +test=reset_both +test=reset_regack \
  +test=reset_portalive
export BENCH_CPU

# $(call bench_figures,dir,lanes): the throughput figures against the peak at that lane count
define bench_figures
	@awk -v lanes=$(2) '/^FIGURE line_rate_pct/ { printf "line rate %s%% of the %d-lane peak (%s line per cycle)\n", $$3, lanes, lanes == 16 ? "one" : "half a" } \
	  /^FIGURE hot_line_cycles_per_update/ { printf "hot line %s cycles per update\n", $$3 }' $(1)/run.*.log
endef

.PHONY: bench bench-lanes8

# CI runs the four-state, random-start and 8-lane runs as well as sign-off's own bench check
ci: bench bench-lanes8

# Every run of the bench at 16 lanes, then the reset runs from a random start
bench:
	@status=0; \
	  tools/bench_sim.sh $(BENCH_DIR)/lanes16 16 || status=1; \
	  tools/bench_sim.sh $(BENCH_DIR)/random_start 16 random:1 $(BENCH_RESET_RUNS) || status=1; \
	  $(MAKE) -s bench-figures BENCH_FIGURES=$(BENCH_DIR)/lanes16 BENCH_LANES=16; \
	  exit $$status

# Every run of the bench with the engine built at 8 lanes
bench-lanes8:
	@status=0; \
	  tools/bench_sim.sh $(BENCH_DIR)/lanes8 8 || status=1; \
	  $(MAKE) -s bench-figures BENCH_FIGURES=$(BENCH_DIR)/lanes8 BENCH_LANES=8; \
	  exit $$status

.PHONY: bench-figures
bench-figures:
	$(call bench_figures,$(BENCH_FIGURES),$(BENCH_LANES))
