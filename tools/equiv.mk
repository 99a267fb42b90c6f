# Equivalence of the synthesized and routed netlists with the RTL, by eqcheck

EQUIV_STAGE ?= droute
EQUIV_CPUS ?= $(CPUS)
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200

# eqcheck refuses paths through symbolic links, and build/ is one.
EQUIV_DIR := $(shell realpath -m $(BUILD))/equiv$(LANES_SUFFIX)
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
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
EQUIV_LAYOUT = --hold scan_en=0 $(addprefix --ignore ,$(EQUIV_PHYSICAL))

# $(call equiv_run,work,reference,netlist,options[,stages]), with the stages of the design's
# own synthesis unless others are given
define equiv_run
	@echo "equivalence of $(3)"
	@EQUIV_EXE=$(EQUIV_EXE) $(call pin,$(EQUIV_CPUS)) sh $(EQUIV_RUN) --work $(1) \
	  --reference $(2) --netlist $(3) $(EQUIV_COMMON) --stages $(or $(5),$(EQUIV_STAGES)) $(4)
endef

# References
# The macros are black boxes compared at their pins, and the kit's clock gate is read from
# its Liberty. The layout's reference has no scan outputs, since the RTL ties them low and
# the layout drives them from the chains.
EQUIV_REF_INPUTS := $(RTL) $(EQUIV_LIBS) tools/equiv.mk

# $(call equiv_reference,sources,options), written to the target
define equiv_reference
	@mkdir -p $(@D)
	@echo "reference $@"
	@$(call pin,$(EQUIV_CPUS)) $(SYNTH_EXE) ref --top $(DESIGN_TOP) -G LANES=$(LANES) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	  $(2) --findings $@.findings -o $@ $(1) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
endef

$(EQUIV_DIR)/reference/synth.v: $(EQUIV_REF_INPUTS)
	$(call equiv_reference,$(RTL),)

$(EQUIV_DIR)/reference/layout.v: $(EQUIV_REF_INPUTS)
	$(call equiv_reference,$(RTL),--remove-port scan_out)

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

# Frozen design
# The RTL of the freeze commit is taken from git and synthesized again, and the RTL of a later
# commit is proved equal to that netlist at 16 lanes. REVISED is the commit that added the
# two-beat path for 8 lanes; later commits change the 16-lane design on purpose.
FREEZE ?= c0e8de9
REVISED ?= fe47e29
FROZEN_DIR := $(EQUIV_DIR)/frozen
FROZEN_RTL_DIR := $(FROZEN_DIR)/rtl
FROZEN_SYNTH_DIR := $(FROZEN_DIR)/synth
FROZEN_BAD_DIR := $(FROZEN_DIR)/bad
FROZEN_BAD_PATCH := tests/cases/equiv/lane_nan_bit.patch
FROZEN_SOURCES = $(shell git ls-tree --name-only $(FREEZE) rtl/ | grep '\.v$$')
FROZEN_RTL = $(addprefix $(FROZEN_RTL_DIR)/,$(notdir $(FROZEN_SOURCES)))
FROZEN_BAD_RTL = $(addprefix $(FROZEN_BAD_DIR)/rtl/,$(notdir $(REVISED_SOURCES)))
REVISED_DIR := $(FROZEN_DIR)/revised
REVISED_SOURCES = $(shell git ls-tree --name-only $(REVISED) rtl/ | grep '\.v$$')
REVISED_RTL = $(addprefix $(REVISED_DIR)/rtl/,$(notdir $(REVISED_SOURCES)))

.PHONY: equiv-frozen equiv-frozen-bad-input

$(FROZEN_DIR)/rtl.sha: FORCE
	@rm -rf $(FROZEN_RTL_DIR)
	@mkdir -p $(FROZEN_RTL_DIR)
	@git rev-parse --verify --quiet $(FREEZE)^{commit} > $(FROZEN_DIR)/freeze.txt || \
	  { echo "equiv: $(FREEZE) is not a commit"; exit 1; }
	@test -n "$(FROZEN_SOURCES)" || { echo "equiv: no RTL at $(FREEZE)"; exit 1; }
	@for file in $(FROZEN_SOURCES); do git show $(FREEZE):$$file > $(FROZEN_RTL_DIR)/$${file#rtl/} || exit 1; done
	$(call stamp,$(FROZEN_DIR)/freeze.txt $(FROZEN_RTL) $(FUNC_SDC) $(TOOLS_FILES))

$(FROZEN_SYNTH_DIR)/$(DESIGN_TOP).v: $(FROZEN_DIR)/rtl.sha
	@mkdir -p $(@D)
	@echo "synthesis of the RTL at $(FREEZE)"
	$(call synthesize,$(@D)/synth.log,$(FROZEN_RTL),$(@D),16)

$(REVISED_DIR)/rtl.sha: FORCE
	@rm -rf $(REVISED_DIR)/rtl
	@mkdir -p $(REVISED_DIR)/rtl
	@git rev-parse --verify --quiet $(REVISED)^{commit} > $(REVISED_DIR)/revised.txt || \
	  { echo "equiv: $(REVISED) is not a commit"; exit 1; }
	@test -n "$(REVISED_SOURCES)" || { echo "equiv: no RTL at $(REVISED)"; exit 1; }
	@for file in $(REVISED_SOURCES); do git show $(REVISED):$$file > $(REVISED_DIR)/rtl/$${file#rtl/} || exit 1; done
	$(call stamp,$(REVISED_DIR)/revised.txt $(REVISED_RTL) $(EQUIV_LIBS) tools/equiv.mk)

$(REVISED_DIR)/reference.v: $(REVISED_DIR)/rtl.sha
	$(call equiv_reference,$(REVISED_RTL),)

equiv-frozen: $(REVISED_DIR)/reference.v $(FROZEN_SYNTH_DIR)/$(DESIGN_TOP).v
	$(call equiv_run,$(FROZEN_DIR)/proof,$<,$(FROZEN_SYNTH_DIR)/$(DESIGN_TOP).v,,$(FROZEN_SYNTH_DIR)/stages)

# Bad input
# A copy of the revised RTL with one bit of the lanes' NaN changed must end as not equivalent.
$(FROZEN_BAD_DIR)/reference.v: $(REVISED_DIR)/rtl.sha $(FROZEN_BAD_PATCH)
	@rm -rf $(FROZEN_BAD_DIR)/rtl
	@mkdir -p $(FROZEN_BAD_DIR)/rtl
	@cp $(REVISED_RTL) $(FROZEN_BAD_DIR)/rtl/
	@patch --quiet --batch -d $(FROZEN_BAD_DIR) -p1 < $(FROZEN_BAD_PATCH)
	$(call equiv_reference,$(FROZEN_BAD_RTL),)

equiv-frozen-bad-input: $(FROZEN_BAD_DIR)/reference.v $(FROZEN_SYNTH_DIR)/$(DESIGN_TOP).v
	$(call equiv_run,$(FROZEN_BAD_DIR)/proof,$<,$(FROZEN_SYNTH_DIR)/$(DESIGN_TOP).v,--expect fail,$(FROZEN_SYNTH_DIR)/stages)
