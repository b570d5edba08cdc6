# Mayenne-LTC: synthesis, layout, checks and sign-off
# The tools that run each step are named in tools/tools.mk (see tools/README.rst).

SHELL := /bin/bash

include tools/tools.mk

TOP := mayenne
CDC_FIFO_DEPTH ?= 7
THREADS ?= 4

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
CHECK_DIR := $(BUILD)/checks

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/mayenne_func.sdc
SHIFT_SDC := constraints/mayenne_shift.sdc
SDC := $(FUNC_SDC) $(SHIFT_SDC) constraints/mayenne_common.sdc
SETTINGS := flow/settings.tcl flow/load.tcl
KIT_LIBS := $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)
SRAM_LIB := $(lastword $(KIT_LIBS))
TAP_CELL := $(shell echo 'source flow/settings.tcl; puts $$tap_master' | tclsh)
SIGNOFF_CONFIG := signoff/mayenne.toml

NETLIST := $(SYNTH_DIR)/$(TOP).v
# The placed design is the stitched one: the clock tree and the checks start from it
PLACED := $(FLOW_DIR)/7_stitch
comma := ,
space := $(subst ,, )

.PHONY: all synth floorplan place ci-flow equivalence early check-floorplan check-floorplan-fault tools-present \
    scan-sim scan-sim-fault xcheck xcheck-fault check-targets check-targets-fault views \
    model bench signoff ci clean
.DELETE_ON_ERROR:

