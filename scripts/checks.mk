# PROJECT CHECKS
# Scan shift through every chain, four-state reset check of the RTL, and the
# power ratios of the search workloads. Each reads what the flow has built so
# far and fails when it is missing. NETLIST=... picks another netlist for
# scan-shift and power-ratios.
CHECKS_OUT := build/checks
CHECK_JOBS ?= 4
CHECK_CELLS := $(CHECKS_OUT)/cells.v
CHECK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_ENV := CHECK_JOBS=$(CHECK_JOBS) CELL_MODELS=$(CHECK_CELLS) NETLIST="$(NETLIST)"

.PHONY: project-checks project-selftests scan-shift xcheck power-ratios \
  selftest-scan-shift selftest-xcheck selftest-power-ratios
.NOTPARALLEL: project-checks project-selftests

project-checks: scan-shift xcheck power-ratios power-split prove-covering test-enable prove-mutants \
  covering-random-start

project-selftests: selftest-scan-shift selftest-xcheck selftest-power-ratios selftest-power-split selftest-covering \
  prove-covering-selftest selftest-test-enable prove-mutants-selftest selftest-covering-random-start

# Gate-level simulation models of the kit's cells, from Liberty. The latch
# clock gates are missing there and come from scripts/scan_shift_gate.v.
$(CHECK_CELLS): $(CHECK_LIBERTY)
	@mkdir -p $(CHECKS_OUT)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_LIBERTY); write_verilog -noattr $@"

