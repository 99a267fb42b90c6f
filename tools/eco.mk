# ECO patch synthesis and the equivalence proof of the ECO layout, included by eco/eco.mk
#
# The patch is synthesized by gatesyn (eco_patch.tcl), and the ECO layout is proved equal to
# the patched RTL by eqcheck, through the macros and the job of equiv.mk.

PATCH_SCRIPT := tools/eco_patch.tcl
ECO_TOOLS_FILES := tools/eco.mk $(PATCH_SCRIPT)

# $(call synthesize_patch,top,sources,folder,period in ps)
define synthesize_patch
	@mkdir -p $(3)
	PATCH_TOP=$(1) PATCH_RTL="$(2)" PATCH_DIR=$(3) PATCH_PERIOD=$(4) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	/usr/bin/time -f "%e s %M KB" -o $(3)/synth.log.time $(call pin,$(CPUS)) $(SYNTH_EXE) $(PATCH_SCRIPT) > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
endef

# Equivalence of the ECO layout
# The reference is the patched RTL without the scan outputs, and the netlist is written from the
# ECO's final database, once in full and once without the scan outputs for the proof. The hints
# are the stages of the patched RTL's own synthesis.
ECO_EQUIV_DIR := $(shell realpath -m $(ECO_DIR))/equiv
ECO_EQUIV_ODB := $(ECO_FLOW_DIR)/final/$(DESIGN_TOP).odb
ECO_EQUIV_NETLIST_DIR := $(ECO_EQUIV_DIR)/final
ECO_EQUIV_COMPARED := $(ECO_EQUIV_NETLIST_DIR)/$(DESIGN_TOP)_compared.v
ECO_EQUIV_BAD_SCRIPT := tests/cases/equiv/eco_and_to_or.awk

$(ECO_EQUIV_DIR)/reference/layout.v: $(ECO_SRC)/patched $(EQUIV_LIBS) tools/equiv.mk tools/eco.mk
	$(call equiv_reference,$(ECO_RTL),--remove-port scan_out)

$(ECO_EQUIV_COMPARED): $(ECO_EQUIV_ODB) $(EQUIV_NETLIST_SCRIPT)
	@mkdir -p $(@D)
	@echo "netlist of $(ECO_EQUIV_ODB)"
	@EQUIV_ODB=$(ECO_EQUIV_ODB) EQUIV_NETLIST=$(@D)/$(DESIGN_TOP).v EQUIV_COMPARED=$@ EQUIV_REMOVE_PORTS=scan_out \
	  $(call pin,$(EQUIV_CPUS)) $(PNR_EXE) -threads $(EQUIV_THREADS) -no_splash -exit $(EQUIV_NETLIST_SCRIPT) \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

.PHONY: eco-equiv-proof eco-equiv-bad-input

eco-equiv-proof: $(ECO_EQUIV_DIR)/reference/layout.v $(ECO_EQUIV_COMPARED) $(ECO_NETLIST)
	$(call equiv_run,$(ECO_EQUIV_NETLIST_DIR)/proof,$<,$(ECO_EQUIV_COMPARED),$(EQUIV_LAYOUT),$(ECO_SYNTH_DIR)/stages)

# Bad input
# One AND gate of the patch becomes an OR, and the proof must then end as not equivalent.
eco-equiv-bad-input: $(ECO_EQUIV_DIR)/reference/layout.v $(ECO_EQUIV_COMPARED) $(ECO_NETLIST)
	@mkdir -p $(ECO_EQUIV_DIR)/bad
	awk -f $(ECO_EQUIV_BAD_SCRIPT) $(ECO_EQUIV_COMPARED) > $(ECO_EQUIV_DIR)/bad/final.v
	$(call equiv_run,$(ECO_EQUIV_DIR)/bad/proof,$<,$(ECO_EQUIV_DIR)/bad/final.v,$(EQUIV_LAYOUT) --expect fail,$(ECO_SYNTH_DIR)/stages)
