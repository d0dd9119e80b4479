# STANDARD-CELL POWER BY CATEGORY
# The split reads the SAIFs that power-ratios leaves behind, so power-ratios
# must have run on the same netlist first. The netlist's SPEF sits beside it.
POWER_SPLIT_NETLIST = $(or $(NETLIST),$(FLOW_OUT)/final.v)
POWER_SPLIT_SAIF ?= build/checks/power_ratios
POWER_SPLIT_OUT ?= build/checks/power_split
POWER_SPLIT_JOBS ?= 4
POWER_SPLIT := sta -no_init -exit -threads $(POWER_SPLIT_JOBS) scripts/power_split.tcl

.PHONY: power-split selftest-power-split

power-split:
	@mkdir -p $(POWER_SPLIT_OUT)
	@if POWER_NETLIST=$(POWER_SPLIT_NETLIST) POWER_SPEF=$(basename $(POWER_SPLIT_NETLIST)).spef \
	  POWER_SAIF_DIR=$(POWER_SPLIT_SAIF) POWER_OUT=$(POWER_SPLIT_OUT) \
	  $(POWER_SPLIT) > $(POWER_SPLIT_OUT)/power_split.log 2>&1; then \
	  cat $(POWER_SPLIT_OUT)/power_split.txt; \
	else \
	  tail -5 $(POWER_SPLIT_OUT)/power_split.log; exit 1; \
	fi

# A fine-scan SAIF cut short, a SPEF without the parasitics of the core_clk
# port net, and a SPEF that does not exist.
selftest-power-split:
	@rm -rf $(POWER_SPLIT_OUT)/selftest
	@mkdir -p $(POWER_SPLIT_OUT)/selftest/saif
	@for test in workload hover coarse; do \
	  test -s $(POWER_SPLIT_SAIF)/$$test.saif || { echo "selftest: no $$test.saif in $(POWER_SPLIT_SAIF)"; exit 1; }; \
	  cp $(POWER_SPLIT_SAIF)/$$test.log $(POWER_SPLIT_OUT)/selftest/saif/; \
	  ln -s $(abspath $(POWER_SPLIT_SAIF))/$$test.saif $(POWER_SPLIT_OUT)/selftest/saif/$$test.saif; \
	done
	@rm $(POWER_SPLIT_OUT)/selftest/saif/workload.saif
	head -c 4000000 $(POWER_SPLIT_SAIF)/workload.saif > $(POWER_SPLIT_OUT)/selftest/saif/workload.saif
	@if POWER_NETLIST=$(POWER_SPLIT_NETLIST) POWER_SPEF=$(basename $(POWER_SPLIT_NETLIST)).spef \
	  POWER_SAIF_DIR=$(POWER_SPLIT_OUT)/selftest/saif POWER_OUT=$(POWER_SPLIT_OUT)/selftest/truncated \
	  $(POWER_SPLIT) > $(POWER_SPLIT_OUT)/selftest/truncated.log 2>&1; then \
	  echo "selftest: power-split passed a truncated SAIF"; exit 1; fi
	@grep "^MISS: read_saif .*workload.saif" $(POWER_SPLIT_OUT)/selftest/truncated.log \
	  || { tail -5 $(POWER_SPLIT_OUT)/selftest/truncated.log; echo "selftest: power-split failed, but not on the SAIF"; exit 1; }
	@spef=$(basename $(POWER_SPLIT_NETLIST)).spef; \
	index=$$(awk '$$1 == "*NAME_MAP" { names = 1; next } names && $$2 == "core_clk" { print $$1; exit }' $$spef); \
	test -n "$$index" || { echo "selftest: core_clk is not in $$spef"; exit 1; }; \
	awk -v net="$$index" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $$spef > $(POWER_SPLIT_OUT)/selftest/no_clock_net.spef
	@if POWER_NETLIST=$(POWER_SPLIT_NETLIST) POWER_SPEF=$(POWER_SPLIT_OUT)/selftest/no_clock_net.spef \
	  POWER_SAIF_DIR=$(POWER_SPLIT_SAIF) POWER_OUT=$(POWER_SPLIT_OUT)/selftest/no_clock_net \
	  $(POWER_SPLIT) > $(POWER_SPLIT_OUT)/selftest/no_clock_net.log 2>&1; then \
	  echo "selftest: power-split passed a SPEF without the core_clk net"; exit 1; fi
	@grep "^MISS: .*loaded drivers without parasitics (.*core_clk" $(POWER_SPLIT_OUT)/selftest/no_clock_net.log \
	  || { tail -5 $(POWER_SPLIT_OUT)/selftest/no_clock_net.log; echo "selftest: power-split failed, but not on core_clk"; exit 1; }
	@if POWER_NETLIST=$(POWER_SPLIT_NETLIST) POWER_SPEF=$(POWER_SPLIT_OUT)/selftest/missing.spef \
	  POWER_SAIF_DIR=$(POWER_SPLIT_SAIF) POWER_OUT=$(POWER_SPLIT_OUT)/selftest/no_spef \
	  $(POWER_SPLIT) > $(POWER_SPLIT_OUT)/selftest/no_spef.log 2>&1; then \
	  echo "selftest: power-split passed without a SPEF"; exit 1; fi
	@grep "^MISS: input .*missing.spef is missing" $(POWER_SPLIT_OUT)/selftest/no_spef.log \
	  || { tail -5 $(POWER_SPLIT_OUT)/selftest/no_spef.log; echo "selftest: power-split failed, but not on the SPEF"; exit 1; }
	@echo "selftest: power-split rejects a truncated SAIF, a SPEF without core_clk and a missing SPEF"

# POWER AT THE TREE STAGE
# The ratios and their split on the tree stage's netlist, with parasitics
# from placement estimates, before routing.
POWER_CTS_OUT := build/checks/power_cts

.PHONY: power-cts
power-cts: $(CHECK_CELLS) $(FLOW_OUT)/cts.odb
	CHECK_JOBS=$(CHECK_JOBS) CELL_MODELS=$(CHECK_CELLS) NETLIST=$(FLOW_OUT)/cts.v SPEF=$(FLOW_OUT)/cts.spef \
	  CHECK_OUT=$(POWER_CTS_OUT)/ratios POWER_BUILD=$(POWER_CTS_OUT)/ratios/obj bash scripts/power_ratios.sh check; \
	  status=$$?; \
	  $(MAKE) power-split NETLIST=$(FLOW_OUT)/cts.v POWER_SPLIT_SAIF=$(POWER_CTS_OUT)/ratios \
	    POWER_SPLIT_OUT=$(POWER_CTS_OUT)/split || exit 1; \
	  exit $$status
