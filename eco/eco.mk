# METAL-ONLY ECO
# make eco ECO=NAME applies eco/NAME/patch.diff to a copy of the sources,
# synthesizes the copy as the reference netlist, maps the patch onto the
# released layout's spare cells and routes only the nets that it changes.
# ECO_EDITS=FILE takes a written edit list in place of the computed one.
OPENROAD ?= openroad -no_init -exit
PYTHON_EXE ?= /opt/eda/bin/python3
RELEASE_FLOW ?= build/flow
ECO ?=
ECO_DIR = build/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_LOGS = $(ECO_DIR)/logs
ECO_PATCH ?= eco/$(ECO)/patch.diff
ECO_EDITS ?=
ECO_ENV = FLOW_OUT=$(ECO_DIR) ECO_RELEASE=$(RELEASE_FLOW) ECO_EDITS=$(ECO_ROUND_EDITS) PYTHON_EXE=$(PYTHON_EXE)
ECO_SIGNOFF_JOBS ?= 4
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_HOLD_MISSES = $(PYTHON_EXE) -c 'import json, sys; sys.exit(10 if json.load(open(sys.argv[1])) else 0)' \
  $(ECO_DIR)/hold_fixes.json

.PHONY: eco eco-layout eco-signoff eco-selftest eco-patch-selftest

define eco_step
	@mkdir -p $(ECO_LOGS)
	@echo "== eco $(ECO): $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/runtimes.txt; \
	else \
	  tail -30 $(ECO_LOGS)/$(1).log; echo "eco step $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; \
	fi
endef

eco: eco-layout eco-signoff

eco-layout:
	@test -n "$(ECO)" || { echo "make eco needs ECO=NAME"; exit 1; }
	@test -f $(ECO_PATCH) || { echo "no $(ECO_PATCH)"; exit 1; }
	@for file in final.odb final.def final.v final.gds; do \
	  test -f $(RELEASE_FLOW)/$$file || { echo "no released $(RELEASE_FLOW)/$$file"; exit 1; }; done
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_SRC) $(ECO_LOGS) $(ECO_DIR)/synth/reports $(ECO_DIR)/route

# PATCHED COPY
# The copy holds every project file outside build/. A hunk that does not
# apply stops the target.
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_SRC)
	$(call eco_step,patch,patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)))
	$(call eco_step,design,$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_SRC) $(ECO_DIR)/design.json)

# REFERENCE NETLIST
	$(call eco_step,synth,FLOW_OUT=$(ECO_DIR)/synth RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort)" \
	  CORE_PERIOD_NS=$(CORE_PERIOD_NS) yosys -c flow/synth.tcl)

# EDIT LIST
	@if [ -n "$(ECO_EDITS)" ]; then cp $(ECO_EDITS) $(ECO_DIR)/edits.json; \
	  echo "== eco $(ECO): edits from $(ECO_EDITS)"; fi
	@if [ -z "$(ECO_EDITS)" ]; then $(ECO_MAKE) eco-patch-list; fi

# SPARES, ROUTING AND VIEWS
# A second round adds a spare delay cell in front of each endpoint that
# misses hold on a path through a changed net.
	@$(ECO_MAKE) eco-round ECO_ROUND=first ECO_ROUND_EDITS=$(ECO_DIR)/edits.json
	@$(ECO_HOLD_MISSES); status=$$?; \
	if [ $$status -eq 10 ]; then \
	  $(PYTHON_EXE) scripts/eco_hold_edits.py $(ECO_DIR)/edits.json $(ECO_DIR)/spares_used.json \
	    $(ECO_DIR)/hold_fixes.json $(ECO_DIR)/edits_hold.json || exit 1; \
	  $(ECO_MAKE) eco-round ECO_ROUND=hold ECO_ROUND_EDITS=$(ECO_DIR)/edits_hold.json || exit 1; \
	  $(ECO_HOLD_MISSES); status=$$?; \
	  if [ $$status -eq 10 ]; then echo "eco $(ECO): hold misses remain after the delay cells"; exit 1; fi; \
	fi; \
	if [ $$status -ne 0 ]; then echo "eco $(ECO): no readable $(ECO_DIR)/hold_fixes.json"; exit 1; fi

