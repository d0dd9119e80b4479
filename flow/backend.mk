# BACK END
# Each stage starts from the database that the stage before saved.
OPENROAD ?= openroad -no_init -exit
PYTHON_EXE ?= /opt/eda/bin/python3
BACKEND_TCL := flow/setup.tcl flow/corners.tcl
VIEWS := $(FLOW_OUT)/views
SELFTEST := $(FLOW_OUT)/selftest

.PHONY: scan spares cts route route_fix finish views backend-checks backend-selftests \
  clock-report hold-buffers gated-flops check-topmetal utilization enable-tree reset-arcs \
  selftest-clock-report selftest-hold-buffers selftest-gated-flops selftest-enable-tree \
  selftest-check-topmetal selftest-utilization selftest-check-abstract selftest-compare-liberty \
  selftest-reset-arcs

scan: $(FLOW_OUT)/scan.odb
spares: $(FLOW_OUT)/spares.odb
cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/route.odb
route_fix: $(FLOW_OUT)/route_fix.odb
finish: $(FLOW_OUT)/final.gds
views: $(VIEWS)/emr_demod.lef $(VIEWS)/emr_demod_slow.lib $(VIEWS)/emr_demod_fast.lib \
  $(VIEWS)/emr_demod_func.sdc $(VIEWS)/emr_demod_shift.sdc
	$(call run_stage,check_abstract,CHECK_LEF=$(VIEWS)/emr_demod.lef CHECK_INPUT=$(FLOW_OUT)/final.odb \
	  $(OPENROAD) scripts/check_abstract.tcl)
	@cat $(FLOW_OUT)/reports/check_abstract.txt
	$(call run_stage,compare_liberty_slow,CHECK_CORNER=slow $(OPENROAD) scripts/compare_liberty.tcl)
	$(call run_stage,compare_liberty_fast,CHECK_CORNER=fast $(OPENROAD) scripts/compare_liberty.tcl)
	@cat $(FLOW_OUT)/reports/compare_liberty_slow.txt $(FLOW_OUT)/reports/compare_liberty_fast.txt

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/place.odb flow/scan.tcl $(BACKEND_TCL) $(SDC_FILE)
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)
	@cat $(FLOW_OUT)/reports/scan.txt

# Spare clusters in free sites after the logic's detailed placement, before
# the tree.
$(FLOW_OUT)/spares.odb: $(FLOW_OUT)/scan.odb flow/spares.tcl flow/clocks.tcl $(BACKEND_TCL)
	$(call run_stage,spares,$(OPENROAD) flow/spares.tcl)
	@head -1 $(FLOW_OUT)/reports/spares.txt

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/spares.odb flow/cts.tcl flow/clocks.tcl flow/fanout.tcl flow/reset_paths.tcl $(BACKEND_TCL) \
  $(SDC_FILE)
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(FLOW_OUT)/reports/cts_sram_taps.txt $(FLOW_OUT)/reports/cts_balance.txt \
	  $(FLOW_OUT)/reports/cts_timing.txt

# First routes, then two rounds of extraction and repair on it.
$(FLOW_OUT)/route.odb: $(FLOW_OUT)/cts.odb flow/route.tcl flow/route_eco.tcl flow/routing.tcl flow/extract.tcl flow/fanout.tcl \
  flow/clocks.tcl flow/reset_paths.tcl $(BACKEND_TCL) $(SDC_FILE)
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)
	@cat $(FLOW_OUT)/reports/route_repaired_timing.txt $(FLOW_OUT)/reports/route_first_summary.txt
	$(call run_stage,route_extract,EXTRACT_INPUT=$(FLOW_OUT)/route_first.odb \
	  EXTRACT_OUTPUT=$(FLOW_OUT)/route_first.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage,route_eco,ECO_FROM=route_first ECO_TO=route_eco $(OPENROAD) flow/route_eco.tcl)
	@cat $(FLOW_OUT)/reports/route_eco_extracted_timing.txt $(FLOW_OUT)/reports/route_eco_summary.txt
	$(call run_stage,route_eco_extract,EXTRACT_INPUT=$(FLOW_OUT)/route_eco.odb \
	  EXTRACT_OUTPUT=$(FLOW_OUT)/route_eco.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage,route_eco2,ECO_FROM=route_eco ECO_TO=route $(OPENROAD) flow/route_eco.tcl)
	@cat $(FLOW_OUT)/reports/route_extracted_timing.txt $(FLOW_OUT)/reports/route_summary.txt

