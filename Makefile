FLOW_OUT ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BINS ?= 8
SDC_FILE := constraints/emr_demod.sdc
CORE_PERIOD_NS := 6.944

export FLOW_OUT BINS SDC_FILE
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
PYTHON_EXE ?= /opt/eda/bin/python3
SETUP := flow/setup.tcl

# Each stage logs to $(FLOW_OUT)/logs and adds its runtime to runtimes.txt.
define run_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_OUT)/logs/runtimes.txt; \
	else \
	  tail -30 $(FLOW_OUT)/logs/$(1).log; echo "$(1) failed, see $(FLOW_OUT)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: all synth floorplan pdn global_place place picture flow-ci \
  check-sdc check-floorplan check-floorplan-selftest check-spares check-spares-selftest clean-flow \
  bench bench-bins6 ci early signoff handoff

all: place

# FLOW STAGES
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
global_place: $(FLOW_OUT)/global_place.odb
place: $(FLOW_OUT)/place.odb picture

$(FLOW_OUT)/synth.v: flow/synth.tcl $(RTL_FILES)
	$(call run_stage,synth,RTL_FILES="$(RTL_FILES)" CORE_PERIOD_NS=$(CORE_PERIOD_NS) yosys -c flow/synth.tcl)
	@grep -A12 "^CELLS" $(FLOW_OUT)/reports/synth_cells.txt

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/synth.v flow/floorplan.tcl $(SETUP) $(SDC_FILE)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@cat $(FLOW_OUT)/reports/floorplan.txt

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/floorplan.odb flow/pdn.tcl $(SETUP)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_OUT)/global_place.odb: $(FLOW_OUT)/pdn.odb flow/global_place.tcl flow/scan_chains.tcl flow/fanout.tcl $(SETUP) $(SDC_FILE)
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)
	@cat $(FLOW_OUT)/reports/scan_chains.txt

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/global_place.odb flow/place.tcl flow/fanout.tcl flow/clocks.tcl $(SETUP) $(SDC_FILE)
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	@cat $(FLOW_OUT)/reports/place_timing.txt

picture: $(FLOW_OUT)/place.png

$(FLOW_OUT)/place.png: $(FLOW_OUT)/place.odb flow/layout_image.py
	$(call run_stage,picture,$(PYTHON_EXE) flow/layout_image.py $(FLOW_OUT)/place.def $@)

# CHECKS
# CI runs the flow through global placement, then these.
flow-ci: global_place check-sdc check-floorplan

check-sdc: $(FLOW_OUT)/global_place.odb
	$(call run_stage,check_sdc_func,CHECK_MODE=func $(OPENROAD) flow/check_sdc.tcl)
	$(call run_stage,check_sdc_shift,CHECK_MODE=shift $(OPENROAD) flow/check_sdc.tcl)

check-floorplan: $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/global_place.odb
	CHECK_STAGE=floorplan CHECK_DESIGN=$(FLOW_OUT)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=global_place CHECK_DESIGN=$(FLOW_OUT)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f $(FLOW_OUT)/place.odb ]; then \
	  CHECK_STAGE=place CHECK_DESIGN=$(FLOW_OUT)/place.odb $(OPENROAD) scripts/check_floorplan.tcl; fi

# The check must reject a floorplan with one macro turned the wrong way.
check-floorplan-selftest: $(FLOW_OUT)/floorplan.odb
	@mkdir -p $(FLOW_OUT)/selftest
	echo 'read_db $(FLOW_OUT)/floorplan.odb; write_def $(FLOW_OUT)/selftest/good.def' \
	  | $(OPENROAD) > $(FLOW_OUT)/selftest/write_def.log
	sed -E '/^ *- [^ ]*delay0[^ ]* RM_IHPSG13/ s/\) FS ;/) N ;/' $(FLOW_OUT)/selftest/good.def \
	  > $(FLOW_OUT)/selftest/rotated.def
	@! cmp -s $(FLOW_OUT)/selftest/good.def $(FLOW_OUT)/selftest/rotated.def \
	  || { echo "selftest: the bad DEF equals the good one"; exit 1; }
	CHECK_STAGE=floorplan CHECK_DESIGN=$(FLOW_OUT)/selftest/good.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/selftest/good.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/selftest/good.log; echo "selftest: the good DEF fails"; exit 1; }
	@if CHECK_STAGE=floorplan CHECK_DESIGN=$(FLOW_OUT)/selftest/rotated.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/selftest/rotated.log 2>&1; then \
	  echo "selftest: the rotated macro was not caught"; exit 1; fi
	@grep "^MISS" $(FLOW_OUT)/selftest/rotated.log
	@echo "selftest: the check rejects the rotated macro"