# CHECKS
# Untouched nets, cells, pins and supplies against the release, the masks
# that changed, and the clock report on the ECO's own database.
	$(call eco_step,compare,$(PYTHON_EXE) scripts/eco_compare.py $(RELEASE_FLOW)/final.def \
	  $(RELEASE_FLOW)/final.gds $(ECO_DIR)/eco.def $(ECO_DIR)/eco.gds $(ECO_DIR)/rerouted_nets.txt \
	  $(ECO_DIR)/route/routed.def $(ECO_DIR)/reports/eco_compare.txt)
	@sed -n '1,5p;/^masks changed/p;/^PASS/p;/^FAIL/p' $(ECO_DIR)/reports/eco_compare.txt
	$(call eco_step,clock_report,CHECK_INPUT=$(ECO_DIR)/eco.odb FLOW_OUT=$(ECO_DIR) $(OPENROAD) scripts/clock_report.tcl)
	@cat $(ECO_DIR)/reports/clock_report.txt

# One round of edits from the released database, routing and views. Held
# nets whose wiring lies over a used spare are routed again from the first
# attempt, and each failed attempt releases the held nets that blocked it.
ECO_ROUND ?= first
ECO_ROUND_EDITS ?= $(ECO_DIR)/edits.json

.PHONY: eco-round
eco-round:
	$(call eco_step,edit_$(ECO_ROUND),$(ECO_ENV) $(OPENROAD) flow/eco.tcl)
	@cat $(ECO_DIR)/reports/eco_spares.txt
	@rm -f $(ECO_DIR)/route/released_nets.txt
	$(PYTHON_EXE) scripts/eco_clear_spares.py $(ECO_DIR)/eco_edited.def $(ECO_DIR)/spares_used.json $(TECH_LEF) \
	  $(ECO_DIR)/route/released_nets.txt
	@for attempt in 1 2 3 4 5; do \
	  cat $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/route/released_nets.txt > $(ECO_DIR)/rerouted_nets.txt; \
	  echo "== eco $(ECO): route_$(ECO_ROUND), attempt $$attempt"; \
	  $(PYTHON_EXE) scripts/eco_held_def.py $(ECO_DIR)/eco_edited.def $(ECO_DIR)/rerouted_nets.txt \
	    $(TECH_LEF) $(ECO_DIR)/route/held.def > $(ECO_LOGS)/held_$(ECO_ROUND)_$$attempt.log 2>&1 \
	    || { cat $(ECO_LOGS)/held_$(ECO_ROUND)_$$attempt.log; exit 1; }; \
	  if $(ECO_ENV) $(OPENROAD) flow/eco_route.tcl > $(ECO_LOGS)/route_$(ECO_ROUND)_$$attempt.log 2>&1; then \
	    break; fi; \
	  tail -5 $(ECO_LOGS)/route_$(ECO_ROUND)_$$attempt.log; \
	  if [ $$attempt -eq 5 ] || [ ! -s $(ECO_DIR)/route/blocking_nets.txt ]; then \
	    echo "eco step route_$(ECO_ROUND) failed, see $(ECO_LOGS)/route_$(ECO_ROUND)_$$attempt.log"; exit 1; fi; \
	  cat $(ECO_DIR)/route/blocking_nets.txt >> $(ECO_DIR)/route/released_nets.txt; \
	done
	@cat $(ECO_DIR)/reports/eco_route.txt
	$(call eco_step,finish_$(ECO_ROUND),$(ECO_ENV) $(OPENROAD) flow/eco_finish.tcl)
	@cat $(ECO_DIR)/reports/eco_timing.txt $(ECO_DIR)/reports/eco_hold_misses.txt