# A last round on the routed database's extracted parasitics: strong
# buffers beside weak drivers on the paths that still miss, then repair.
$(FLOW_OUT)/route_fix.odb: $(FLOW_OUT)/route.odb flow/route_fix.tcl flow/extract.tcl flow/routing.tcl flow/fanout.tcl \
  flow/clocks.tcl flow/reset_paths.tcl $(BACKEND_TCL) $(SDC_FILE)
	$(call run_stage,route_fix_extract,EXTRACT_INPUT=$(FLOW_OUT)/route.odb \
	  EXTRACT_OUTPUT=$(FLOW_OUT)/route.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage,route_fix,$(OPENROAD) flow/route_fix.tcl)
	@cat $(FLOW_OUT)/reports/route_fix_buffers.txt $(FLOW_OUT)/reports/route_fix_summary.txt

# The final database, DEF, netlist, parasitics, GDS and layout picture.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/route_fix.odb flow/finish.tcl flow/clocks.tcl flow/stream_gds.py flow/layout_picture.py \
  flow/layout_image.py \
  $(BACKEND_TCL) $(SDC_FILE)
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)
	@cat $(FLOW_OUT)/reports/final_timing.txt

# The abstract comes with the netlist, the GDS and the parasitics of both RC
# corners. Each timing model is written in a session of its own corner, and
# the constraints in a session of their own mode. The views target then
# checks the abstract and compares each model with the block's own timing.
$(VIEWS)/emr_demod.lef: $(FLOW_OUT)/final.gds flow/views.tcl
	$(call run_stage,views_abstract,VIEW=abstract $(OPENROAD) flow/views.tcl)

$(VIEWS)/emr_demod_%.lib: $(FLOW_OUT)/final.gds flow/views.tcl $(SDC_FILE)
	$(call run_stage,views_$*,VIEW=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/emr_demod_%.sdc: $(FLOW_OUT)/final.gds flow/views.tcl $(SDC_FILE)
	$(call run_stage,views_$*,VIEW=$* $(OPENROAD) flow/views.tcl)

# CHECKS
backend-checks: clock-report hold-buffers gated-flops check-topmetal utilization enable-tree reset-arcs

clock-report: $(FLOW_OUT)/final.gds
	CHECK_INPUT=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/clock_report.tcl > $(FLOW_OUT)/logs/clock_report.log 2>&1 \
	  || { cat $(FLOW_OUT)/reports/clock_report.txt; tail -5 $(FLOW_OUT)/logs/clock_report.log; exit 1; }
	@cat $(FLOW_OUT)/reports/clock_report.txt

hold-buffers: $(FLOW_OUT)/final.gds
	CHECK_INPUT=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/hold_buffers.tcl > $(FLOW_OUT)/logs/hold_buffers.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/hold_buffers.log; exit 1; }
	@cat $(FLOW_OUT)/reports/hold_buffers.txt

gated-flops: $(FLOW_OUT)/final.gds
	CHECK_INPUT=$(FLOW_OUT)/final.v $(OPENROAD) scripts/gated_flops.tcl > $(FLOW_OUT)/logs/gated_flops.log 2>&1 \
	  || { tail -8 $(FLOW_OUT)/logs/gated_flops.log; exit 1; }
	@cat $(FLOW_OUT)/reports/gated_flops.txt

enable-tree: $(FLOW_OUT)/final.gds
	CHECK_INPUT=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/enable_tree.tcl > $(FLOW_OUT)/logs/enable_tree.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/enable_tree.log; exit 1; }

