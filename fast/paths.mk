# Setup path report of the speed grade, included through fast/fast.mk

# The file may also be named with -f beside the top Makefile, which reads it through
# fast/fast.mk already.
ifndef PATHS_INCLUDED
PATHS_INCLUDED := 1

# The report reads one of a layout database (PATHS_ODB), the layout's DEF (PATHS_DEF) or a
# netlist after synthesis (PATHS_NETLIST), which is timed with ideal clocks and no parasitics.
# The router reads the database. The stock OpenROAD timer that sign-off uses reads only the
# DEF, in about two minutes (PATHS_TIMER=openroad PATHS_DEF=...). The period comes from
# CLK_PERIOD_PS, or is the constraints' 851 ps.
PATHS_CORNER ?= SS
PATHS_ODB ?= $(BUILD)/fast/flow/final/$(DESIGN_TOP).odb
PATHS_DEF ?=
PATHS_NETLIST ?=
PATHS_SPEF ?= $(if $(PATHS_NETLIST),,$(FAST_SIGNOFF_RUN)/parasitics/$(PATHS_CORNER).spef)
PATHS_TIMER ?= $(PNR_EXE)
PATHS_DIR ?= $(BUILD)/fast/paths/$(PATHS_CORNER)
PATHS_VARIANT ?= compact
PATHS_LANES ?= u_lane*.u_lane
PATHS_READY ?= drain_ready cpl_ready
PATHS_STALL ?= u_scoreboard.stall*
PATHS_BROADCAST ?= u_issue.r_* u_issue.g_data*.bits*
PATHS_CPUS ?= $(CPUS)
PATHS_THREADS ?= 4
PATHS_TIMEOUT ?= 20m
PATHS_BAD := $(BUILD)/fast/paths/bad

.PHONY: report-speed-paths report-speed-paths-bad-input

# The tool's messages stay in the log, and the summary or the failure is printed.
report-speed-paths:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/summary.txt
	@PATHS_DIR=$(PATHS_DIR) PATHS_CORNER=$(PATHS_CORNER) PATHS_ODB=$(if $(PATHS_DEF)$(PATHS_NETLIST),,$(PATHS_ODB)) \
	  PATHS_DEF=$(PATHS_DEF) PATHS_NETLIST=$(PATHS_NETLIST) PATHS_SPEF=$(PATHS_SPEF) PATHS_LANES='$(PATHS_LANES)' \
	  PATHS_READY='$(PATHS_READY)' PATHS_STALL='$(PATHS_STALL)' PATHS_BROADCAST='$(PATHS_BROADCAST)' \
	  FLOW_VARIANT=$(PATHS_VARIANT) $(if $(CLK_PERIOD_PS),CLK_PERIOD_PS=$(CLK_PERIOD_PS)) \
	  timeout $(PATHS_TIMEOUT) $(call pin,$(PATHS_CPUS)) $(PATHS_TIMER) -threads $(PATHS_THREADS) -no_splash -exit \
	  checks/speed_paths.tcl > $(PATHS_DIR)/speed_paths.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ -f $(PATHS_DIR)/summary.txt ]; then sed 's/^/  /' $(PATHS_DIR)/summary.txt; exit 0; fi; \
	  grep -E '^FAIL' $(PATHS_DIR)/speed_paths.log || \
	    echo "FAIL report-speed-paths: $$(grep -m 1 -E '^(Error|\[ERROR)' $(PATHS_DIR)/speed_paths.log || echo "exit $$status"), see $(PATHS_DIR)/speed_paths.log"; \
	  exit 1

# Bad inputs: a stall pattern that matches no register, and a parasitics file that is missing
report-speed-paths-bad-input:
	@checks/expect_failure.sh $(PATHS_BAD)/pattern.log 'stall matches no register' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f fast/paths.mk report-speed-paths \
	  PATHS_DIR=$(PATHS_BAD)/pattern PATHS_STALL=u_scoreboard.no_such_register
	@checks/expect_failure.sh $(PATHS_BAD)/spef.log 'no file .*no_such\.spef' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f fast/paths.mk report-speed-paths \
	  PATHS_DIR=$(PATHS_BAD)/spef PATHS_SPEF=$(PATHS_BAD)/no_such.spef

endif