# With the spares in place: the constrained check in both modes and the
# floorplan and chain check, on the database of the spares stage.
check-spares: $(FLOW_OUT)/spares.odb
	$(call run_stage,check_sdc_spares_func,CHECK_STAGE=spares CHECK_MODE=func $(OPENROAD) flow/check_sdc.tcl)
	$(call run_stage,check_sdc_spares_shift,CHECK_STAGE=spares CHECK_MODE=shift $(OPENROAD) flow/check_sdc.tcl)
	CHECK_STAGE=spares CHECK_DESIGN=$(FLOW_OUT)/spares.odb $(OPENROAD) scripts/check_floorplan.tcl

# Both checks must still reject a functional flop that is unclocked and out
# of its chain beside the spares, which they set apart by name.
check-spares-selftest: $(FLOW_OUT)/spares.odb
	@mkdir -p $(FLOW_OUT)/selftest/unchained/reports
	CHECK_INPUT=$(FLOW_OUT)/spares.odb SELFTEST_OUTPUT=$(FLOW_OUT)/selftest/unchained/spares.odb \
	  $(OPENROAD) scripts/selftest/unchained_flop.tcl > $(FLOW_OUT)/selftest/unchained_plant.log 2>&1 \
	  || { tail -5 $(FLOW_OUT)/selftest/unchained_plant.log; exit 1; }
	@grep "^planted" $(FLOW_OUT)/selftest/unchained_plant.log
	@if FLOW_OUT=$(FLOW_OUT)/selftest/unchained CHECK_STAGE=spares CHECK_MODE=func $(OPENROAD) flow/check_sdc.tcl \
	  > $(FLOW_OUT)/selftest/unchained_sdc.log 2>&1; then \
	  echo "selftest: the constrained check passed an unclocked flop"; exit 1; fi
	@grep -q "unclocked" $(FLOW_OUT)/selftest/unchained_sdc.log \
	  || { tail -8 $(FLOW_OUT)/selftest/unchained_sdc.log; echo "selftest: the constrained check failed, but not on the clock"; exit 1; }
	@if CHECK_STAGE=spares CHECK_DESIGN=$(FLOW_OUT)/selftest/unchained/spares.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/selftest/unchained_floorplan.log 2>&1; then \
	  echo "selftest: the floorplan check passed an unchained flop"; exit 1; fi
	@grep "MISS: 1 scan flops are on no chain" $(FLOW_OUT)/selftest/unchained_floorplan.log \
	  || { tail -8 $(FLOW_OUT)/selftest/unchained_floorplan.log; echo "selftest: the floorplan check missed the unchained flop"; exit 1; }
	@echo "selftest: both checks reject an unclocked, unchained flop beside the spares"

clean-flow:
	rm -rf $(FLOW_OUT)

include flow/backend.mk
include flow/top.mk
include scripts/checks.mk
include scripts/power.mk
include formal/formal.mk
include formal/mutants/mutants.mk
include scripts/test_enable.mk

# SIGN-OFF
# The signoff command judges what the flow built; each partial run has its
# own output folder, since a run empties its folder first.
SIGNOFF := signoff run signoff/emr_demod.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# The bench at BINS = 6 runs on a copy of the sources with that default.
BINS6_TREE := build/bins6
bench-bins6:
	rm -rf $(BINS6_TREE) && mkdir -p $(BINS6_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(BINS6_TREE)
	sed -i 's/parameter int BINS = 8/parameter int BINS = 6/' $(BINS6_TREE)/rtl/emr_demod.sv
	grep -q 'parameter int BINS = 6' $(BINS6_TREE)/rtl/emr_demod.sv
	cd $(BINS6_TREE) && $(SIGNOFF) --only design,bench --out $(CURDIR)/build/signoff/bench6 -j $(SIGNOFF_JOBS)
	@grep -q '"bench_bins_per_channel": 6' build/signoff/bench6/report.json \
	  || { echo "bench-bins6: the bench did not run at BINS = 6"; exit 1; }

early: $(FLOW_OUT)/global_place.odb
	$(SIGNOFF) --early $(FLOW_OUT)/global_place.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

# CI: the function checks, the flow through global placement with its own
# checks, the spares stage with its checks, the covering proof, the
# covering assertions from random starts, the test-enable check, and the
# early constraint check on the placed database.
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_JOBS)
	$(MAKE) bench-bins6
	$(MAKE) flow-ci
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-spares
	$(MAKE) check-spares-selftest
	$(MAKE) prove-covering
	$(MAKE) covering-random-start
	$(MAKE) test-enable
	$(MAKE) early

# The whole flow to GDS, the hand-off views, the full sign-off run and the
# project's own checks. It takes hours, so it runs outside CI.
handoff: finish views

# Every check runs whatever the ones before it gave; the target fails at
# the end if any of them failed.
signoff: handoff
	@failed=""; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) -k backend-checks || failed="$$failed backend-checks"; \
	$(MAKE) top-check || failed="$$failed top-check"; \
	$(MAKE) -k project-checks NETLIST=$(FLOW_OUT)/final.v || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