# Reset assertion through the flops' set and clear arcs, one session for
# each corner.
reset-arcs: $(FLOW_OUT)/final.gds
	CHECK_INPUT=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/reset_arcs.tcl > $(FLOW_OUT)/logs/reset_arcs.log 2>&1 \
	  || { cat $(FLOW_OUT)/reports/reset_arcs.txt; tail -5 $(FLOW_OUT)/logs/reset_arcs.log; exit 1; }
	@cat $(FLOW_OUT)/reports/reset_arcs.txt

check-topmetal: $(FLOW_OUT)/final.gds
	$(PYTHON_EXE) scripts/check_topmetal.py $(FLOW_OUT)/final.gds $(FLOW_OUT)/reports/check_topmetal.txt

utilization: $(FLOW_OUT)/final.gds
	CHECK_INPUT=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/utilization.tcl > $(FLOW_OUT)/logs/utilization.log 2>&1 \
	  || { tail -12 $(FLOW_OUT)/logs/utilization.log; exit 1; }
	@cat $(FLOW_OUT)/reports/utilization.txt

# SELF-TESTS
# Each check must reject a copy of the layout with one fault planted in it.
# The copies and the checks' reports stay under $(SELFTEST).
backend-selftests: selftest-clock-report selftest-hold-buffers selftest-gated-flops selftest-enable-tree \
  selftest-check-topmetal selftest-utilization selftest-check-abstract selftest-compare-liberty \
  selftest-reset-arcs

# expect_failure name, command: the check must exit non-zero.
define expect_failure
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  tail -12 $(SELFTEST)/$(1).log; echo "selftest: $(1) passed the planted fault"; exit 1; fi
endef

selftest-clock-report: $(FLOW_OUT)/final.gds
	@mkdir -p $(SELFTEST)/reports
	CHECK_INPUT=$(FLOW_OUT)/final.odb SELFTEST_OUTPUT=$(SELFTEST)/late_sram_clock.odb \
	  $(OPENROAD) scripts/selftest/late_sram_clock.tcl > $(SELFTEST)/late_sram_clock.log 2>&1
	$(call expect_failure,clock_report,CHECK_INPUT=$(SELFTEST)/late_sram_clock.odb FLOW_OUT=$(SELFTEST) \
	  $(OPENROAD) scripts/clock_report.tcl)
	@grep "trails its read data registers" $(SELFTEST)/reports/clock_report.txt \
	  || { echo "selftest: clock_report missed the late SRAM clock"; exit 1; }
	@echo "selftest: clock_report rejects an SRAM clock that trails its read data registers"

selftest-hold-buffers: $(FLOW_OUT)/final.gds
	@mkdir -p $(SELFTEST)/reports
	CHECK_INPUT=$(FLOW_OUT)/final.odb SELFTEST_OUTPUT=$(SELFTEST)/extra_hold_cells.odb \
	  $(OPENROAD) scripts/selftest/extra_hold_cells.tcl > $(SELFTEST)/extra_hold_cells.log 2>&1
	$(call expect_failure,hold_buffers,CHECK_INPUT=$(SELFTEST)/extra_hold_cells.odb FLOW_OUT=$(SELFTEST) \
	  $(OPENROAD) scripts/hold_buffers.tcl)
	@grep "FAIL" $(SELFTEST)/reports/hold_buffers.txt
	@echo "selftest: hold_buffers rejects two delay cells on every SRAM input"

selftest-enable-tree: $(FLOW_OUT)/final.gds
	@mkdir -p $(SELFTEST)/reports
	CHECK_INPUT=$(FLOW_OUT)/final.odb SELFTEST_OUTPUT=$(SELFTEST)/stray_enable_buffer.odb \
	  $(OPENROAD) scripts/selftest/stray_enable_buffer.tcl > $(SELFTEST)/stray_enable_buffer.log 2>&1
	$(call expect_failure,enable_tree,CHECK_INPUT=$(SELFTEST)/stray_enable_buffer.odb FLOW_OUT=$(SELFTEST) \
	  $(OPENROAD) scripts/enable_tree.tcl)
	@grep "fanout_planted" $(SELFTEST)/reports/enable_tree.txt
	@echo "selftest: enable_tree rejects a buffer strung below the test-enable tree"