scan-shift: $(CHECK_CELLS)
	$(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/scan_shift bash scripts/scan_shift.sh check

xcheck:
	CHECK_OUT=$(CHECKS_OUT)/xcheck bash scripts/xcheck.sh

power-ratios: $(CHECK_CELLS)
	$(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/power_ratios bash scripts/power_ratios.sh check

# SELF-TESTS
# Each check must reject a copy with one fault planted in it.

# Two flops of chain 2 trade scan inputs, in another copy the scan-mode gate
# of fe_tx_en is opened, and in a third one flop is left out of chain 3.
selftest-scan-shift: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_OUT)/selftest_swapped $(CHECKS_OUT)/selftest_ungated
	$(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/scan_shift bash scripts/scan_shift.sh plant \
	  $(CHECKS_OUT)/selftest_swapped/netlist.v
	@if $(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/selftest_swapped bash scripts/scan_shift.sh check \
	  $(CHECKS_OUT)/selftest_swapped/netlist.v > $(CHECKS_OUT)/selftest_swapped/check.log 2>&1; then \
	  echo "selftest: scan-shift passed the swapped chain"; exit 1; fi
	@grep "MISS: pattern out after" $(CHECKS_OUT)/selftest_swapped/check.log \
	  || { tail -20 $(CHECKS_OUT)/selftest_swapped/check.log; echo "selftest: the simulation missed the short chain"; exit 1; }
	$(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/scan_shift bash scripts/scan_shift.sh plant-hold \
	  $(CHECKS_OUT)/selftest_ungated/netlist.v
	@if $(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/selftest_ungated bash scripts/scan_shift.sh check \
	  $(CHECKS_OUT)/selftest_ungated/netlist.v > $(CHECKS_OUT)/selftest_ungated/check.log 2>&1; then \
	  echo "selftest: scan-shift passed the ungated fe_tx_en"; exit 1; fi
	@grep -m1 "high in scan mode: fe_tx_en" $(CHECKS_OUT)/selftest_ungated/check.log \
	  || { tail -20 $(CHECKS_OUT)/selftest_ungated/check.log; echo "selftest: the simulation missed fe_tx_en"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/selftest_unchained
	$(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/scan_shift bash scripts/scan_shift.sh plant-unchained \
	  $(CHECKS_OUT)/selftest_unchained/netlist.v
	@if $(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/selftest_unchained bash scripts/scan_shift.sh check \
	  $(CHECKS_OUT)/selftest_unchained/netlist.v > $(CHECKS_OUT)/selftest_unchained/check.log 2>&1; then \
	  echo "selftest: scan-shift passed the unchained flop"; exit 1; fi
	@grep "MISS: 1 scan flops are in no chain" $(CHECKS_OUT)/selftest_unchained/check.log \
	  || { tail -20 $(CHECKS_OUT)/selftest_unchained/check.log; echo "selftest: the trace missed the unchained flop"; exit 1; }
	@echo "selftest: scan-shift rejects a swapped chain, an ungated fe_tx_en and an unchained flop beside the spares"

# s_axi_awready loses its reset, so it holds X while the AXI side idles.
selftest-xcheck:
	@mkdir -p $(CHECKS_OUT)/selftest_unreset
	sed '0,/^\s*s_axi_awready\s*<=\s*1.b0;/{//d}' rtl/emr_axi_frontend.sv \
	  > $(CHECKS_OUT)/selftest_unreset/emr_axi_frontend.sv
	@! cmp -s rtl/emr_axi_frontend.sv $(CHECKS_OUT)/selftest_unreset/emr_axi_frontend.sv \
	  || { echo "selftest: no reset of s_axi_awready was found to remove"; exit 1; }
	@if CHECK_OUT=$(CHECKS_OUT)/selftest_unreset bash scripts/xcheck.sh \
	  rtl/emr_axi_frontend.sv=$(CHECKS_OUT)/selftest_unreset/emr_axi_frontend.sv \
	  > $(CHECKS_OUT)/selftest_unreset/check.log 2>&1; then \
	  echo "selftest: xcheck passed the missing reset"; exit 1; fi
	@grep "s_axi_awready .*MISS: X or Z" $(CHECKS_OUT)/selftest_unreset/check.log \
	  || { tail -12 $(CHECKS_OUT)/selftest_unreset/check.log; echo "selftest: xcheck did not fail on s_axi_awready"; exit 1; }
	@echo "selftest: xcheck rejects an output register without reset"

# The fine-scan activity is taken in stop mode, before the first commit.
selftest-power-ratios: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_OUT)/selftest_idle
	@if $(CHECK_ENV) CHECK_OUT=$(CHECKS_OUT)/selftest_idle bash scripts/power_ratios.sh idle-fine \
	  > $(CHECKS_OUT)/selftest_idle/check.log 2>&1; then \
	  echo "selftest: power-ratios passed an idle fine-scan window"; exit 1; fi
	@grep "/ fine .*MISS$$" $(CHECKS_OUT)/selftest_idle/check.log \
	  || { tail -12 $(CHECKS_OUT)/selftest_idle/check.log; echo "selftest: power-ratios failed, but not on a ratio"; exit 1; }
	@echo "selftest: power-ratios rejects ratios over their limits"

# Every clock gate covering assertion must stop its bench run on a copy of
# the RTL with one fault planted against it, and the unmodified copy passes.
.PHONY: selftest-covering
selftest-covering:
	CHECK_JOBS=$(CHECK_JOBS) CHECK_OUT=$(CHECKS_OUT)/covering_selftest bash scripts/covering_selftest.sh

# The covering assertions from random two-state starts: every bench run at
# several seeds, each of which tripped some checks of release 1.1.
.PHONY: covering-random-start selftest-covering-random-start
covering-random-start:
	CHECK_JOBS=$(CHECK_JOBS) CHECK_OUT=$(CHECKS_OUT)/covering_random_start bash scripts/covering_random_start.sh

# The ingress sample gate opens under its closed root gate (the ingress_sample
# fault of selftest-covering), and in another copy the delay-line check loses
# its reset qualifier, so that a random start trips it.
selftest-covering-random-start:
	@mkdir -p $(CHECKS_OUT)/selftest_random_gate $(CHECKS_OUT)/selftest_random_qualifier
	sed '/emr_clock_gate u_sample_gate (/,/gclk/ s/\.enable\( *\)(\(.*\)),$$/.enable\1(\2 | ~root_enable),/' \
	  rtl/emr_ingress.sv > $(CHECKS_OUT)/selftest_random_gate/emr_ingress.sv
	@! cmp -s rtl/emr_ingress.sv $(CHECKS_OUT)/selftest_random_gate/emr_ingress.sv \
	  || { echo "selftest: no sample gate enable was found to open"; exit 1; }
	@if CHECK_JOBS=$(CHECK_JOBS) CHECK_OUT=$(CHECKS_OUT)/selftest_random_gate bash scripts/covering_random_start.sh \
	  rtl/emr_ingress.sv=$(CHECKS_OUT)/selftest_random_gate/emr_ingress.sv \
	  > $(CHECKS_OUT)/selftest_random_gate/check.log 2>&1; then \
	  echo "selftest: covering-random-start passed the open sample gate"; exit 1; fi
	@grep -m1 "ingress sample gate open under the closed root gate" $(CHECKS_OUT)/selftest_random_gate/check.log \
	  || { tail -12 $(CHECKS_OUT)/selftest_random_gate/check.log; \
	  echo "selftest: covering-random-start failed, but not on the sample gate"; exit 1; }
	sed 's/assert ((state_known & (u_delay0\.enable | u_delay1\.enable)$$/assert (((u_delay0.enable | u_delay1.enable)/' \
	  rtl/emr_ingress.sv > $(CHECKS_OUT)/selftest_random_qualifier/emr_ingress.sv
	@! cmp -s rtl/emr_ingress.sv $(CHECKS_OUT)/selftest_random_qualifier/emr_ingress.sv \
	  || { echo "selftest: no qualifier of the delay-line check was found to remove"; exit 1; }
	@if CHECK_JOBS=$(CHECK_JOBS) CHECK_OUT=$(CHECKS_OUT)/selftest_random_qualifier bash scripts/covering_random_start.sh \
	  rtl/emr_ingress.sv=$(CHECKS_OUT)/selftest_random_qualifier/emr_ingress.sv \
	  > $(CHECKS_OUT)/selftest_random_qualifier/check.log 2>&1; then \
	  echo "selftest: covering-random-start passed the unqualified delay-line check"; exit 1; fi
	@grep -m1 "delay-line access with the ingress root gate closed" $(CHECKS_OUT)/selftest_random_qualifier/check.log \
	  || { tail -12 $(CHECKS_OUT)/selftest_random_qualifier/check.log; \
	  echo "selftest: covering-random-start failed, but not on the delay-line check"; exit 1; }
	@echo "selftest: covering-random-start rejects an open sample gate and an unqualified check"