all: ci-flow

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl $(SETTINGS) design.json
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	env DESIGN_TOP=$(TOP) DESIGN_RTL="$(RTL)" CDC_FIFO_DEPTH=$(CDC_FIFO_DEPTH) SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) $(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -A4 -e '^cells ' -e '^Threshold' $(SYNTH_DIR)/synth.log

# Layout stages: each reads the database of the one before and saves its own
define stage
	mkdir -p $(FLOW_DIR)
	env DESIGN_TOP=$(TOP) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_IN=$(2) FLOW_OUT=$(3) \
	    $(layout) flow/$(1).tcl > $(3:.odb=.log) 2>&1 || { tail -40 $(3:.odb=.log); exit 1; }
endef

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(SETTINGS) $(SDC)
	$(call stage,floorplan,,$@)
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl
	$(call stage,scan,$<,$@)
$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/2_scan.odb flow/macros.tcl
	$(call stage,macros,$<,$@)
$(FLOW_DIR)/4_taps.odb: $(FLOW_DIR)/3_macros.odb flow/taps.tcl
	$(call stage,taps,$<,$@)
$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/4_taps.odb flow/pdn.tcl
	$(call stage,pdn,$<,$@)
$(FLOW_DIR)/6_pins.odb: $(FLOW_DIR)/5_pdn.odb flow/pins.tcl
	$(call stage,pins,$<,$@)
$(FLOW_DIR)/7_place.odb: $(FLOW_DIR)/6_pins.odb flow/place.tcl
	$(call stage,place,$<,$@)
	sed -n '/^Placed timing/,/^Startpoint/p' $(FLOW_DIR)/7_place.log | head -30
$(PLACED).odb: $(FLOW_DIR)/7_place.odb flow/stitch.tcl flow/skew_schedule.tcl $(SDC)
	$(call stage,stitch,$<,$@)
	sed -n '/^Scan chains/,/^Scan enable/p' $(PLACED).log
$(PLACED).def $(PLACED).v $(PLACED).chains: $(PLACED).odb

# Clock tree, routing and the final views follow the same pattern
$(FLOW_DIR)/8_cts.odb: $(PLACED).odb flow/cts.tcl flow/skew_schedule.tcl flow/corners.tcl
	$(call stage,cts,$<,$@)
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/8_cts.odb flow/route.tcl flow/corners.tcl
	$(call stage,route,$<,$@)
$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/9_route.odb flow/final.tcl flow/gds.py flow/corners.tcl
	$(call stage,final,$<,$@)

floorplan: $(FLOW_DIR)/6_pins.odb

place: $(PLACED).odb

# The placed design against both modes' constraints, its macros and supplies
$(FLOW_DIR)/checks_%.txt: $(PLACED).odb flow/checks.tcl $(SDC)
	env FLOW_IN=$(PLACED).odb FLOW_SDC=constraints/mayenne_$*.sdc FLOW_OUT=$@ \
	    $(layout) flow/checks.tcl > $(@:.txt=.log) 2>&1 || { grep -A60 FAULT $(@:.txt=.log) | head -60; exit 1; }
	grep 'Placed design clean' $(@:.txt=.log) > $@

ci-flow: $(FLOW_DIR)/checks_func.txt $(FLOW_DIR)/checks_shift.txt

# Equivalence of the last netlist of the flow with the RTL
equivalence: $(PLACED).v $(NETLIST)
	$(call prove_equivalence,$(realpath $(BUILD))/equivalence,$(PLACED).v)

# Sign-off's early checks on the placed design, and the floorplan and scan targets
early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

check-floorplan: $(PLACED).def
	mkdir -p $(CHECK_DIR)
	env CHECK_DEF=$(PLACED).def $(layout) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan.log | grep -v '^read\|^\[INFO'; \
	    test $${PIPESTATUS[0]} -eq 0

# Each case plants one fault in a copy of the placed DEF; the check must refuse it
FLOORPLAN_FAULTS := $(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl)))
check-floorplan-fault: $(PLACED).def
	mkdir -p $(CHECK_DIR)
	for fault in $(FLOORPLAN_FAULTS); do \
	    env CASE_DEF=$(PLACED).def CASE_OUT=$(CHECK_DIR)/$$fault.def $(layout) tests/cases/$$fault.tcl \
	        > $(CHECK_DIR)/$$fault.build.log 2>&1 || { tail -20 $(CHECK_DIR)/$$fault.build.log; exit 1; }; \
	    if env CHECK_DEF=$(CHECK_DIR)/$$fault.def $(layout) scripts/check_floorplan.tcl > $(CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the floorplan check passed a faulty layout"; exit 1; \
	    fi; \
	    echo "$$fault: refused as it should be"; grep '^FAIL' $(CHECK_DIR)/$$fault.log; \
	done

# The routed design against the targets that sign-off does not measure, at each corner
FINAL := $(FLOW_DIR)/10_final
TARGETS_DIR := $(BUILD)/targets
define check_targets
	env TARGETS_DEF=$(1) TARGETS_SPEF=$(FINAL).spef TARGETS_SDC=$(FUNC_SDC) TARGETS_SCHEDULE=$(2) \
	    TARGETS_CORNER=$(3) $(layout) scripts/check_targets.tcl
endef
check-targets: $(FINAL).odb scripts/check_targets.tcl flow/skew_schedule.tcl
	mkdir -p $(TARGETS_DIR)
	for corner in slow fast; do \
	    $(call check_targets,$(FINAL).def,flow/skew_schedule.tcl,$$corner) > $(TARGETS_DIR)/$$corner.log 2>&1; \
	    status=$$?; grep -e '^PASS' -e '^FAIL' -e '^  ' -e '^TARGETS' $(TARGETS_DIR)/$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

# Each case plants one fault in a copy of the routed DEF, or in the schedule; the check
# must refuse it
TARGET_FAULTS := $(basename $(notdir $(wildcard tests/cases/targets_*.tcl)))
TARGET_SCHEDULE_FAULTS := $(basename $(notdir $(wildcard tests/cases/targets_*.schedule)))
check-targets-fault: $(FINAL).odb scripts/check_targets.tcl
	test -n "$(TARGET_FAULTS)" -a -n "$(TARGET_SCHEDULE_FAULTS)"
	mkdir -p $(TARGETS_DIR)
	for fault in $(TARGET_FAULTS); do \
	    env CASE_DEF=$(FINAL).def CASE_OUT=$(TARGETS_DIR)/$$fault.def $(layout) tests/cases/$$fault.tcl \
	        > $(TARGETS_DIR)/$$fault.build.log 2>&1 || { tail -20 $(TARGETS_DIR)/$$fault.build.log; exit 1; }; \
	    if $(call check_targets,$(TARGETS_DIR)/$$fault.def,flow/skew_schedule.tcl,slow) > $(TARGETS_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the target check passed a faulty layout"; exit 1; \
	    fi; \
	    echo "$$fault: refused as it should be"; grep '^FAIL' $(TARGETS_DIR)/$$fault.log; \
	done
	for fault in $(TARGET_SCHEDULE_FAULTS); do \
	    if $(call check_targets,$(FINAL).def,tests/cases/$$fault.schedule,slow) > $(TARGETS_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the target check passed a faulty schedule"; exit 1; \
	    fi; \
	    echo "$$fault: refused as it should be"; grep '^FAIL' $(TARGETS_DIR)/$$fault.log; \
	done

# Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the constraints
# of both modes, and the skew schedule with its achieved offsets from the target check
VIEWS_DIR := $(BUILD)/views
define view
	env DESIGN_TOP=$(TOP) VIEW_CORNER=$(1) FLOW_IN=$(FINAL).odb VIEW_OUT=$(2) VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef \
	    $(layout) flow/views.tcl > $(2:.lib=.log) 2>&1 || { tail -20 $(2:.lib=.log); exit 1; }
endef
views: $(FINAL).odb flow/views.tcl $(SDC) check-targets
	mkdir -p $(VIEWS_DIR)
	$(call view,slow,$(VIEWS_DIR)/$(TOP)_SS.lib)
	$(call view,fast,$(VIEWS_DIR)/$(TOP)_FF.lib)
	for view in gds v spef; do cp $(FINAL).$$view $(VIEWS_DIR)/$(TOP).$$view; done
	cp $(SDC) flow/skew_schedule.tcl $(VIEWS_DIR)/
	grep -h -e 'skew group' -e 'SRAM clock pins built' -e '^Targets at' $(TARGETS_DIR)/slow.log $(TARGETS_DIR)/fast.log \
	    > $(VIEWS_DIR)/skew_schedule_achieved.txt
	ls $(VIEWS_DIR)

# Scan shift through every chain of the stitched netlist
SCAN_SIM_DIR := $(BUILD)/scan_sim
scan-sim: $(PLACED).v $(PLACED).chains
	env SIMULATE="$(simulate_netlist)" python3 scripts/scan_shift_sim.py $(PLACED).v $(PLACED).chains $(SCAN_SIM_DIR)/stitched

# Each case breaks a chain in a copy of the stitched netlist; the shift must refuse it
SCAN_FAULTS := $(basename $(notdir $(wildcard tests/cases/scan_*.tcl)))
scan-sim-fault: $(PLACED).def $(PLACED).chains
	test -n "$(SCAN_FAULTS)"
	mkdir -p $(SCAN_SIM_DIR)
	for fault in $(SCAN_FAULTS); do \
	    env CASE_DEF=$(PLACED).def CASE_OUT=$(SCAN_SIM_DIR)/$$fault.v $(layout) tests/cases/$$fault.tcl \
	        > $(SCAN_SIM_DIR)/$$fault.build.log 2>&1 || { tail -20 $(SCAN_SIM_DIR)/$$fault.build.log; exit 1; }; \
	    if env SIMULATE="$(simulate_netlist)" python3 scripts/scan_shift_sim.py $(SCAN_SIM_DIR)/$$fault.v $(PLACED).chains \
	        $(SCAN_SIM_DIR)/$$fault > $(SCAN_SIM_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the scan shift simulation passed a broken chain"; exit 1; \
	    fi; \
	    echo "$$fault: refused as it should be"; grep '^FAIL' $(SCAN_SIM_DIR)/$$fault.log; \
	done

# Four-state runs of the RTL under the testbench, with the control outputs watched
XCHECK_DIR := $(BUILD)/xcheck
xcheck:
	env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(XCHECK_DIR)/rtl $(RTL)

# Each case patches a copy of the RTL; the four-state check must refuse it
XCHECK_FAULTS := $(basename $(notdir $(wildcard tests/cases/xcheck_*.patch)))
xcheck-fault:
	test -n "$(XCHECK_FAULTS)"
	for fault in $(XCHECK_FAULTS); do \
	    rm -rf $(XCHECK_DIR)/$$fault && mkdir -p $(XCHECK_DIR)/$$fault && cp -r rtl $(XCHECK_DIR)/$$fault/ && \
	        patch -s -p1 -d $(XCHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(XCHECK_DIR)/$$fault/runs --run workload \
	        $(addprefix $(XCHECK_DIR)/$$fault/,$(RTL)) > $(XCHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the four-state check passed a faulty RTL"; exit 1; \
	    fi; \
	    echo "$$fault: refused as it should be"; grep 'XCHECK \[' $(XCHECK_DIR)/$$fault.log | head -4; \
	done

# Protocol models, run outside CI by their own make include
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing" >&2; exit 1
endif

# Testbench on the RTL, with the lock and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

# The README's picture of the cells by unit, and the routed signal metal, from the routed DEF
picture: $(FLOW_DIR)/10_final.odb flow/picture.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen openroad -python -no_init -exit flow/picture.py --def $(FLOW_DIR)/10_final.def \
	    --units doc/layout.png --metal runs/routed_metal.png > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	sed -n -e '/^ingress /,/^other:/p' -e '/^wrote /p' $(FLOW_DIR)/picture.log

# Every level from a clean checkout to GDS, then sign-off
signoff: $(FLOW_DIR)/10_final.odb
	$(MAKE) --no-print-directory xcheck scan-sim check-targets
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# The steps of CI, timed. The steps after the flow need its database, so they are not
# started again when the flow has failed.
ci:
	@passed=0; failed=0; flow=ok; \
	for step in bench xcheck xcheck-fault ci-flow equivalence early check-floorplan check-floorplan-fault \
	    scan-sim scan-sim-fault check-targets check-targets-fault; do \
	    start=$$(date +%s); \
	    if [ $$flow != ok ] && [ $$step != bench ]; then result="FAILED (no placed design)"; \
	    elif $(MAKE) --no-print-directory $$step; then result=passed; \
	    else result=FAILED; fi; \
	    if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    if [ $$step = ci-flow ] && [ "$$result" != passed ]; then flow=failed; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CHECK_DIR) $(BUILD)/equivalence $(BUILD)/signoff $(SCAN_SIM_DIR) $(XCHECK_DIR)
