# Scan chain description of the hand-off views against their netlist, included by the top Makefile

CHAINS_NETLIST ?= $(VIEWS_DIR)/$(DESIGN_TOP).v
CHAINS_DESCRIPTION ?= $(VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.txt
CHAINS_DIR ?= $(VIEWS_CHECK_DIR)/chains
CHAINS_CASES := tests/cases/chains
comma := ,

.PHONY: check-chains check-chains-walk check-chains-shift check-chains-bad-inputs

check-chains: check-chains-walk check-chains-shift

# The netlist's own text, walked from each scan_in port, against the description line by line
check-chains-walk: $(CHAINS_DESCRIPTION)
	@python3 checks/scan_walk.py $(CHAINS_NETLIST) $(CHAINS_DESCRIPTION)

# Shift simulation of the netlist with the described lengths, parities and cells
check-chains-shift: $(CHAINS_DESCRIPTION)
	@checks/cell_models.sh $(CHAINS_DIR)/cells
	@tclsh checks/chain_tables.tcl $(CHAINS_DESCRIPTION) $(CHAINS_DIR)
	@tools/check_sim.sh chains $(CHAINS_DIR) $(CHAINS_DIR)/cells $(CHAINS_NETLIST)

# Bad inputs
# Descriptions edited from the good one: two neighbouring cells of chain 3 swapped, and the
# last cell of chain 5 left out with the chain's length one short. Each must fail the walk and
# the simulation. The walk must also fail on a line that it cannot read.
CHAINS_BAD := $(CHAINS_DIR)/bad
CHAINS_SUB_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call expect_chains_failure,case,target,pattern)
define expect_chains_failure
	@checks/expect_failure.sh $(CHAINS_BAD)/$(1)_$(2).log '$(3)' \
	  $(CHAINS_SUB_MAKE) check-chains-$(2) CHAINS_DESCRIPTION=$(CHAINS_BAD)/$(1)/$(DESIGN_TOP)_scan_chains.txt \
	  CHAINS_DIR=$(CHAINS_BAD)/$(1)
endef

check-chains-bad-inputs: $(CHAINS_DESCRIPTION)
	@mkdir -p $(CHAINS_BAD)/swap $(CHAINS_BAD)/short $(CHAINS_BAD)/unparsed
	@awk -v chain=3 -v position=10 -f $(CHAINS_CASES)/swap_cells.awk $(CHAINS_DESCRIPTION) \
	  > $(CHAINS_BAD)/swap/$(DESIGN_TOP)_scan_chains.txt
	@awk -v chain=5 -f $(CHAINS_CASES)/drop_last_cell.awk $(CHAINS_DESCRIPTION) \
	  > $(CHAINS_BAD)/short/$(DESIGN_TOP)_scan_chains.txt
	@sed 's/^scan_enable \([^ ]*\) .*/scan_enable \1 rising/' $(CHAINS_DESCRIPTION) \
	  > $(CHAINS_BAD)/unparsed/$(DESIGN_TOP)_scan_chains.txt
	$(call expect_chains_failure,swap,walk,chain-3: .* 2 cells differ$(comma) position 10 is )
	$(call expect_chains_failure,swap,shift,0 of [0-9]+ bits wrong$(comma) [1-9][0-9]* of [0-9]+ cell states wrong)
	$(call expect_chains_failure,short,walk,chain-5: .* length [0-9]+ in the description$(comma) position [0-9]+ is .* missing in the description)
	$(call expect_chains_failure,short,shift,[1-9][0-9]* of [0-9]+ bits wrong)
	$(call expect_chains_failure,unparsed,walk,unparsed line [0-9]+ of .*: scan_enable)