# Delay cells after core_ack. The copy is timed on the original parasitics,
# so the planted nets carry pin loads only.
selftest-reset-arcs: $(FLOW_OUT)/final.gds
	@mkdir -p $(SELFTEST)/reports
	CHECK_INPUT=$(FLOW_OUT)/final.odb SELFTEST_OUTPUT=$(SELFTEST)/slow_reset_path.odb \
	  $(OPENROAD) scripts/selftest/slow_reset_path.tcl > $(SELFTEST)/slow_reset_path.log 2>&1
	$(call expect_failure,reset_arcs,CHECK_INPUT=$(SELFTEST)/slow_reset_path.odb CHECK_PARASITICS=$(FLOW_OUT)/final \
	  FLOW_OUT=$(SELFTEST) $(OPENROAD) scripts/reset_arcs.tcl)
	@grep "MISS core reset into axi_clk, setup: .* through u_registers.core_ack" $(SELFTEST)/reports/reset_arcs.txt \
	  || { echo "selftest: reset_arcs missed the slow clear path of core_ack"; exit 1; }
	@echo "selftest: reset_arcs rejects a slow clear path from core_ack into axi_clk"

# Every flop's clock pin is moved onto the clock port, past its gate.
selftest-gated-flops: $(FLOW_OUT)/final.gds
	@mkdir -p $(SELFTEST)/reports
	sed -E 's/\.CLK\([^)]*\)/.CLK(core_clk)/g' $(FLOW_OUT)/final.v > $(SELFTEST)/ungated.v
	$(call expect_failure,gated_flops,CHECK_INPUT=$(SELFTEST)/ungated.v FLOW_OUT=$(SELFTEST) \
	  $(OPENROAD) scripts/gated_flops.tcl)
	@grep "FAIL" $(SELFTEST)/reports/gated_flops.txt
	@echo "selftest: gated_flops rejects a netlist whose flops bypass their clock gates"

selftest-check-topmetal: $(FLOW_OUT)/final.gds
	@mkdir -p $(SELFTEST)/reports
	$(PYTHON_EXE) scripts/selftest/topmetal_lines.py $(FLOW_OUT)/final.gds $(SELFTEST)/topmetal_lines.gds
	$(call expect_failure,check_topmetal,$(PYTHON_EXE) scripts/check_topmetal.py $(SELFTEST)/topmetal_lines.gds \
	  $(SELFTEST)/reports/check_topmetal.txt)
	@grep -q "TM2.bR markers [1-9]" $(SELFTEST)/reports/check_topmetal.txt \
	  || { echo "selftest: check_topmetal did not measure TM2.bR"; exit 1; }
	@grep "TM2.bR\|FAIL" $(SELFTEST)/reports/check_topmetal.txt
	@echo "selftest: check_topmetal rejects TopMetal2 lines that break TM2.bR"

# The die becomes a square in a copy of the DEF.
selftest-utilization: $(FLOW_OUT)/final.gds
	@mkdir -p $(SELFTEST)/reports
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) [0-9]+ \)/DIEAREA ( 0 0 ) ( \1 \1 )/' $(FLOW_OUT)/final.def \
	  > $(SELFTEST)/square.def
	@! cmp -s $(FLOW_OUT)/final.def $(SELFTEST)/square.def || { echo "selftest: the DEF was not changed"; exit 1; }
	$(call expect_failure,utilization,CHECK_INPUT=$(SELFTEST)/square.def FLOW_OUT=$(SELFTEST) \
	  $(OPENROAD) scripts/utilization.tcl)
	@grep "MISS" $(SELFTEST)/reports/utilization.txt
	@echo "selftest: utilization rejects a square outline"