.PHONY: eco-patch-list
eco-patch-list:
	$(call eco_step,patch_list,$(PYTHON_EXE) scripts/eco_patch.py $(RELEASE_FLOW)/final.v \
	  $(ECO_DIR)/synth/synth.v $(ECO_DIR))

# A patch that uses a spare flop runs with the configuration's flops part.
eco-signoff:
	@test -n "$(ECO)" || { echo "make eco-signoff needs ECO=NAME"; exit 1; }
	@test -f $(ECO_DIR)/spares_used.json || { echo "no $(ECO_DIR)/spares_used.json: run make eco-layout first"; exit 1; }
	patch=$$(grep -q '_flop[0-9]' $(ECO_DIR)/spares_used.json && echo flops || echo gates); \
	signoff run signoff/emr_demod_eco.toml -D eco=$(ECO) -D release=$(RELEASE_FLOW) -D build=$(ECO_DIR) \
	  -D patch=$$patch --out build/signoff/eco_$(ECO) -j $(ECO_SIGNOFF_JOBS)

# SELF-TEST
# On a built ECO: a copy of its DEF with one untouched net moved by one
# track must fail the comparison, and an edit list that asks for more NAND
# gates than any cluster holds must stop before any edit.
ECO_SELFTEST = $(ECO_DIR)/selftest

eco-selftest:
	@test -f $(ECO_DIR)/eco.def || { echo "eco-selftest needs a built ECO (make eco ECO=NAME)"; exit 1; }
	@mkdir -p $(ECO_SELFTEST)/reports
	$(PYTHON_EXE) scripts/eco_selftest.py $(ECO_DIR)/eco.def $(ECO_DIR)/rerouted_nets.txt \
	  $(ECO_SELFTEST)/moved_net.def $(ECO_SELFTEST)/oversized.json
	@if $(PYTHON_EXE) scripts/eco_compare.py $(RELEASE_FLOW)/final.def $(RELEASE_FLOW)/final.gds \
	  $(ECO_SELFTEST)/moved_net.def $(ECO_DIR)/eco.gds $(ECO_DIR)/rerouted_nets.txt $(ECO_DIR)/route/routed.def \
	  $(ECO_SELFTEST)/reports/eco_compare.txt > $(ECO_SELFTEST)/compare.log 2>&1; then \
	  echo "selftest: eco_compare passed a moved untouched net"; exit 1; fi
	@grep "untouched nets have other wiring" $(ECO_SELFTEST)/reports/eco_compare.txt \
	  || { tail -5 $(ECO_SELFTEST)/compare.log; echo "selftest: eco_compare failed for another reason"; exit 1; }
	@if FLOW_OUT=$(ECO_SELFTEST) ECO_RELEASE=$(RELEASE_FLOW) ECO_EDITS=$(ECO_SELFTEST)/oversized.json \
	  $(OPENROAD) flow/eco.tcl > $(ECO_SELFTEST)/oversized.log 2>&1; then \
	  echo "selftest: eco.tcl accepted a patch larger than the spares within reach"; exit 1; fi
	@grep "FAIL: .* patch items have no free spare within reach" $(ECO_SELFTEST)/reports/eco_spares.txt \
	  || { tail -5 $(ECO_SELFTEST)/oversized.log; echo "selftest: eco.tcl failed for another reason"; exit 1; }
	@test ! -f $(ECO_SELFTEST)/eco_edited.odb || { echo "selftest: eco.tcl edited despite the failure"; exit 1; }
	@echo "selftest: eco_compare rejects a moved untouched net, eco.tcl rejects a patch beyond the spares"

# The patch computation must prove two throwaway changes of the RTL on the
# released netlist, and reject edit lists with one fault planted in each.
eco-patch-selftest:
	@mkdir -p build/checks/eco_patch_selftest
	bash scripts/eco_patch_selftest.sh $(RELEASE_FLOW)/final.v build/checks/eco_patch_selftest
