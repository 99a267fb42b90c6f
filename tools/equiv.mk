# Equivalence of the synthesized and routed netlists with the RTL, by eqcheck

EQUIV_STAGE ?= droute
EQUIV_CPUS ?= $(CPUS)
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200

# eqcheck refuses paths through symbolic links, and build/ is one.
EQUIV_DIR := $(shell realpath -m $(BUILD))/equiv
EQUIV_RUN := tools/equiv/run.sh
EQUIV_NETLIST_SCRIPT := tools/equiv/write_netlist.tcl
EQUIV_BAD_SCRIPT := tests/cases/equiv/and_to_or.awk
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_ODB := $(FLOW_DIR)/$(EQUIV_STAGE)/$(DESIGN_TOP).odb
EQUIV_MACROS := fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28

# Libraries of synthesis, slow corner
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Cells without logic in the layout
EQUIV_PHYSICAL := TAPCELL_ASAP7_75t_L $(foreach vt,L SL R,$(foreach cell,\
  FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

EQUIV_COMMON = --clock clk --clock reg_clk $(addprefix --lib ,$(EQUIV_LIBS)) \
  --stages $(EQUIV_STAGES) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
EQUIV_LAYOUT = --hold scan_en=0 $(addprefix --ignore ,$(EQUIV_PHYSICAL))

# $(call equiv_run,work,reference,netlist,options)
define equiv_run
	@echo "equivalence of $(3)"
	@EQUIV_EXE=$(EQUIV_EXE) $(call pin,$(EQUIV_CPUS)) sh $(EQUIV_RUN) --work $(1) \
	  --reference $(2) --netlist $(3) $(EQUIV_COMMON) $(4)
endef

# References
# The macros are black boxes compared at their pins, and the kit's clock gate is read from
# its Liberty. The layout's reference has no scan outputs, since the RTL ties them low and
# the layout drives them from the chains.
EQUIV_REF_INPUTS := $(RTL) $(EQUIV_LIBS) tools/equiv.mk

$(EQUIV_DIR)/reference/synth.v: $(EQUIV_REF_INPUTS)
	@mkdir -p $(@D)
	@echo "reference $@"
	@$(call pin,$(EQUIV_CPUS)) $(SYNTH_EXE) ref --top $(DESIGN_TOP) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  --findings $@.findings -o $@ $(RTL) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(EQUIV_DIR)/reference/layout.v: $(EQUIV_REF_INPUTS)
	@mkdir -p $(@D)
	@echo "reference $@"
	@$(call pin,$(EQUIV_CPUS)) $(SYNTH_EXE) ref --top $(DESIGN_TOP) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  --remove-port scan_out --findings $@.findings -o $@ $(RTL) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Netlists of the layout
# The full netlist is kept beside the compared copy, which lacks the scan outputs.
EQUIV_LAYOUT_DIR := $(EQUIV_DIR)/$(EQUIV_STAGE)

.PHONY: equiv-netlist
equiv-netlist:
	@test -s $(EQUIV_ODB) || { echo "equiv: no database $(EQUIV_ODB)"; exit 1; }
	@mkdir -p $(EQUIV_LAYOUT_DIR)
	@echo "netlist of $(EQUIV_ODB)"
	@EQUIV_ODB=$(EQUIV_ODB) EQUIV_NETLIST=$(EQUIV_LAYOUT_DIR)/$(DESIGN_TOP).v \
	EQUIV_COMPARED=$(EQUIV_LAYOUT_DIR)/$(DESIGN_TOP)_compared.v EQUIV_REMOVE_PORTS=scan_out \
	  $(call pin,$(EQUIV_CPUS)) $(PNR_EXE) -threads $(EQUIV_THREADS) -no_splash -exit $(EQUIV_NETLIST_SCRIPT) \
	  > $(EQUIV_LAYOUT_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_LAYOUT_DIR)/netlist.log; exit 1; }

# Proofs
.PHONY: equiv-synth equiv-route equiv-bad-input

equiv-synth: $(EQUIV_DIR)/reference/synth.v
	@test -s $(NETLIST) || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	$(call equiv_run,$(EQUIV_DIR)/synth/proof,$<,$(NETLIST),)

equiv-route: $(EQUIV_DIR)/reference/layout.v equiv-netlist
	$(call equiv_run,$(EQUIV_LAYOUT_DIR)/proof,$<,$(EQUIV_LAYOUT_DIR)/$(DESIGN_TOP)_compared.v,$(EQUIV_LAYOUT))

# Bad inputs
# One AND gate on the data of an adder lane becomes an OR, and each proof must then end as
# not equivalent.
equiv-bad-input: $(EQUIV_DIR)/reference/synth.v $(EQUIV_DIR)/reference/layout.v equiv-netlist
	@mkdir -p $(EQUIV_DIR)/bad
	awk -f $(EQUIV_BAD_SCRIPT) $(NETLIST) $(NETLIST) > $(EQUIV_DIR)/bad/synth.v
	awk -f $(EQUIV_BAD_SCRIPT) $(EQUIV_LAYOUT_DIR)/$(DESIGN_TOP)_compared.v \
	  $(EQUIV_LAYOUT_DIR)/$(DESIGN_TOP)_compared.v > $(EQUIV_DIR)/bad/$(EQUIV_STAGE).v
	$(call equiv_run,$(EQUIV_DIR)/bad/synth_proof,$(EQUIV_DIR)/reference/synth.v,$(EQUIV_DIR)/bad/synth.v,--expect fail)
	$(call equiv_run,$(EQUIV_DIR)/bad/$(EQUIV_STAGE)_proof,$(EQUIV_DIR)/reference/layout.v,$(EQUIV_DIR)/bad/$(EQUIV_STAGE).v,$(EQUIV_LAYOUT) --expect fail)