# One copy of the abstract has its TopMetal1 obstruction on TopMetal2, and
# another has fe_strobe 4 um in from the west edge.
selftest-check-abstract: $(VIEWS)/emr_demod.lef
	@mkdir -p $(SELFTEST)/reports
	sed '/^  OBS$$/,/^  END$$/ s/LAYER TopMetal1 ;/LAYER TopMetal2 ;/' $(VIEWS)/emr_demod.lef > $(SELFTEST)/topmetal2.lef
	sed -E '/^  PIN fe_strobe$$/,/^  END fe_strobe$$/ s/RECT  0 ([0-9.]+) 0.72 /RECT  4 \1 4.72 /' $(VIEWS)/emr_demod.lef \
	  > $(SELFTEST)/inland_pin.lef
	@! cmp -s $(VIEWS)/emr_demod.lef $(SELFTEST)/topmetal2.lef || { echo "selftest: no obstruction was moved"; exit 1; }
	@! cmp -s $(VIEWS)/emr_demod.lef $(SELFTEST)/inland_pin.lef || { echo "selftest: fe_strobe was not moved"; exit 1; }
	$(call expect_failure,check_abstract_topmetal2,CHECK_LEF=$(SELFTEST)/topmetal2.lef \
	  CHECK_INPUT=$(FLOW_OUT)/final.odb FLOW_OUT=$(SELFTEST) $(OPENROAD) scripts/check_abstract.tcl)
	@grep "MISS obstruction on TopMetal2" $(SELFTEST)/reports/check_abstract.txt
	@grep "MISS no obstruction on TopMetal1" $(SELFTEST)/reports/check_abstract.txt
	$(call expect_failure,check_abstract_inland_pin,CHECK_LEF=$(SELFTEST)/inland_pin.lef \
	  CHECK_INPUT=$(FLOW_OUT)/final.odb FLOW_OUT=$(SELFTEST) $(OPENROAD) scripts/check_abstract.tcl)
	@grep "MISS pin fe_strobe does not touch the west edge" $(SELFTEST)/reports/check_abstract.txt
	@echo "selftest: check_abstract rejects an obstruction on TopMetal2 and a pin off its edge"

# The fast model is compared as the slow one, and a copy of the slow model
# loses the hold arc of s_axi_wdata[7].
selftest-compare-liberty: $(VIEWS)/emr_demod_slow.lib $(VIEWS)/emr_demod_fast.lib
	@mkdir -p $(SELFTEST)/reports
	sed '/pin("s_axi_wdata\[7\]")/,/hold_rising/ s/timing_type : hold_rising;/timing_type : non_seq_hold_rising;/' \
	  $(VIEWS)/emr_demod_slow.lib > $(SELFTEST)/no_hold_arc.lib
	@! cmp -s $(VIEWS)/emr_demod_slow.lib $(SELFTEST)/no_hold_arc.lib || { echo "selftest: no hold arc was removed"; exit 1; }
	$(call expect_failure,compare_liberty_swapped,CHECK_CORNER=slow CHECK_LIBERTY=$(VIEWS)/emr_demod_fast.lib \
	  CHECK_INPUT=$(FLOW_OUT)/final.odb FLOW_OUT=$(SELFTEST) $(OPENROAD) scripts/compare_liberty.tcl)
	@grep -m1 "left after uncertainty and derates" $(SELFTEST)/reports/compare_liberty_slow.txt
	$(call expect_failure,compare_liberty_no_hold_arc,CHECK_CORNER=slow CHECK_LIBERTY=$(SELFTEST)/no_hold_arc.lib \
	  CHECK_INPUT=$(FLOW_OUT)/final.odb FLOW_OUT=$(SELFTEST) $(OPENROAD) scripts/compare_liberty.tcl)
	@grep "MISS s_axi_wdata\[7\]: the model has no hold_rising arc" $(SELFTEST)/reports/compare_liberty_slow.txt
	@echo "selftest: compare_liberty rejects the fast model as the slow one and a model without a hold arc"
