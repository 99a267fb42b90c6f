# Tools of the flow, included by the top Makefile
#
# Synthesis is gatesyn, place and route is laypnr (which takes OpenROAD's commands), simulation
# is poppy and equivalence is eqcheck. Every rule that names one of them lives here.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
TOOLS_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# $(call synthesize,log[,sources,folder,lanes]): the last three default to the design's own
define synthesize
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_RTL="$(or $(2),$(RTL))" DESIGN_SDC=$(FUNC_SDC) SYNTH_DIR=$(or $(3),$(SYNTH_DIR)) \
	DESIGN_LANES=$(or $(4),$(LANES)) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	/usr/bin/time -f "%e s %M KB" -o $(1).time $(call pin,$(CPUS)) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# $(call layout,script,log), with the wall time and peak memory beside the log
define layout
	/usr/bin/time -f "%e s %M KB" -o $(2).time $(call pin,$(CPUS)) $(PNR_EXE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
