# Mayenne-LTC: synthesis, layout, checks and sign-off
# The tools that run each step are named in tools/tools.mk (see tools/README.rst).

SHELL := /bin/bash

include tools/tools.mk

TOP := mayenne
CDC_FIFO_DEPTH ?= 7
# Synthesis and the layout stages run at a fixed thread count, since their results follow
# it and the releases were built so. THREADS sets the share of sign-off and the simulator.
LAYOUT_THREADS := 8
THREADS ?= 4

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
CHECK_DIR := $(BUILD)/checks

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/mayenne_func.sdc
SHIFT_SDC := constraints/mayenne_shift.sdc
SDC := $(sort $(FUNC_SDC) $(SHIFT_SDC) constraints/mayenne_func.sdc constraints/mayenne_shift.sdc constraints/mayenne_common.sdc)
# A speed grade sets its own constraints, schedule, settings and design file (see below)
SCHEDULE := flow/skew_schedule.tcl
GRADE_SETTINGS :=
# Check files that a level adds to its RTL, for simulation only
RTL_CHECKS :=
DESIGN := design.json
PINS_FROM :=
# A level with spare cells places them between the pins and placement
PLACE_FROM = $(FLOW_DIR)/6_pins.odb
SETTINGS := flow/settings.tcl flow/load.tcl $(GRADE_SETTINGS)
KIT_LIBS := $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | env FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) tclsh)
SRAM_LIB := $(lastword $(KIT_LIBS))
TAP_CELL := $(shell echo 'source flow/settings.tcl; puts $$tap_master' | tclsh)
SIGNOFF_CONFIG := signoff/mayenne.toml

NETLIST := $(SYNTH_DIR)/$(TOP).v
# The placed design is the stitched one: the clock tree and the checks start from it
PLACED := $(FLOW_DIR)/7_stitch
comma := ,
space := $(subst ,, )

.PHONY: all synth floorplan place paths ci-flow equivalence early check-floorplan check-floorplan-fault tools-present \
    scan-sim scan-sim-fault xcheck xcheck-fault check-targets check-targets-fault tree-budget-fault tree-nudge views views-fault check-lef check-lef-fault \
    handover handover-fault bench-fault eco-source eco-bench eco-xcheck eco-synth eco-equivalence eco-flow eco-scan-sim eco-check-targets eco-handover eco-views \
    model bench signoff signoff-levels disk-check disk-check-fault ci clean
.DELETE_ON_ERROR:

all: ci-flow

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl $(SETTINGS) design.json
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	env DESIGN_TOP=$(TOP) DESIGN_RTL="$(RTL)" CDC_FIFO_DEPTH=$(CDC_FIFO_DEPTH) SYNTH_SDC=$(FUNC_SDC) \
	    FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(LAYOUT_THREADS) $(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -A4 -e '^cells ' -e '^Threshold' $(SYNTH_DIR)/synth.log

# Layout stages: each reads the database of the one before and saves its own. A fourth
# argument names other settings for the grade.
stage_run = env DESIGN_TOP=$(TOP) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
    FLOW_SCHEDULE=$(SCHEDULE) FLOW_GRADE_SETTINGS=$(or $(4),$(GRADE_SETTINGS)) FLOW_PINS_FROM=$(PINS_FROM) FLOW_IN=$(2) FLOW_OUT=$(3) \
    $(layout) flow/$(1).tcl > $(3:.odb=.log) 2>&1
define stage
	mkdir -p $(FLOW_DIR)
	$(call stage_run,$(1),$(2),$(3)) || { tail -40 $(3:.odb=.log); exit 1; }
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
$(FLOW_DIR)/6_pins.odb: $(FLOW_DIR)/5_pdn.odb flow/pins.tcl $(PINS_FROM)
	$(call stage,pins,$<,$@)
$(FLOW_DIR)/6_spares.odb: $(FLOW_DIR)/6_pins.odb flow/spares.tcl
	$(call stage,spares,$<,$@)
	grep '^Spare cells' $(FLOW_DIR)/6_spares.log
$(FLOW_DIR)/7_place.odb: $(PLACE_FROM) flow/place.tcl
	$(call stage,place,$<,$@)
	sed -n '/^Placed timing/,/^Startpoint/p' $(FLOW_DIR)/7_place.log | head -30
$(PLACED).odb: $(FLOW_DIR)/7_place.odb flow/stitch.tcl $(SCHEDULE) $(SDC)
	$(call stage,stitch,$<,$@)
	sed -n '/^Scan chains/,/^Scan enable/p' $(PLACED).log
$(PLACED).def $(PLACED).v $(PLACED).chains: $(PLACED).odb

# Clock tree, routing and the final views follow the same pattern
$(FLOW_DIR)/8_cts.odb: $(PLACED).odb flow/cts.tcl $(SCHEDULE) flow/corners.tcl
	$(call stage,cts,$<,$@)
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/8_cts.odb flow/route.tcl flow/corners.tcl
	$(call stage,route,$<,$@)
$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/9_route.odb flow/final.tcl flow/gds.py flow/corners.tcl
	$(call stage,final,$<,$@)

# A level that closes its last violations by ECO on the routed database, then its views
$(FLOW_DIR)/11_repair.odb: $(FLOW_DIR)/10_final.odb flow/repair.tcl flow/corners.tcl
	$(call stage,repair,$<,$@)
	grep -e '^Repair changed' -e '^Nets rerouted' $(FLOW_DIR)/11_repair.log
$(FLOW_DIR)/12_final.odb: $(FLOW_DIR)/11_repair.odb flow/final.tcl flow/gds.py flow/corners.tcl
	$(call stage,final,$<,$@)
$(FLOW_DIR)/12_final.def $(FLOW_DIR)/12_final.v $(FLOW_DIR)/12_final.spef $(FLOW_DIR)/12_final.gds: $(FLOW_DIR)/12_final.odb

# A level that changes metal alone, on the routed database of another, from its spare cells
# within a reach in um
SPARES_FROM :=
SPARE_REACH := 30
$(FLOW_DIR)/13_spares.odb: export ECO_SPARE_REACH := $(SPARE_REACH)
$(FLOW_DIR)/13_spares.odb: $(SPARES_FROM).odb flow/eco_spares.tcl flow/corners.tcl
	$(call stage,eco_spares,$(SPARES_FROM).odb,$@)
	grep -e '^Found' -e '^Gate' -e '^Clock of' -e '^Core reset' -e '^Nets rerouted' -e '^Wire of' -e '^Cells unchanged' -e '^Spare cells used' $(@:.odb=.log)
$(FLOW_DIR)/14_final.odb: $(FLOW_DIR)/13_spares.odb flow/final.tcl flow/gds.py flow/corners.tcl
	$(call stage,final,$<,$@)
$(FLOW_DIR)/14_final.def $(FLOW_DIR)/14_final.v $(FLOW_DIR)/14_final.spef $(FLOW_DIR)/14_final.gds: $(FLOW_DIR)/14_final.odb

floorplan: $(FLOW_DIR)/6_pins.odb

place: $(PLACED).odb

# The placed design against both modes' constraints, its macros and supplies
$(FLOW_DIR)/checks_%.txt: $(PLACED).odb flow/checks.tcl $(SDC)
	env FLOW_IN=$(PLACED).odb FLOW_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) FLOW_OUT=$@ \
	    $(layout) flow/checks.tcl > $(@:.txt=.log) 2>&1 || { grep -A60 FAULT $(@:.txt=.log) | head -60; exit 1; }
	grep 'Placed design clean' $(@:.txt=.log) > $@

ci-flow: $(FLOW_DIR)/checks_func.txt $(FLOW_DIR)/checks_shift.txt

# Equivalence of the last netlist of the flow with the RTL
equivalence: $(PLACED).v $(NETLIST)
	$(call prove_equivalence,$(realpath $(BUILD))/equivalence,$(PLACED).v)

# Sign-off's early checks on the placed design, and the floorplan and scan targets
early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

check-floorplan: $(PLACED).def scripts/check_floorplan.tcl $(SCHEDULE)
	mkdir -p $(CHECK_DIR)
	env CHECK_DEF=$(PLACED).def CHECK_SCHEDULE=$(SCHEDULE) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) $(layout) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan.log | grep -v '^read\|^\[INFO'; \
	    test $${PIPESTATUS[0]} -eq 0

# Each case plants one fault in a copy of the placed DEF; the check must refuse it
FLOORPLAN_FAULTS = $(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl)))
# Cases that need spare cells, for a level that has them
SPARE_FAULTS := $(basename $(notdir $(wildcard tests/cases/spares_*.tcl)))
check-floorplan-fault: $(PLACED).def
	mkdir -p $(CHECK_DIR)
	for fault in $(FLOORPLAN_FAULTS); do \
	    env CASE_DEF=$(PLACED).def CASE_OUT=$(CHECK_DIR)/$$fault.def $(layout) tests/cases/$$fault.tcl \
	        > $(CHECK_DIR)/$$fault.build.log 2>&1 || { tail -20 $(CHECK_DIR)/$$fault.build.log; exit 1; }; \
	    if env CHECK_DEF=$(CHECK_DIR)/$$fault.def CHECK_SCHEDULE=$(SCHEDULE) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) $(layout) scripts/check_floorplan.tcl > $(CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the floorplan check passed a faulty layout"; exit 1; \
	    fi; \
	    echo "$$fault: refused as it should be"; grep '^FAIL' $(CHECK_DIR)/$$fault.log; \
	done

# The routed design against the targets that sign-off does not measure, at each corner
FINAL := $(FLOW_DIR)/10_final
TARGETS_DIR := $(BUILD)/targets
define check_targets
	env TARGETS_DEF=$(1) TARGETS_SPEF=$(or $(4),$(FINAL).spef) TARGETS_SDC=$(FUNC_SDC) TARGETS_SCHEDULE=$(2) \
	    TARGETS_CORNER=$(3) $(layout) scripts/check_targets.tcl
endef
check-targets: $(FINAL).odb scripts/check_targets.tcl $(SCHEDULE)
	mkdir -p $(TARGETS_DIR)
	for corner in slow fast; do \
	    $(call check_targets,$(FINAL).def,$(SCHEDULE),$$corner) > $(TARGETS_DIR)/$$corner.log 2>&1; \
	    status=$$?; grep -e '^PASS' -e '^FAIL' -e '^  ' -e '^TARGETS' $(TARGETS_DIR)/$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

# Each case plants one fault in a copy of the routed DEF, or in the schedule; the check
# must refuse it with its verdict, not stop on an error
TARGET_FAULTS := $(basename $(notdir $(wildcard tests/cases/targets_*.tcl)))
TARGET_SCHEDULE_FAULTS := $(basename $(notdir $(wildcard tests/cases/targets_*.schedule)))
check-targets-fault: $(FINAL).odb scripts/check_targets.tcl
	test -n "$(TARGET_FAULTS)" -a -n "$(TARGET_SCHEDULE_FAULTS)"
	mkdir -p $(TARGETS_DIR)
	for fault in $(TARGET_FAULTS); do \
	    env CASE_DEF=$(FINAL).def CASE_OUT=$(TARGETS_DIR)/$$fault.def $(layout) tests/cases/$$fault.tcl \
	        > $(TARGETS_DIR)/$$fault.build.log 2>&1 || { tail -20 $(TARGETS_DIR)/$$fault.build.log; exit 1; }; \
	    if $(call check_targets,$(TARGETS_DIR)/$$fault.def,$(SCHEDULE),slow) > $(TARGETS_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the target check passed a faulty layout"; exit 1; \
	    fi; \
	    grep -q '^TARGETS FAIL' $(TARGETS_DIR)/$$fault.log || { echo "$$fault: the target check stopped without a verdict"; \
	        tail -5 $(TARGETS_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep -e '^FAIL' -e '^  drivers without a net' $(TARGETS_DIR)/$$fault.log; \
	done
	for fault in $(TARGET_SCHEDULE_FAULTS); do \
	    if $(call check_targets,$(FINAL).def,tests/cases/$$fault.schedule,slow) > $(TARGETS_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the target check passed a faulty schedule"; exit 1; \
	    fi; \
	    grep -q '^TARGETS FAIL' $(TARGETS_DIR)/$$fault.log || { echo "$$fault: the target check stopped without a verdict"; \
	        tail -5 $(TARGETS_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep '^FAIL' $(TARGETS_DIR)/$$fault.log; \
	done

# The grade's tree stage must stop when the kept tree passes its budget: its settings with
# the budget at the routed limit, below any tree of its placement
TREE_BUDGET_FAULT := tests/cases/tree_budget_too_low.tcl
tree-budget-fault: $(PLACED).odb flow/cts.tcl $(TREE_BUDGET_FAULT)
	mkdir -p $(CHECK_DIR)
	if $(call stage_run,cts,$(PLACED).odb,$(CHECK_DIR)/tree_budget_too_low.odb,$(TREE_BUDGET_FAULT)); then \
	    echo "tree_budget_too_low: the tree stage kept a tree over its budget"; exit 1; \
	fi
	grep -q 'passes the budget' $(CHECK_DIR)/tree_budget_too_low.log \
	    || { echo "tree_budget_too_low: the tree stage stopped for another reason"; tail -5 $(CHECK_DIR)/tree_budget_too_low.log; exit 1; }
	echo "tree_budget_too_low: stopped as it should be"
	grep -e '^Core tree' -e 'passes the budget' $(CHECK_DIR)/tree_budget_too_low.log

# The tree stage on the placement with one register moved two sites, which flips the tree
# builder's own clustering in the grade to one level more
TREE_NUDGE_DIR := $(CHECK_DIR)/tree_nudged
tree-nudge: $(PLACED).odb flow/cts.tcl tests/cases/tree_nudged_register.tcl
	mkdir -p $(TREE_NUDGE_DIR)
	env FLOW_IN=$(PLACED).odb FLOW_OUT=$(TREE_NUDGE_DIR)/7_stitch.odb $(layout) tests/cases/tree_nudged_register.tcl \
	    > $(TREE_NUDGE_DIR)/7_stitch.log 2>&1 || { tail -20 $(TREE_NUDGE_DIR)/7_stitch.log; exit 1; }
	$(call stage_run,cts,$(TREE_NUDGE_DIR)/7_stitch.odb,$(TREE_NUDGE_DIR)/8_cts.odb) || { tail -40 $(TREE_NUDGE_DIR)/8_cts.log; exit 1; }
	grep 'moved from' $(TREE_NUDGE_DIR)/7_stitch.log
	grep '^Core tree' $(TREE_NUDGE_DIR)/8_cts.log

# Worst setup endpoints of the routed design by class, at SS with the flow's extraction
paths: $(FINAL).odb scripts/paths_by_class.tcl
	env PATHS_DB=$(FINAL).odb PATHS_SPEF=$(FINAL).spef PATHS_SDC=$(FUNC_SDC) PATHS_CORNER=slow \
	    $(layout) scripts/paths_by_class.tcl | sed -n '/^Worst/,$$p'

# Scan hops behind clock gates on the routed database, with the hold slack on their scan
# inputs at FF in both modes
gated-scan-hops: $(FINAL).odb $(PLACED).chains scripts/gated_scan_hops.tcl
	mkdir -p $(CHECK_DIR)
	env HOPS_DB=$(FINAL).odb HOPS_SPEF=$(FINAL).spef HOPS_CHAINS=$(PLACED).chains HOPS_FUNC_SDC=$(FUNC_SDC) \
	    HOPS_SHIFT_SDC=$(SHIFT_SDC) $(layout) scripts/gated_scan_hops.tcl > $(CHECK_DIR)/gated_scan_hops.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/gated_scan_hops.log; exit 1; }
	grep -e '^Scan hops' -e '^Clock gates' -e '^Gated' -e '^Worst' -e '^Sinks' $(CHECK_DIR)/gated_scan_hops.log

# One clock gate and three scan flops in shift mode: which hold checks the timer keeps
# with the gate held open by scan_en, and with it shut
shift-hold-gate: scripts/shift_hold_gate.tcl tests/cases/shift_hold_gate.v tests/cases/shift_hold_gate.sdc
	mkdir -p $(CHECK_DIR)
	$(layout) scripts/shift_hold_gate.tcl > $(CHECK_DIR)/shift_hold_gate.log 2>&1 || { tail -20 $(CHECK_DIR)/shift_hold_gate.log; exit 1; }
	sed -n '/^variant/,/^Hold slacks/p' $(CHECK_DIR)/shift_hold_gate.log

# Hand-off views: abstract LEF, and for each mode at SS and FF a Liberty model and
# standalone constraints, then GDS, netlist and SPEF of the same routed design, the skew
# schedule with its achieved offsets, and the checksums of them all
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
LEF_VIEW := $(VIEWS_DIR)/$(TOP).lef
VIEW_FILES := $(TOP).lef $(TOP).gds $(TOP).v $(TOP).spef $(TOP)_skew_schedule.rst \
    $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP)_$(mode)_$(corner).lib $(TOP)_$(mode)_$(corner).sdc))

$(LEF_VIEW): $(FINAL).odb flow/abstract.tcl $(SETTINGS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	env FLOW_IN=$(FINAL).odb VIEW_LEF=$@ VIEW_WORK=$(VIEWS_WORK) $(layout) flow/abstract.tcl \
	    > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	grep '^M7:' $(VIEWS_WORK)/abstract.log

# The abstract against the routed database: every reserved M7 track open, our M7 metal
# covered, the other layers blocked and the ports as pins
define check_lef
	env CHECK_LEF=$(1) CHECK_DB=$(FINAL).odb $(layout) scripts/check_lef.tcl
endef
check-lef: $(LEF_VIEW) scripts/check_lef.tcl
	$(call check_lef,$(LEF_VIEW)) > $(VIEWS_WORK)/check_lef.log 2>&1; \
	    status=$$?; grep -e '^PASS' -e '^FAIL' -e '^  ' -e '^LEF' $(VIEWS_WORK)/check_lef.log; \
	    test $$status -eq 0

# Each case writes a faulty copy of the abstract; the check must refuse it with its own
# verdict, not by stopping
LEF_FAULTS := $(basename $(notdir $(wildcard tests/cases/lef_*.tcl)))
check-lef-fault: $(LEF_VIEW) scripts/check_lef.tcl
	test -n "$(LEF_FAULTS)"
	for fault in $(LEF_FAULTS); do \
	    env CASE_LEF=$(LEF_VIEW) CASE_DB=$(FINAL).odb CASE_OUT=$(VIEWS_WORK)/$$fault.lef $(layout) tests/cases/$$fault.tcl \
	        > $(VIEWS_WORK)/$$fault.build.log 2>&1 || { tail -20 $(VIEWS_WORK)/$$fault.build.log; exit 1; }; \
	    if $(call check_lef,$(VIEWS_WORK)/$$fault.lef) > $(VIEWS_WORK)/$$fault.log 2>&1; then \
	        echo "$$fault: the LEF check passed a faulty abstract"; exit 1; \
	    fi; \
	    grep -q '^LEF FAIL' $(VIEWS_WORK)/$$fault.log || { echo "$$fault: the LEF check stopped without a verdict"; \
	        tail -5 $(VIEWS_WORK)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep -e '^FAIL' -e '^  ' $(VIEWS_WORK)/$$fault.log; \
	done

# One mode at one corner: the constraints written from the routed session, read back into
# a clean session of the netlist and compared, then the timing model from them
define view
	env VIEW_MODE=$(1) VIEW_CORNER=$(2) FLOW_IN=$(FINAL).odb VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(3).sdc \
	    VIEW_CONSTRAINTS=$(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC)) \
	    VIEW_SLACKS=$(VIEWS_WORK)/$(1)_$(3).slacks VIEW_WORK=$(VIEWS_WORK) $(layout) flow/views_sdc.tcl \
	    > $(VIEWS_WORK)/sdc_$(1)_$(3).log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$(1)_$(3).log; exit 1; }
	grep -e '^Routed session' -e '^Port' $(VIEWS_WORK)/sdc_$(1)_$(3).log
	env CHECK_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(3).sdc CHECK_SLACKS=$(VIEWS_WORK)/$(1)_$(3).slacks \
	    CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_SPEF=$(VIEWS_DIR)/$(TOP).spef CHECK_CORNER=$(2) CHECK_TOP=$(TOP) \
	    $(layout) scripts/check_sdc.tcl \
	    > $(VIEWS_WORK)/readback_$(1)_$(3).log 2>&1; \
	    status=$$?; grep -e '^Read back' -e '^PASS' -e '^FAIL' -e '^  ' -e '^SDC' $(VIEWS_WORK)/readback_$(1)_$(3).log; \
	    test $$status -eq 0
	env DESIGN_TOP=$(TOP) VIEW_CORNER=$(2) FLOW_IN=$(FINAL).odb VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(1)_$(3).sdc \
	    VIEW_OUT=$(VIEWS_DIR)/$(TOP)_$(1)_$(3).lib VIEW_WORK=$(VIEWS_WORK) $(layout) flow/views.tcl \
	    > $(VIEWS_WORK)/model_$(1)_$(3).log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$(1)_$(3).log; exit 1; }
endef
views: check-targets check-lef $(FINAL).odb flow/views.tcl flow/views_sdc.tcl scripts/check_sdc.tcl \
    flow/skew_schedule_view.tcl $(SCHEDULE) $(SDC)
	find $(VIEWS_DIR) -maxdepth 1 -type f ! -name $(TOP).lef -delete
	for view in gds v spef; do cp $(FINAL).$$view $(VIEWS_DIR)/$(TOP).$$view; done
	$(call view,func,slow,SS)
	$(call view,func,fast,FF)
	$(call view,shift,slow,SS)
	$(call view,shift,fast,FF)
	env SCHEDULE_FILE=$(SCHEDULE) TARGETS_SLOW=$(TARGETS_DIR)/slow.log TARGETS_FAST=$(TARGETS_DIR)/fast.log \
	    PORTS_SLOW=$(VIEWS_WORK)/sdc_func_SS.log PORTS_FAST=$(VIEWS_WORK)/sdc_func_FF.log \
	    SCHEDULE_OUT=$(VIEWS_DIR)/$(TOP)_skew_schedule.rst tclsh flow/skew_schedule_view.tcl
	cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES) > SHA256SUMS
	test $$(ls $(VIEWS_DIR) | wc -l) -eq $$(( $(words $(VIEW_FILES)) + 1 ))
	ls -l $(VIEWS_DIR)

# Each case spoils a copy of the functional constraints at SS; the read-back must refuse it
SDC_FAULTS := $(basename $(notdir $(wildcard tests/cases/sdc_*.tcl)))
views-fault: $(VIEWS_DIR)/$(TOP)_func_SS.sdc $(VIEWS_WORK)/func_SS.slacks $(VIEWS_DIR)/$(TOP).v scripts/check_sdc.tcl
	test -n "$(SDC_FAULTS)"
	for fault in $(SDC_FAULTS); do \
	    env CASE_SDC=$(VIEWS_DIR)/$(TOP)_func_SS.sdc CASE_OUT=$(VIEWS_WORK)/$$fault.sdc $(layout) tests/cases/$$fault.tcl \
	        > $(VIEWS_WORK)/$$fault.build.log 2>&1 || { tail -20 $(VIEWS_WORK)/$$fault.build.log; exit 1; }; \
	    if env CHECK_SDC=$(VIEWS_WORK)/$$fault.sdc CHECK_SLACKS=$(VIEWS_WORK)/func_SS.slacks \
	        CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v CHECK_SPEF=$(VIEWS_DIR)/$(TOP).spef CHECK_CORNER=slow CHECK_TOP=$(TOP) \
	        $(layout) scripts/check_sdc.tcl > $(VIEWS_WORK)/$$fault.log 2>&1; then \
	        echo "$$fault: the read-back passed faulty constraints"; exit 1; \
	    fi; \
	    grep -q '^SDC FAIL' $(VIEWS_WORK)/$$fault.log || { echo "$$fault: the read-back stopped without a verdict"; \
	        tail -5 $(VIEWS_WORK)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep -e '^FAIL' -e '^  ' $(VIEWS_WORK)/$$fault.log; \
	done

# Scan shift through every chain of the stitched netlist
SCAN_SIM_DIR := $(BUILD)/scan_sim
scan-sim: $(PLACED).v $(PLACED).chains
	env SIMULATE="$(simulate_netlist)" python3 scripts/scan_shift_sim.py $(PLACED).v $(PLACED).chains $(SCAN_SIM_DIR)/stitched \
	    $(if $(MACRO_MODEL),--macro-model $(MACRO_MODEL))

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
	env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(XCHECK_DIR)/rtl --design $(DESIGN) $(if $(MACRO_MODEL),--macro-model $(MACRO_MODEL)) $(RTL) $(RTL_CHECKS)

# Each case patches a copy of the RTL; the four-state check must refuse it, and the
# refusal must come from a judged run rather than from a script that stopped early
XCHECK_FAULTS := $(basename $(notdir $(wildcard tests/cases/xcheck_*.patch)))
xcheck-fault:
	test -n "$(XCHECK_FAULTS)"
	for fault in $(XCHECK_FAULTS); do \
	    rm -rf $(XCHECK_DIR)/$$fault && mkdir -p $(XCHECK_DIR)/$$fault && cp -r rtl $(XCHECK_DIR)/$$fault/ && \
	        patch -s -p1 -d $(XCHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    if diff -rq rtl $(XCHECK_DIR)/$$fault/rtl > /dev/null; then \
	        echo "$$fault: the patch changes nothing"; exit 1; \
	    fi; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(XCHECK_DIR)/$$fault/runs --run workload \
	        $(addprefix $(XCHECK_DIR)/$$fault/,$(RTL)) > $(XCHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the four-state check passed a faulty RTL"; exit 1; \
	    fi; \
	    if ! grep -q '^workload: FAILED (' $(XCHECK_DIR)/$$fault.log || \
	        ! grep -q '^Four-state check: 0 runs clean, 1 not$$' $(XCHECK_DIR)/$$fault.log; then \
	        echo "$$fault: the four-state check ended without judging the run"; tail -5 $(XCHECK_DIR)/$$fault.log; exit 1; \
	    fi; \
	    echo "$$fault: refused as it should be"; \
	    grep -e 'XCHECK \[' $(XCHECK_DIR)/$$fault.log | head -4; grep '^workload: FAILED' $(XCHECK_DIR)/$$fault.log; \
	done

# Rate and lane fallbacks of the testbench on the routed netlist, every stream word counted
HANDOVER_DIR := $(BUILD)/handover
handover: $(FINAL).v
	env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(FINAL).v $(HANDOVER_DIR)/routed --design $(DESIGN)

# Each case edits a copy of the routed netlist; the handover test must refuse it
HANDOVER_FAULTS := $(basename $(notdir $(wildcard tests/cases/handover_*.sed)))
handover-fault: $(FINAL).v
	test -n "$(HANDOVER_FAULTS)"
	mkdir -p $(HANDOVER_DIR)
	for fault in $(HANDOVER_FAULTS); do \
	    sed -f tests/cases/$$fault.sed $(FINAL).v > $(HANDOVER_DIR)/$$fault.v || exit 1; \
	    changed=$$(diff $(FINAL).v $(HANDOVER_DIR)/$$fault.v | grep -c '^>'); \
	    test "$$changed" -ge 1 || { echo "$$fault: the case changed nothing in the netlist"; exit 1; }; \
	    diff $(FINAL).v $(HANDOVER_DIR)/$$fault.v | grep '^[<>]'; \
	    if env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(HANDOVER_DIR)/$$fault.v \
	        $(HANDOVER_DIR)/$$fault --run fallback_rate > $(HANDOVER_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the handover test passed a faulty netlist"; exit 1; \
	    fi; \
	    grep -q 'FAIL stream [0-9]: [0-9]* accepted' $(HANDOVER_DIR)/$$fault.log \
	        || { echo "$$fault: refused, but no stream count shows the fault"; tail -20 $(HANDOVER_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep -e 'FAIL' $(HANDOVER_DIR)/$$fault.log | head -8; \
	done

# Each case patches a copy of the RTL with a fault that one testbench run must catch: the
# run that the patch names on its "Run:" line must end in BENCH FAIL
BENCH_FAULTS := $(basename $(notdir $(wildcard tests/cases/bench_*.patch)))
bench-fault:
	test -n "$(BENCH_FAULTS)"
	for fault in $(BENCH_FAULTS); do \
	    run=$$(sed -n 's/^Run: //p' tests/cases/$$fault.patch); \
	    test -n "$$run" || { echo "$$fault: the patch names no run"; exit 1; }; \
	    rm -rf $(XCHECK_DIR)/$$fault && mkdir -p $(XCHECK_DIR)/$$fault && cp -r rtl $(XCHECK_DIR)/$$fault/ && \
	        patch -s -p1 -d $(XCHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    if diff -rq rtl $(XCHECK_DIR)/$$fault/rtl > /dev/null; then \
	        echo "$$fault: the patch changes nothing"; exit 1; \
	    fi; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(XCHECK_DIR)/$$fault/runs --run $$run \
	        $(addprefix $(XCHECK_DIR)/$$fault/,$(RTL)) > $(XCHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: run $$run passed a faulty RTL"; exit 1; \
	    fi; \
	    grep -q "^$$run: FAILED (.*BENCH FAIL" $(XCHECK_DIR)/$$fault.log || \
	        { echo "$$fault: run $$run ended without a failing verdict"; tail -5 $(XCHECK_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep "^$$run: FAILED" $(XCHECK_DIR)/$$fault.log; \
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
PICTURE_UNITS := doc/layout.png
PICTURE_METAL := runs/routed_metal.png
picture: $(FINAL).odb flow/picture.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen openroad -python -no_init -exit flow/picture.py --def $(FINAL).def \
	    --units $(PICTURE_UNITS) --metal $(PICTURE_METAL) > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	sed -n -e '/^ingress /,/^other:/p' -e '/^wrote /p' $(FLOW_DIR)/picture.log

# Release 1.1: the first functional ECO on the routed database of release 1.0
# The patches in eco/ apply to a copy of the RTL and the testbench; rtl/ and tb/ stay as
# released. The copy's design file names the patched sources.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/mayenne_eco1.toml
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

$(ECO_SRC)/rtl.stamp: $(RTL) eco/rtl.patch
	rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	touch $@
$(ECO_SRC)/tb.stamp: $(wildcard tb/*) eco/bench.patch
	rm -rf $(ECO_SRC)/tb && mkdir -p $(ECO_SRC)
	cp -r tb $(ECO_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/bench.patch
	touch $@
$(ECO_DIR)/design.json: design.json $(ECO_SRC)/rtl.stamp $(ECO_SRC)/tb.stamp
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    design["files"] = ["$(ECO_SRC)/" + name for name in design["files"]]; \
	    design["bench"]["files"] = ["$(ECO_SRC)/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'
$(ECO_RTL): $(ECO_SRC)/rtl.stamp

eco-source: $(ECO_DIR)/design.json

# The patched testbench on the patched RTL, with the lock and design checks
eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO_DIR)/bench

# The patched RTL with the release's synthesis settings, proved equal to the patched RTL
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_NETLIST): $(ECO_SRC)/rtl.stamp $(SDC) tools/synth.tcl $(SETTINGS) design.json
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	env DESIGN_TOP=$(TOP) DESIGN_RTL="$(ECO_RTL)" CDC_FIFO_DEPTH=$(CDC_FIFO_DEPTH) SYNTH_SDC=$(FUNC_SDC) \
	    SYNTH_OUT=$(ECO_SYNTH_DIR) THREADS=$(LAYOUT_THREADS) $(synthesize) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -A4 -e '^cells ' -e '^Threshold' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_NETLIST)

eco-equivalence: $(ECO_NETLIST)
	$(call prove_equivalence,$(realpath $(BUILD))/eco/equivalence,$(ECO_NETLIST),$(ECO_RTL),$(ECO_SYNTH_DIR))

# The changed registers' fan-in cones, copied from the patched netlist into the routed
# release database, placed and routed incrementally, then the final views as for the release
ECO_FLOW := $(ECO_DIR)/flow
ECO_CONES := $(ECO_FLOW)/cones.tcl
ECO_FINAL := $(ECO_FLOW)/12_final

$(ECO_CONES): $(NETLIST) $(ECO_NETLIST) flow/eco_cones.py
	mkdir -p $(ECO_FLOW)
	python3 flow/eco_cones.py --released $(NETLIST) --patched $(ECO_NETLIST) $(addprefix --liberty ,$(KIT_LIBS)) \
	    --out $@ > $(ECO_FLOW)/cones.log 2>&1 || { cat $(ECO_FLOW)/cones.log; exit 1; }
	grep -e '^ECO cones' -e '^Bounds' $(ECO_FLOW)/cones.log
$(ECO_FLOW)/11_eco.odb: export ECO_CONES := $(ECO_CONES)
$(ECO_FLOW)/11_eco.odb: export ECO_PREFIX := eco1_
# The gates that sign-off's frozen table lets go by name
$(ECO_FLOW)/11_eco.odb: export ECO_SWEPT_LISTED = $(shell python3 -c 'import re, tomllib; \
    frozen = tomllib.load(open("$(ECO_CONFIG)", "rb"))["frozen"]; \
    print(" ".join(name for name in frozen["except"] if re.fullmatch(r"_[0-9]+_", name)))')
$(ECO_FLOW)/11_eco.odb: $(FINAL).odb $(ECO_CONES) flow/eco.tcl flow/corners.tcl $(ECO_CONFIG)
	$(call stage,eco,$(FINAL).odb,$@)
	grep -e '^Swept' -e '^Placed' -e '^Nets rerouted' -e '^  [a-z_]* *[a-z]* WNS' -e 'cells, ' $(ECO_FLOW)/11_eco.log
$(ECO_FINAL).odb: $(ECO_FLOW)/11_eco.odb flow/final.tcl flow/gds.py flow/corners.tcl
	$(call stage,final,$<,$@)
$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_FINAL).gds: $(ECO_FINAL).odb

eco-flow: $(ECO_FINAL).odb

# The ECO database's own checks: scan shift through every chain of its netlist, and the
# targets that sign-off does not measure
eco-scan-sim: $(ECO_FINAL).v $(PLACED).chains
	env SIMULATE="$(simulate_netlist)" python3 scripts/scan_shift_sim.py $(ECO_FINAL).v $(PLACED).chains $(SCAN_SIM_DIR)/eco

eco-check-targets: $(ECO_FINAL).odb scripts/check_targets.tcl flow/skew_schedule.tcl
	mkdir -p $(TARGETS_DIR)/eco
	for corner in slow fast; do \
	    $(call check_targets,$(ECO_FINAL).def,flow/skew_schedule.tcl,$$corner,$(ECO_FINAL).spef) > $(TARGETS_DIR)/eco/$$corner.log 2>&1; \
	    status=$$?; grep -e '^PASS' -e '^FAIL' -e '^  ' -e '^TARGETS' $(TARGETS_DIR)/eco/$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

# Hand-off views of the ECO database, made and checked as the release's, and its LEF
# compared with the release's byte for byte
eco-views: $(ECO_FINAL).odb $(LEF_VIEW)
	$(MAKE) --no-print-directory views FINAL=$(ECO_FINAL) VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/views_work \
	    TARGETS_DIR=$(TARGETS_DIR)/eco
	if cmp -s $(LEF_VIEW) $(ECO_DIR)/views/$(TOP).lef; then echo "LEF: equal to the release's"; \
	else echo "LEF: differs from the release's"; diff $(LEF_VIEW) $(ECO_DIR)/views/$(TOP).lef | head -20; fi

# Rate and lane fallbacks of the patched testbench on the ECO netlist, with three seeds
ECO_SEEDS := 1 2 3
eco-handover: $(ECO_FINAL).v $(ECO_DIR)/design.json
	for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(ECO_FINAL).v $(HANDOVER_DIR)/eco_seed$$seed \
	        --design $(ECO_DIR)/design.json --seed $$seed || exit 1; \
	done

# Four-state runs of the patched RTL under the patched testbench
eco-xcheck: $(ECO_DIR)/design.json
	env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(XCHECK_DIR)/eco --design $(ECO_DIR)/design.json $(ECO_RTL)

# Release 1.2: the 1.1 GHz grade of release 1.1. The patched RTL is synthesized afresh at
# the grade's period and laid out by the block's stages in a folder of its own, with the
# grade's constraints, skew schedule and settings. Each grade target runs this Makefile
# again with those in place of the block's.
GRADE := mayenne_1100
GRADE_DIR := $(BUILD)/$(GRADE)
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_PERIOD_NS := 0.909
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_FINAL := $(GRADE_DIR)/flow/10_final
GRADE_SCHEDULE := flow/$(GRADE)_skew_schedule.tcl
GRADE_SHIFT_SDC := constraints/$(GRADE)_shift.sdc
GRADE_SETTINGS_FILE := flow/$(GRADE)_settings.tcl
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) RTL="$(ECO_RTL)" \
    FUNC_SDC=constraints/$(GRADE)_func.sdc SHIFT_SDC=$(GRADE_SHIFT_SDC) \
    SCHEDULE=$(GRADE_SCHEDULE) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
    DESIGN=$(GRADE_DESIGN) SIGNOFF_CONFIG=$(GRADE_CONFIG) PINS_FROM=$(FLOW_DIR)/10_final.def \
    PICTURE_UNITS=runs/grade_1100_layout.png PICTURE_METAL=runs/grade_1100_metal.png

# The patched design file with the grade's core period, which the testbench runs at
$(GRADE_DESIGN): $(ECO_DIR)/design.json
	mkdir -p $(GRADE_DIR)
	python3 -c 'import json; \
	    design = json.load(open("$(ECO_DIR)/design.json")); \
	    design["clocks"][0].update(period_ns=$(GRADE_PERIOD_NS), target_ns=$(GRADE_PERIOD_NS)); \
	    design["flow"]["sdc"] = ["constraints/$(GRADE)_func.sdc"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

GRADE_STEPS := synth ci-flow equivalence early check-floorplan tree-budget-fault tree-nudge scan-sim check-targets xcheck picture paths
.PHONY: grade-flow grade-bench grade-handover grade-views $(addprefix grade-,$(GRADE_STEPS))
$(addprefix grade-,$(GRADE_STEPS)): grade-%: $(GRADE_DESIGN) $(ECO_SRC)/rtl.stamp $(FLOW_DIR)/10_final.odb
	$(grade_make) $*

grade-flow: $(GRADE_DESIGN) $(ECO_SRC)/rtl.stamp $(FLOW_DIR)/10_final.odb
	$(grade_make) $(GRADE_FINAL).odb

# Hand-off views of the grade, made and checked as the release's, and its LEF compared with
# release 1.1's byte for byte
grade-views: $(GRADE_DESIGN) grade-flow eco-views
	$(grade_make) views
	if cmp -s $(ECO_DIR)/views/$(TOP).lef $(GRADE_DIR)/views/$(TOP).lef; then echo "LEF: equal to release 1.1's"; \
	else echo "LEF: differs from release 1.1's"; diff $(ECO_DIR)/views/$(TOP).lef $(GRADE_DIR)/views/$(TOP).lef | head -20; fi

# The locked testbench at the grade's period, with the lock and design checks
grade-bench: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(GRADE_DIR)/bench

# Rate and lane fallbacks on the grade's routed netlist, with three seeds
grade-handover: $(GRADE_DESIGN) grade-flow
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(GRADE_FINAL).v $(HANDOVER_DIR)/$(GRADE)_seed$$seed \
	        --design $(GRADE_DESIGN) --seed $$seed || failed=1; \
	done; test $$failed -eq 0

# Every level from a clean checkout to GDS, then sign-off, once the disk has room for it.
# Run release-1.8 measured the build folder of the first nine levels at its end, 28,358 MiB,
# and the free space through the run (runs/release_1_8.rst). Release 1.9 adds its level's
# folder and its sign-off's, 1,553 and 1,944 MiB in runs eco4-1 and eco4-record
# (runs/eco4.rst); the bound keeps a margin above the sum.
SIGNOFF_DISK_GB := 38
signoff:
	$(MAKE) --no-print-directory disk-check
	$(MAKE) --no-print-directory signoff-levels

# Free space where the build folder lies, in whole GB, against the bound
disk-check:
	mkdir -p $(BUILD)
	free=$$(df --output=avail -BG $(BUILD)/ | tail -n 1 | tr -dc 0-9); \
	    test -n "$$free" || { echo "disk check: no free space read for $(BUILD)"; exit 1; }; \
	    if [ $$free -lt $(SIGNOFF_DISK_GB) ]; then \
	        echo "disk check: make signoff needs about $(SIGNOFF_DISK_GB) GB free for $(BUILD), and $$free GB are free; stopping"; exit 1; \
	    fi; \
	    echo "disk check: $$free GB free for $(BUILD), $(SIGNOFF_DISK_GB) GB needed"

# The check with a bound above any disk's free space must stop
disk-check-fault:
	mkdir -p $(BUILD)
	if $(MAKE) --no-print-directory disk-check SIGNOFF_DISK_GB=1000000 > $(BUILD)/disk_check_fault.log 2>&1; then \
	    echo "disk check: passed a bound of 1,000,000 GB"; exit 1; \
	fi
	grep -q '^disk check: make signoff needs' $(BUILD)/disk_check_fault.log \
	    || { echo "disk check: stopped for another reason"; cat $(BUILD)/disk_check_fault.log; exit 1; }
	echo "disk-check-fault: stopped as it should be"; grep '^disk check' $(BUILD)/disk_check_fault.log

signoff-levels: $(FLOW_DIR)/10_final.odb $(ECO_FINAL).odb grade-flow lp-flow compact-flow eco2-flow wide-flow wide-grade-flow eco3-flow \
    eco4-flow
	$(MAKE) --no-print-directory xcheck scan-sim check-targets
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory eco-xcheck eco-equivalence eco-scan-sim eco-check-targets
	signoff run $(ECO_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory grade-xcheck grade-equivalence grade-scan-sim grade-check-targets
	signoff run $(GRADE_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory lp-xcheck lp-equivalence lp-scan-sim lp-check-targets
	signoff run $(LP_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory compact-xcheck compact-equivalence compact-scan-sim compact-check-targets
	signoff run $(COMPACT_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory eco2-xcheck eco2-equivalence eco2-scan-sim eco2-check-targets eco2-check-floorplan eco2-paths
	signoff run $(ECO2_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory wide-xcheck wide-equivalence wide-scan-sim wide-check-targets wide-check-floorplan
	signoff run $(WIDE_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory wide-grade-xcheck wide-grade-equivalence wide-grade-scan-sim wide-grade-check-targets wide-grade-check-floorplan
	signoff run $(WIDE_GRADE_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory eco3-xcheck eco3-equivalence eco3-scan-sim eco3-check-targets eco3-check-floorplan
	signoff run $(ECO3_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory eco4-xcheck eco4-equivalence eco4-scan-sim eco4-check-targets eco4-check-floorplan
	signoff run $(ECO4_CONFIG) -j $(THREADS)

# The steps of CI, timed, in lanes that run side by side: the simulations; the flow through
# placement and its checks, then the routed block's target check; sign-off's early checks
# once the placed design exists; and, once the block is routed, its views and handover
# test beside the flows of the grade, the power recovery level and the compact level
# through placement (which take their pins from the routed block), the last followed by
# release 1.5's and 1.6's patched testbenches beside the flows of release 1.6, its grade,
# release 1.8 and release 1.9 through placement, which take their pins from the compact
# level's placement, with the testbenches of releases 1.8 and 1.9 ahead of their flows. A
# step that needs the placed design is not started when the flow has failed. Each step's
# output is printed when every lane has ended.
CI_DIR := $(BUILD)/ci
CI_SIMULATION := bench eco-bench grade-bench lp-bench xcheck xcheck-fault bench-fault lp-clock-check-fault lp-read-window-fault \
    disk-check-fault wide-mutant-proofs
CI_RELEASE := equivalence check-floorplan check-floorplan-fault scan-sim scan-sim-fault check-targets check-targets-fault shift-hold-gate
CI_VIEWS := views check-lef-fault views-fault handover handover-fault
CI_GRADE := grade-ci-flow grade-early grade-check-floorplan grade-tree-budget-fault lp-ci-flow lp-early lp-check-floorplan
CI_COMPACT := compact-ci-flow compact-early compact-check-floorplan compact-check-floorplan-fault eco2-bench \
    wide-bench wide-model-fault wide-clock-check-fault wide-access-check-fault wide-read-window-fault
CI_WIDE := wide-ci-flow wide-early wide-check-floorplan
CI_WIDE_GRADE := wide-grade-ci-flow wide-grade-early wide-grade-check-floorplan
CI_ECO3 := eco3-bench eco3-runs-on-1.7 eco3-ci-flow eco3-early eco3-check-floorplan
CI_ECO4 := eco4-bench eco4-runs-on-1.5 eco4-ci-flow eco4-early eco4-check-floorplan
CI_STEPS := $(CI_SIMULATION) ci-flow early $(CI_RELEASE) $(CI_VIEWS) $(CI_GRADE) $(CI_COMPACT) $(CI_WIDE) $(CI_WIDE_GRADE) $(CI_ECO3) \
    $(CI_ECO4)
define ci_lane
for step in $(1); do \
    start=$$(date +%s); \
    if [ $(2) = placed ] && [ -f $(CI_DIR)/flow-failed ]; then result="FAILED (no placed design)"; \
    elif $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=passed; \
    else result=FAILED; if [ $$step = ci-flow ]; then touch $(CI_DIR)/flow-failed; fi; fi; \
    echo "$$result in $$(( $$(date +%s) - start )) s" > $(CI_DIR)/$$step.result; \
    echo "ci: $$step $$result"; \
done
endef
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(ECO_DIR)/design.json $(GRADE_DESIGN) $(LP_DESIGN) $(ECO2_DESIGN) $(WIDE_DESIGN) $(WIDE_GRADE_DESIGN) $(ECO3_DESIGN) $(ECO4_DESIGN) > $(CI_DIR)/sources.log 2>&1 \
	    || { cat $(CI_DIR)/sources.log; exit 1; }
	@start=$$(date +%s); \
	( $(call ci_lane,$(CI_SIMULATION),any) ) & \
	( $(call ci_lane,ci-flow,any); \
	  ( $(call ci_lane,early,placed) ) & \
	  $(call ci_lane,$(CI_RELEASE),placed); \
	  ( $(call ci_lane,$(CI_VIEWS),placed) ) & \
	  ( $(call ci_lane,compact-ci-flow,any); \
	    ( $(call ci_lane,$(CI_WIDE),any) ) & \
	    ( $(call ci_lane,$(CI_WIDE_GRADE),any) ) & \
	    ( $(call ci_lane,$(CI_ECO3),any) ) & \
	    ( $(call ci_lane,$(CI_ECO4),any) ) & \
	    $(call ci_lane,$(filter-out compact-ci-flow,$(CI_COMPACT)),any); \
	    wait ) & \
	  $(call ci_lane,$(CI_GRADE),any); \
	  wait ) & \
	wait; \
	for step in $(CI_STEPS); do echo "==== $$step"; cat $(CI_DIR)/$$step.log; done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.result ]; then result=$$(cat $(CI_DIR)/$$step.result); else result="FAILED (not started)"; fi; \
	    case "$$result" in passed*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	    echo "ci: $$step $$result"; \
	done; \
	echo "$$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(CHECK_DIR) $(BUILD)/equivalence $(BUILD)/signoff $(SCAN_SIM_DIR) $(XCHECK_DIR) $(HANDOVER_DIR)

# Power recovery level: release 1.1's patched RTL with each SRAM's clock gated by its
# access, synthesized afresh and laid out at the block's period by the block's stages, with
# release 1.1's pins and outline, in a folder of its own. The pins are read from release
# 1.0's routed layout, whose PINS section release 1.1 kept unchanged, so that CI can place
# the level without building the ECO.
LP := mayenne_lp
LP_DIR := $(BUILD)/$(LP)
LP_SRC := $(LP_DIR)/src
LP_PATCH := eco/lp.patch
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL))
LP_SETTINGS_FILE := flow/$(LP)_settings.tcl
LP_PINS_FROM := $(FLOW_DIR)/10_final.def
LP_CONFIG := signoff/$(LP).toml
LP_DESIGN := $(LP_DIR)/design.json
LP_CHECKS := rtl/sram_clock_check.sv
# The SRAM read window: for the four-state runs only, on the RTL and the routed netlist
LP_WATCH := sim/sram_read_window.sv
LP_FINAL := $(LP_DIR)/flow/12_final
lp_make = $(MAKE) --no-print-directory BUILD=$(LP_DIR) RTL="$(LP_RTL)" GRADE_SETTINGS=$(LP_SETTINGS_FILE) \
    PINS_FROM=$(LP_PINS_FROM) DESIGN=$(LP_DESIGN) RTL_CHECKS="$(LP_CHECKS) $(LP_WATCH)" SIGNOFF_CONFIG=$(LP_CONFIG) \
    FINAL=$(LP_FINAL) PICTURE_UNITS=runs/lp_layout.png PICTURE_METAL=runs/lp_metal.png

$(LP_SRC)/rtl.stamp: $(ECO_SRC)/rtl.stamp $(LP_PATCH)
	rm -rf $(LP_SRC)/rtl && mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(LP_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH)
	touch $@

# The patched design file, with the SRAM clock check added to the level's RTL for simulation
$(LP_DESIGN): $(ECO_DIR)/design.json $(LP_SRC)/rtl.stamp $(LP_CHECKS)
	python3 -c 'import json; \
	    design = json.load(open("$(ECO_DIR)/design.json")); \
	    design["files"] = [name.replace("$(ECO_SRC)/", "$(LP_SRC)/") for name in design["files"]]; \
	    design["files"] += "$(LP_CHECKS)".split(); \
	    json.dump(design, open("$@", "w"), indent=2)'

LP_STEPS := synth ci-flow equivalence early check-floorplan scan-sim check-targets xcheck picture paths gated-scan-hops
.PHONY: lp-source lp-place lp-cts lp-flow lp-views lp-handover lp-bench lp-clock-check-fault lp-read-window-fault lp-handover-fault $(addprefix lp-,$(LP_STEPS))
lp-source: $(LP_DESIGN)

$(addprefix lp-,$(LP_STEPS)): lp-%: $(LP_DESIGN) $(LP_SRC)/rtl.stamp $(LP_PINS_FROM:.def=.odb)
	$(lp_make) $*

# The testbench with the SRAM clock check on the level's RTL, with the lock and design checks
lp-bench: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(THREADS) --out $(LP_DIR)/bench

# Each case patches a copy of the level's RTL with a gate that is open in the wrong cycles;
# the workload run must fail on the SRAM clock check itself
LP_CHECK_DIR := $(LP_DIR)/clock_check
LP_CHECK_FAULTS := $(basename $(notdir $(wildcard tests/cases/lp_gate_*.patch)))
lp-clock-check-fault: $(LP_DESIGN)
	test -n "$(LP_CHECK_FAULTS)"
	for fault in $(LP_CHECK_FAULTS); do \
	    rm -rf $(LP_CHECK_DIR)/$$fault && mkdir -p $(LP_CHECK_DIR)/$$fault && cp -r $(LP_SRC)/rtl $(LP_CHECK_DIR)/$$fault/ && \
	        patch -s -p1 --fuzz=0 -d $(LP_CHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(LP_CHECK_DIR)/$$fault/runs --run workload \
	        --design $(LP_DESIGN) $(addprefix $(LP_CHECK_DIR)/$$fault/,$(RTL)) $(LP_CHECKS) > $(LP_CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the SRAM clock check passed a faulty gate"; exit 1; \
	    fi; \
	    grep -q 'SRAM clock check: ' $(LP_CHECK_DIR)/$$fault/runs/workload.log \
	        || { echo "$$fault: refused, but not by the SRAM clock check"; tail -5 $(LP_CHECK_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep -m2 'SRAM clock check: ' $(LP_CHECK_DIR)/$$fault/runs/workload.log; \
	done

# Each case edits a copy of the level's routed netlist so that an SRAM clock gate is open
# in the wrong cycles; the read window must refuse it in a fallback run
LP_NETLIST_FAULTS := $(basename $(notdir $(wildcard tests/cases/lp_netlist_*.sed)))
lp-handover-fault: lp-flow
	test -n "$(LP_NETLIST_FAULTS)"
	mkdir -p $(LP_CHECK_DIR)
	for fault in $(LP_NETLIST_FAULTS); do \
	    sed -f tests/cases/$$fault.sed $(LP_FINAL).v > $(LP_CHECK_DIR)/$$fault.v || exit 1; \
	    diff $(LP_FINAL).v $(LP_CHECK_DIR)/$$fault.v | grep '^[<>]' || { echo "$$fault: the case changed nothing in the netlist"; exit 1; }; \
	    if env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(LP_CHECK_DIR)/$$fault.v $(LP_CHECK_DIR)/$$fault \
	        --design $(LP_DESIGN) --run fallback_rate --watch $(LP_WATCH) > $(LP_CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the read window passed a faulty netlist"; exit 1; \
	    fi; \
	    grep -q 'SRAM .* clocked at .* without an access' $(LP_CHECK_DIR)/$$fault/fallback_rate.log \
	        || { echo "$$fault: refused, but not by the read window"; tail -5 $(LP_CHECK_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep -h '^SRAM WINDOW' $(LP_CHECK_DIR)/$$fault/fallback_rate.log | grep -v ' 0 errors' | head -2; \
	done

# Each case patches a copy of the level's RTL so that it uses read data that only a gated
# macro holds; the named four-state run must fail with the read window and pass without it
LP_WINDOW_FAULTS := $(basename $(notdir $(wildcard tests/cases/lp_window_*.patch)))
lp-read-window-fault: $(LP_DESIGN)
	test -n "$(LP_WINDOW_FAULTS)"
	for fault in $(LP_WINDOW_FAULTS); do \
	    run=$$(sed -n 's/^Run: //p' tests/cases/$$fault.patch); \
	    test -n "$$run" || { echo "$$fault: the patch names no run"; exit 1; }; \
	    rm -rf $(LP_CHECK_DIR)/$$fault && mkdir -p $(LP_CHECK_DIR)/$$fault && cp -r $(LP_SRC)/rtl $(LP_CHECK_DIR)/$$fault/ && \
	        patch -s -p1 --fuzz=0 -d $(LP_CHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    rtl="$(addprefix $(LP_CHECK_DIR)/$$fault/,$(RTL)) $(LP_CHECKS)"; \
	    env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(LP_CHECK_DIR)/$$fault/plain --run $$run --design $(LP_DESIGN) \
	        $$rtl > $(LP_CHECK_DIR)/$$fault.plain.log 2>&1 \
	        || { echo "$$fault: run $$run fails without the read window, so the case shows nothing"; tail -3 $(LP_CHECK_DIR)/$$fault.plain.log; exit 1; }; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(LP_CHECK_DIR)/$$fault/watched --run $$run --design $(LP_DESIGN) \
	        $$rtl $(LP_WATCH) > $(LP_CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the read window passed a design that uses held read data"; exit 1; \
	    fi; \
	    grep -q "^$$run: FAILED (.*BENCH FAIL" $(LP_CHECK_DIR)/$$fault.log \
	        || { echo "$$fault: run $$run ended without a failing verdict"; tail -5 $(LP_CHECK_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep "^$$run: FAILED" $(LP_CHECK_DIR)/$$fault.log; \
	    grep -h '^SRAM WINDOW' $(LP_CHECK_DIR)/$$fault/watched/$$run.log | head -2; \
	done

lp-place: $(LP_DESIGN) $(LP_PINS_FROM:.def=.odb)
	$(lp_make) place

lp-cts: $(LP_DESIGN) $(LP_PINS_FROM:.def=.odb)
	$(lp_make) $(LP_DIR)/flow/8_cts.odb

lp-flow: $(LP_DESIGN) $(LP_PINS_FROM:.def=.odb)
	$(lp_make) $(LP_FINAL).odb

# Hand-off views of the level, made and checked as the release's, and its LEF compared with
# release 1.1's byte for byte
lp-views: lp-flow eco-views
	$(lp_make) views
	if cmp -s $(ECO_DIR)/views/$(TOP).lef $(LP_DIR)/views/$(TOP).lef; then echo "LEF: equal to release 1.1's"; \
	else echo "LEF: differs from release 1.1's"; diff $(ECO_DIR)/views/$(TOP).lef $(LP_DIR)/views/$(TOP).lef | head -20; exit 1; fi

# Rate and lane fallbacks on the level's routed netlist, with three seeds
lp-handover: lp-flow
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(LP_FINAL).v $(HANDOVER_DIR)/$(LP)_seed$$seed \
	        --design $(LP_DESIGN) --seed $$seed --watch $(LP_WATCH) || failed=1; \
	done; test $$failed -eq 0


# Compact derivative: release 1.3's RTL on a smaller outline with spare cells, laid out
# afresh by the block's stages in a folder of its own. Its pins keep the release's edges
# and order at new places, read from release 1.0's routed layout, whose PINS section
# releases 1.1 and 1.3 kept unchanged.
COMPACT := mayenne_compact
COMPACT_DIR := $(BUILD)/$(COMPACT)
COMPACT_SETTINGS_FILE := flow/$(COMPACT)_settings.tcl
COMPACT_CONFIG := signoff/$(COMPACT).toml
COMPACT_FINAL := $(COMPACT_DIR)/flow/12_final
compact_make = $(MAKE) --no-print-directory BUILD=$(COMPACT_DIR) RTL="$(LP_RTL)" GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) \
    PINS_FROM=$(LP_PINS_FROM) DESIGN=$(LP_DESIGN) RTL_CHECKS="$(LP_CHECKS) $(LP_WATCH)" SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
    FINAL=$(COMPACT_FINAL) PLACE_FROM=$(COMPACT_DIR)/flow/6_spares.odb FLOORPLAN_FAULTS="$(FLOORPLAN_FAULTS) $(SPARE_FAULTS)" \
    PICTURE_UNITS=runs/compact_layout.png PICTURE_METAL=runs/compact_metal.png

COMPACT_STEPS := synth ci-flow equivalence early check-floorplan check-floorplan-fault scan-sim check-targets xcheck picture paths gated-scan-hops
.PHONY: compact-place compact-flow compact-views compact-handover compact-bench $(addprefix compact-,$(COMPACT_STEPS))
$(addprefix compact-,$(COMPACT_STEPS)): compact-%: $(LP_DESIGN) $(LP_SRC)/rtl.stamp $(LP_PINS_FROM:.def=.odb)
	$(compact_make) $*

compact-bench: $(LP_DESIGN)
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j $(THREADS) --out $(COMPACT_DIR)/bench

compact-place: $(LP_DESIGN) $(LP_PINS_FROM:.def=.odb)
	$(compact_make) place

compact-flow: $(LP_DESIGN) $(LP_PINS_FROM:.def=.odb)
	$(compact_make) $(COMPACT_FINAL).odb

# Hand-off views of the level, made and checked as the release's
compact-views: compact-flow
	$(compact_make) views

# Rate and lane fallbacks on the level's routed netlist, with three seeds and the read window
compact-handover: compact-flow
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(COMPACT_FINAL).v $(HANDOVER_DIR)/$(COMPACT)_seed$$seed \
	        --design $(LP_DESIGN) --seed $$seed --watch $(LP_WATCH) || failed=1; \
	done; test $$failed -eq 0

# Release 1.5: a metal-only change on the routed database of release 1.4. STATUS gains the
# ports' stopped bits and a sticky stop flag, patched into a copy of release 1.4's RTL and
# testbench; the change is wired from the spare cells that release 1.4 placed.
ECO2 := mayenne_eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/status.patch
ECO2_BENCH_PATCH := eco/status_bench.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_CONFIG := signoff/$(ECO2).toml
ECO2_DESIGN := $(ECO2_DIR)/design.json

$(ECO2_SRC)/rtl.stamp: $(LP_SRC)/rtl.stamp $(ECO2_PATCH)
	rm -rf $(ECO2_SRC)/rtl && mkdir -p $(ECO2_SRC)
	cp -r $(LP_SRC)/rtl $(ECO2_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	touch $@
$(ECO2_SRC)/tb.stamp: $(ECO_SRC)/tb.stamp $(ECO2_BENCH_PATCH)
	rm -rf $(ECO2_SRC)/tb && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/tb $(ECO2_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_BENCH_PATCH)
	touch $@

# The level's design file: the patched RTL with release 1.3's SRAM clock check, and the
# patched testbench with its twelve runs
$(ECO2_DESIGN): $(LP_DESIGN) $(ECO2_SRC)/rtl.stamp $(ECO2_SRC)/tb.stamp
	python3 -c 'import json; \
	    design = json.load(open("$(LP_DESIGN)")); \
	    design["files"] = [name.replace("$(LP_SRC)/", "$(ECO2_SRC)/") for name in design["files"]]; \
	    design["bench"]["files"] = [name.replace("$(ECO_SRC)/", "$(ECO2_SRC)/") for name in design["bench"]["files"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'

.PHONY: eco2-source eco2-bench
eco2-source: $(ECO2_DESIGN)

# The patched testbench on the patched RTL, with the lock and design checks
eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO2_DIR)/bench

# The patched RTL synthesized afresh with the compact level's settings, for sign-off's
# equivalence with the changed layout, and proved equal to the patched RTL
ECO2_FINAL := $(ECO2_DIR)/flow/14_final
eco2_make = $(MAKE) --no-print-directory BUILD=$(ECO2_DIR) RTL="$(ECO2_RTL)" GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) \
    DESIGN=$(ECO2_DESIGN) RTL_CHECKS="$(LP_CHECKS) $(LP_WATCH)" SIGNOFF_CONFIG=$(ECO2_CONFIG) FINAL=$(ECO2_FINAL) \
    SPARES_FROM=$(COMPACT_FINAL)

.PHONY: eco2-synth eco2-equivalence
eco2-synth: $(ECO2_SRC)/rtl.stamp
	$(eco2_make) synth

eco2-equivalence: eco2-synth
	$(call prove_equivalence,$(realpath $(BUILD))/$(ECO2)/equivalence,$(ECO2_DIR)/synth/$(TOP).v,$(ECO2_RTL),$(ECO2_DIR)/synth)

# The change on release 1.4's routed database, then the final views
ECO2_STEPS := xcheck check-targets
.PHONY: eco2-spares eco2-flow eco2-scan-sim eco2-check-floorplan eco2-views eco2-handover eco2-picture eco2-stops \
    $(addprefix eco2-,$(ECO2_STEPS))
eco2-spares: $(ECO2_SRC)/rtl.stamp compact-flow
	$(eco2_make) $(ECO2_DIR)/flow/13_spares.odb

eco2-flow: $(ECO2_SRC)/rtl.stamp compact-flow
	$(eco2_make) $(ECO2_FINAL).odb

$(addprefix eco2-,$(ECO2_STEPS)): eco2-%: $(ECO2_DESIGN) $(ECO2_SRC)/rtl.stamp
	$(eco2_make) $*

# Scan shift through every chain of the changed netlist: the chains are release 1.4's, since
# the new register stays off them
eco2-scan-sim: eco2-flow
	env SIMULATE="$(simulate_netlist)" python3 scripts/scan_shift_sim.py $(ECO2_FINAL).v $(COMPACT_DIR)/flow/7_stitch.chains \
	    $(ECO2_DIR)/scan_sim

# The floorplan and scan targets on the changed layout, with the spares left and used
eco2-check-floorplan: eco2-flow
	env CHECK_DEF=$(ECO2_FINAL).def CHECK_SCHEDULE=$(SCHEDULE) FLOW_GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) $(layout) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(ECO2_DIR)/floorplan.log | grep -v '^read\|^\[INFO'; test $${PIPESTATUS[0]} -eq 0

# Hand-off views of the level, made and checked as the release's, and the LEF compared with
# release 1.4's byte for byte
eco2-views: eco2-flow compact-views
	$(eco2_make) views
	if cmp -s $(COMPACT_DIR)/views/$(TOP).lef $(ECO2_DIR)/views/$(TOP).lef; then echo "LEF: equal to release 1.4's"; \
	else echo "LEF: differs from release 1.4's"; diff $(COMPACT_DIR)/views/$(TOP).lef $(ECO2_DIR)/views/$(TOP).lef | head -20; exit 1; fi

# Rate and lane fallbacks of the patched testbench on the changed netlist, with three seeds
# and the read window
eco2-handover: eco2-flow $(ECO2_DESIGN)
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(ECO2_FINAL).v $(HANDOVER_DIR)/$(ECO2)_seed$$seed \
	        --design $(ECO2_DESIGN) --seed $$seed --watch $(LP_WATCH) || failed=1; \
	done; test $$failed -eq 0

# The changed wires and the spares used, over release 1.4's layout
eco2-picture: eco2-flow
	env QT_QPA_PLATFORM=offscreen openroad -python -no_init -exit flow/picture.py --def $(ECO2_FINAL).def \
	    --units $(ECO2_DIR)/units.png --metal $(ECO2_DIR)/metal.png --changes $(ECO2_DIR)/flow/13_spares.changes \
	    --changed runs/eco_2_change.png > $(ECO2_DIR)/picture.log 2>&1 || { tail -20 $(ECO2_DIR)/picture.log; exit 1; }
	grep -e '^wrote' -e '^changed' $(ECO2_DIR)/picture.log

# The stage's stops, each on a bad input, run by hand: a register that the change needs
# renamed, a reach smaller than the grid, and tie cells cut from their nets. Each must stop
# the stage with its own message.
ECO2_STOP_CASES := $(basename $(notdir $(wildcard tests/cases/eco2_*.tcl)))
eco2-stops: compact-flow
	test -n "$(ECO2_STOP_CASES)"
	mkdir -p $(ECO2_DIR)/stops
	for case in $(ECO2_STOP_CASES); do \
	    reach=$$(sed -n 's/^# Reach: //p' tests/cases/$$case.tcl); \
	    expect=$$(sed -n 's/^# Stops with: //p' tests/cases/$$case.tcl); \
	    test -n "$$reach" -a -n "$$expect" || { echo "$$case: the case names no reach or message"; exit 1; }; \
	    env CASE_DB=$(COMPACT_FINAL).odb CASE_OUT=$(ECO2_DIR)/stops/$$case.odb $(layout) tests/cases/$$case.tcl \
	        > $(ECO2_DIR)/stops/$$case.build.log 2>&1 || { tail -20 $(ECO2_DIR)/stops/$$case.build.log; exit 1; }; \
	    cp $(COMPACT_FINAL).spef $(ECO2_DIR)/stops/$$case.spef; \
	    if $(MAKE) --no-print-directory $(ECO2_DIR)/stops/$$case/13_spares.odb BUILD=$(ECO2_DIR)/stops/$$case.build \
	        FLOW_DIR=$(ECO2_DIR)/stops/$$case SPARES_FROM=$(ECO2_DIR)/stops/$$case SPARE_REACH=$$reach \
	        GRADE_SETTINGS=$(COMPACT_SETTINGS_FILE) > $(ECO2_DIR)/stops/$$case.log 2>&1; then \
	        echo "$$case: the stage went on from a bad input"; exit 1; \
	    fi; \
	    grep -q "$$expect" $(ECO2_DIR)/stops/$$case/13_spares.log \
	        || { echo "$$case: the stage stopped for another reason"; tail -5 $(ECO2_DIR)/stops/$$case/13_spares.log; exit 1; }; \
	    echo "$$case: stopped as it should be"; grep -m1 "$$expect" $(ECO2_DIR)/stops/$$case/13_spares.log; \
	done

# Mutants of release 1.5's STATUS change, each on its own copy of the level's RTL. A mutant
# runs the config run and then the level's other runs until one fails with a verdict of the
# testbench or of the four-state watch; a run that ends without one (a compile error, a
# crash or a timeout) fails the target, and so does a mutant that survives unless it stands
# in the list as a known survivor. Four mutants run at a time, each simulator given one thread.
.PHONY: eco2-mutants
eco2-mutants: THREADS = 1
eco2-mutants: $(ECO2_DESIGN)
	rm -rf $(ECO2_DIR)/mutants && mkdir -p $(ECO2_DIR)/mutants
	names=$$(sed -n 's/^\(mutant\|survivor\) \([0-9][0-9]*\) .*/\2/p' tests/cases/eco2_status_mutants.txt); \
	test -n "$$names" || { echo "tests/cases/eco2_status_mutants.txt lists no mutant"; exit 1; }; \
	runs="config $$(python3 -c 'import json; \
	    plusargs = json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]; \
	    print(" ".join(arg[6:] for arg in plusargs if arg.startswith("+test=") and arg != "+test=config"))')"; \
	mutate() { \
	    name=$$1; work=$(ECO2_DIR)/mutants/$$name; \
	    mkdir -p $$work && cp -r $(ECO2_SRC)/rtl $$work/ || return 1; \
	    python3 -c 'import re, sys; \
	        name, listing, folder = sys.argv[1:]; \
	        pattern = r"^(?:mutant|survivor) " + name + r" (\S+): .*\n((?:- .*\n)+)((?:\+ .*\n)+)"; \
	        found = re.findall(pattern, open(listing).read(), re.M); \
	        len(found) == 1 or sys.exit(f"mutant {name}: listed {len(found)} times with its lines"); \
	        path, old, new = found[0]; \
	        old = [line[2:] for line in old.splitlines()]; \
	        new = [line[2:] for line in new.splitlines()]; \
	        code = lambda lines: re.sub(r"\s+", "", re.sub(r"//.*", "", "\n".join(lines))); \
	        code(old) != code(new) or sys.exit(f"mutant {name}: changes nothing but comments or spaces"); \
	        lines = open(f"{folder}/{path}").read().split("\n"); \
	        starts = [i for i in range(len(lines)) if [line.strip() for line in lines[i:i + len(old)]] == old]; \
	        len(starts) == 1 or sys.exit(f"mutant {name}: its old lines are found {len(starts)} times in {path}"); \
	        start = starts[0]; \
	        indent = [re.match(r" *", line).group() for line in lines[start:start + len(old)]]; \
	        lines[start:start + len(old)] = [indent[min(i, len(indent) - 1)] + line for i, line in enumerate(new)]; \
	        open(f"{folder}/{path}", "w").write("\n".join(lines))' $$name tests/cases/eco2_status_mutants.txt $$work || return 1; \
	    if diff -rq $(ECO2_SRC)/rtl $$work/rtl > /dev/null; then echo "mutant $$name: changes nothing"; return 1; fi; \
	    diff -r $(ECO2_SRC)/rtl $$work/rtl | grep '^[<>]'; \
	    for run in $$runs; do \
	        if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $$work/$$run --run $$run --design $(ECO2_DESIGN) \
	            $(addprefix $$work/,$(RTL)) $(LP_CHECKS) $(LP_WATCH) > $$work/$$run.verdict 2>&1; then \
	            continue; \
	        fi; \
	        verdict=$$(grep "^$$run: FAILED (" $$work/$$run.verdict); \
	        case "$$verdict" in \
	            "" | *"runs started"* | *"no bench verdict"* | *"four-state summaries"* | *"no end within"* | *"unparsed line"*) \
	                echo "mutant $$name: run $$run ended without a verdict"; tail -5 $$work/$$run.verdict; return 1;; \
	            *"BENCH FAIL"* | *"unknown values"*) \
	                echo "caught by run $$run" > $$work.result; echo "$$verdict"; \
	                grep -m1 -e '\] ERROR ' -e 'XCHECK \[' $$work/$$run/$$run.log; return 0;; \
	        esac; \
	        echo "mutant $$name: run $$run failed for another reason"; echo "$$verdict"; return 1; \
	    done; \
	    echo "survived" > $$work.result; \
	}; \
	for name in $$names; do \
	    while [ $$(jobs -rp | wc -l) -ge 4 ]; do wait -n; done; \
	    { mutate $$name || echo "could not be judged" > $(ECO2_DIR)/mutants/$$name.result; } > $(ECO2_DIR)/mutants/$$name.log 2>&1 & \
	done; \
	wait; \
	caught=0; total=0; failed=0; survivors=""; \
	for name in $$names; do \
	    total=$$((total + 1)); \
	    result=$$(cat $(ECO2_DIR)/mutants/$$name.result 2> /dev/null || echo "could not be judged"); \
	    what=$$(sed -n "s/^\(mutant\|survivor\) $$name [^:]*: //p" tests/cases/eco2_status_mutants.txt); \
	    listed=$$(sed -n "s/^survivor \($$name\) .*/\1/p" tests/cases/eco2_status_mutants.txt); \
	    echo "== mutant $$name: $$what: $$result"; \
	    sed 's/^/   /' $(ECO2_DIR)/mutants/$$name.log; \
	    case "$$result" in \
	        caught*) caught=$$((caught + 1)); \
	            if [ -n "$$listed" ]; then echo "mutant $$name: caught, but listed as a survivor"; failed=1; fi;; \
	        survived) \
	            if [ -n "$$listed" ]; then survivors="$$survivors $$name"; \
	            else echo "mutant $$name: survived every run of the testbench"; failed=1; fi;; \
	        *) failed=1;; \
	    esac; \
	done; \
	echo "eco2 STATUS mutants: $$caught of $$total caught"; \
	for name in $$survivors; do \
	    echo "known survivor $$name: $$(sed -n "s/^\(mutant\|survivor\) $$name [^:]*: //p" tests/cases/eco2_status_mutants.txt)"; \
	done; \
	test $$failed -eq 0

# Setup and hold at the rewired endpoints, in both modes at SS and FF, on release 1.4's
# routed database and on the changed one
ECO2_ENDPOINTS := u_config.global_selected[4]* u_config.global_selected[5]* u_config.global_selected[6]*
eco2-paths: eco2-flow
	mkdir -p $(ECO2_DIR)/paths
	for corner in slow fast; do \
	    for level in compact eco2; do \
	        if [ $$level = compact ]; then db=$(COMPACT_FINAL); endpoints="$(ECO2_ENDPOINTS)"; \
	        else db=$(ECO2_FINAL); endpoints="$(ECO2_ENDPOINTS) $$(sed -n 's/^cell \(spare_.*_flop_[0-9]*\)$$/\1/p' $(ECO2_DIR)/flow/13_spares.changes)"; fi; \
	        env PATHS_DB=$$db.odb PATHS_SPEF=$$db.spef PATHS_FUNC_SDC=$(FUNC_SDC) PATHS_SHIFT_SDC=$(SHIFT_SDC) \
	            PATHS_CORNER=$$corner PATHS_ENDPOINTS="$$endpoints" $(layout) scripts/changed_paths.tcl \
	            > $(ECO2_DIR)/paths/$$level.$$corner.log 2>&1 || { tail -20 $(ECO2_DIR)/paths/$$level.$$corner.log; exit 1; }; \
	        echo "== $$level, $$corner"; sed -n '/^endpoint/,/^Startpoint/p' $(ECO2_DIR)/paths/$$level.$$corner.log | grep -v '^Startpoint'; \
	    done; \
	done

# Release 1.6: release 1.5 on four 256x256 SRAMs, one per stream. The buffer is patched into
# a copy of release 1.5's RTL and the testbench's changes into a copy of its testbench; the
# level is laid out afresh on release 1.5's outline and pins.
WIDE := mayenne_wide
WIDE_DIR := $(BUILD)/$(WIDE)
WIDE_SRC := $(WIDE_DIR)/src
WIDE_PATCH := eco/wide.patch
WIDE_BENCH_PATCH := eco/wide_bench.patch
WIDE_RTL := $(addprefix $(WIDE_SRC)/,$(subst rtl/sram_256x128.v,rtl/sram_256x256.v,$(RTL)))
WIDE_CONFIG := signoff/$(WIDE).toml
WIDE_DESIGN := $(WIDE_DIR)/design.json
WIDE_CHECKS := $(wildcard rtl/wide_*_check.sv)
WIDE_WATCH := sim/wide_read_window.sv

$(WIDE_SRC)/rtl.stamp: $(ECO2_SRC)/rtl.stamp $(WIDE_PATCH)
	rm -rf $(WIDE_SRC)/rtl && mkdir -p $(WIDE_SRC)
	cp -r $(ECO2_SRC)/rtl $(WIDE_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(WIDE_SRC) < $(WIDE_PATCH)
	touch $@
$(WIDE_SRC)/tb.stamp: $(ECO2_SRC)/tb.stamp $(wildcard $(WIDE_BENCH_PATCH))
	rm -rf $(WIDE_SRC)/tb && mkdir -p $(WIDE_SRC)
	cp -r $(ECO2_SRC)/tb $(WIDE_SRC)/
	$(if $(wildcard $(WIDE_BENCH_PATCH)),patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(WIDE_SRC) < $(WIDE_BENCH_PATCH))
	touch $@

# The level's design file: the patched RTL with its buffer checks, the wider macro, and the
# patched testbench
$(WIDE_DESIGN): $(ECO2_DESIGN) $(WIDE_SRC)/rtl.stamp $(WIDE_SRC)/tb.stamp $(WIDE_CHECKS)
	python3 -c 'import json; \
	    design = json.load(open("$(ECO2_DESIGN)")); \
	    files = [name.replace("$(ECO2_SRC)/", "$(WIDE_SRC)/") for name in design["files"] if name not in "$(LP_CHECKS)".split()]; \
	    design["files"] = [name.replace("sram_256x128.v", "sram_256x256.v") for name in files] + "$(WIDE_CHECKS)".split(); \
	    design["bench"]["files"] = [name.replace("$(ECO2_SRC)/", "$(WIDE_SRC)/") for name in design["bench"]["files"]]; \
	    design["macros"] = ["fakeram7_256x256"]; \
	    design["flow"]["sdc"] = ["constraints/$(WIDE)_func.sdc"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

.PHONY: wide-source wide-bench
wide-source: $(WIDE_DESIGN)

# The patched testbench on the patched RTL, with the lock and design checks
wide-bench: $(WIDE_DESIGN)
	signoff run $(WIDE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(WIDE_DIR)/bench

# The level's layout: release 1.4's stages and settings on the wider macros, with release
# 1.5's pins kept in place. Release 1.5 changed metal alone, so its pins are release 1.4's,
# which are read from release 1.4's placed layout; that way CI needs no routed layout for
# them. Sign-off compares them with release 1.5's routed layout.
WIDE_SETTINGS_FILE := flow/$(WIDE)_settings.tcl
WIDE_FINAL := $(WIDE_DIR)/flow/12_final
WIDE_PINS_FROM := $(COMPACT_DIR)/flow/7_stitch.def
wide_make = $(MAKE) --no-print-directory BUILD=$(WIDE_DIR) RTL="$(WIDE_RTL)" GRADE_SETTINGS=$(WIDE_SETTINGS_FILE) \
    FLOW_GRADE_SETTINGS=$(WIDE_SETTINGS_FILE) FUNC_SDC=constraints/$(WIDE)_func.sdc SHIFT_SDC=constraints/$(WIDE)_shift.sdc \
    PINS_FROM=$(WIDE_PINS_FROM) DESIGN=$(WIDE_DESIGN) RTL_CHECKS="$(WIDE_CHECKS) $(WIDE_WATCH)" SIGNOFF_CONFIG=$(WIDE_CONFIG) \
    FINAL=$(WIDE_FINAL) PLACE_FROM=$(WIDE_DIR)/flow/6_spares.odb FLOORPLAN_FAULTS="$(FLOORPLAN_FAULTS) $(SPARE_FAULTS)" \
    PICTURE_UNITS=runs/wide_layout.png PICTURE_METAL=runs/wide_metal.png MACRO_MODEL=sim/fakeram7_256x256.v

WIDE_STEPS := synth ci-flow equivalence early check-floorplan check-floorplan-fault scan-sim check-targets xcheck picture paths gated-scan-hops
.PHONY: wide-place wide-flow $(addprefix wide-,$(WIDE_STEPS))
$(addprefix wide-,$(WIDE_STEPS)): wide-%: $(WIDE_DESIGN) $(WIDE_SRC)/rtl.stamp compact-place
	$(wide_make) $*

wide-place: $(WIDE_DESIGN) $(WIDE_SRC)/rtl.stamp compact-place
	$(wide_make) place

wide-flow: $(WIDE_DESIGN) $(WIDE_SRC)/rtl.stamp compact-place
	$(wide_make) $(WIDE_FINAL).odb

# The buffer's own checks and their planted faults

# The project's model of the wider macro, for the four-state and handover runs
WIDE_MODEL := sim/fakeram7_256x256.v

.PHONY: wide-model-fault wide-clock-check-fault wide-access-check-fault wide-read-window-fault
WIDE_CHECK_DIR := $(WIDE_DIR)/checks

# Each case patches a copy of the macro model; the run that the case names must fail on
# the testbench's own verdict
WIDE_MODEL_FAULTS := $(basename $(notdir $(wildcard tests/cases/wide_model_*.patch)))
wide-model-fault: $(WIDE_DESIGN)
	test -n "$(WIDE_MODEL_FAULTS)"
	for fault in $(WIDE_MODEL_FAULTS); do \
	    run=$$(sed -n 's/^Run: //p' tests/cases/$$fault.patch); \
	    test -n "$$run" || { echo "$$fault: the patch names no run"; exit 1; }; \
	    rm -rf $(WIDE_CHECK_DIR)/$$fault && mkdir -p $(WIDE_CHECK_DIR)/$$fault/sim && cp $(WIDE_MODEL) $(WIDE_CHECK_DIR)/$$fault/sim/ && \
	        patch -s -p1 --fuzz=0 -d $(WIDE_CHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    if cmp -s $(WIDE_MODEL) $(WIDE_CHECK_DIR)/$$fault/$(WIDE_MODEL); then \
	        echo "$$fault: the patch changes nothing"; exit 1; \
	    fi; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(WIDE_CHECK_DIR)/$$fault/runs --run $$run --design $(WIDE_DESIGN) \
	        --macro-model $(abspath $(WIDE_CHECK_DIR)/$$fault/$(WIDE_MODEL)) $(WIDE_RTL) $(WIDE_CHECKS) > $(WIDE_CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: run $$run passed on a faulty macro model"; exit 1; \
	    fi; \
	    grep -q "^$$run: FAILED (.*BENCH FAIL" $(WIDE_CHECK_DIR)/$$fault.log \
	        || { echo "$$fault: run $$run ended without a failing verdict"; tail -5 $(WIDE_CHECK_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep "^$$run: FAILED" $(WIDE_CHECK_DIR)/$$fault.log | cut -c1-300; \
	done

# Each case patches a copy of the level's RTL; the run that it names must fail on the
# check that the case is for, whose message is given as the second argument
define wide_check_faults
	test -n "$(1)"
	for fault in $(1); do \
	    run=$$(sed -n 's/^Run: //p' tests/cases/$$fault.patch); \
	    test -n "$$run" || run=workload; \
	    rm -rf $(WIDE_CHECK_DIR)/$$fault && mkdir -p $(WIDE_CHECK_DIR)/$$fault && cp -r $(WIDE_SRC)/rtl $(WIDE_CHECK_DIR)/$$fault/ && \
	        patch -s -p1 --fuzz=0 -d $(WIDE_CHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(WIDE_CHECK_DIR)/$$fault/runs --run $$run --design $(WIDE_DESIGN) \
	        --macro-model $(WIDE_MODEL) $(addprefix $(WIDE_CHECK_DIR)/$$fault/,$(subst $(WIDE_SRC)/,,$(WIDE_RTL))) $(WIDE_CHECKS) \
	        > $(WIDE_CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the $(2) passed a faulty design"; exit 1; \
	    fi; \
	    grep -q '$(2): ' $(WIDE_CHECK_DIR)/$$fault/runs/$$run.log \
	        || { echo "$$fault: refused, but not by the $(2)"; tail -5 $(WIDE_CHECK_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep -m2 '$(2): ' $(WIDE_CHECK_DIR)/$$fault/runs/$$run.log; \
	done
endef

WIDE_GATE_FAULTS := $(basename $(notdir $(wildcard tests/cases/wide_gate_*.patch)))
wide-clock-check-fault: $(WIDE_DESIGN)
	$(call wide_check_faults,$(WIDE_GATE_FAULTS),SRAM clock check)

WIDE_ACCESS_FAULTS := $(basename $(notdir $(wildcard tests/cases/wide_access_*.patch)))
wide-access-check-fault: $(WIDE_DESIGN)
	$(call wide_check_faults,$(WIDE_ACCESS_FAULTS),wide access check)

# Each case patches a copy of the level's RTL so that it uses read data that only a gated
# macro holds; the named run must pass with the level's checks and fail with the read window
WIDE_WINDOW_FAULTS := $(basename $(notdir $(wildcard tests/cases/wide_window_*.patch)))
wide-read-window-fault: $(WIDE_DESIGN)
	test -n "$(WIDE_WINDOW_FAULTS)"
	for fault in $(WIDE_WINDOW_FAULTS); do \
	    run=$$(sed -n 's/^Run: //p' tests/cases/$$fault.patch); \
	    test -n "$$run" || { echo "$$fault: the patch names no run"; exit 1; }; \
	    rm -rf $(WIDE_CHECK_DIR)/$$fault && mkdir -p $(WIDE_CHECK_DIR)/$$fault && cp -r $(WIDE_SRC)/rtl $(WIDE_CHECK_DIR)/$$fault/ && \
	        patch -s -p1 --fuzz=0 -d $(WIDE_CHECK_DIR)/$$fault < tests/cases/$$fault.patch || exit 1; \
	    rtl="$(addprefix $(WIDE_CHECK_DIR)/$$fault/,$(subst $(WIDE_SRC)/,,$(WIDE_RTL))) $(WIDE_CHECKS)"; \
	    env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(WIDE_CHECK_DIR)/$$fault/plain --run $$run --design $(WIDE_DESIGN) \
	        --macro-model $(WIDE_MODEL) $$rtl > $(WIDE_CHECK_DIR)/$$fault.plain.log 2>&1 \
	        || { echo "$$fault: run $$run fails without the read window, so the case shows nothing"; tail -3 $(WIDE_CHECK_DIR)/$$fault.plain.log; exit 1; }; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(WIDE_CHECK_DIR)/$$fault/watched --run $$run --design $(WIDE_DESIGN) \
	        --macro-model $(WIDE_MODEL) $$rtl $(WIDE_WATCH) > $(WIDE_CHECK_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the read window passed a design that uses held read data"; exit 1; \
	    fi; \
	    grep -q "^$$run: FAILED (.*BENCH FAIL" $(WIDE_CHECK_DIR)/$$fault.log \
	        || { echo "$$fault: run $$run ended without a failing verdict"; tail -5 $(WIDE_CHECK_DIR)/$$fault.log; exit 1; }; \
	    echo "$$fault: refused as it should be"; grep "^$$run: FAILED" $(WIDE_CHECK_DIR)/$$fault.log | cut -c1-300; \
	    grep -h '^SRAM WINDOW' $(WIDE_CHECK_DIR)/$$fault/watched/$$run.log | head -2; \
	done

# Hand-off views of the level, made and checked as the release's, and the LEF compared with
# release 1.5's byte for byte: the abstract obstructs the whole core below the top's tracks,
# so the macros' new places do not show in it
wide-views: wide-flow eco2-views
	$(wide_make) views
	if cmp -s $(ECO2_DIR)/views/$(TOP).lef $(WIDE_DIR)/views/$(TOP).lef; then echo "LEF: equal to release 1.5's"; \
	else echo "LEF: differs from release 1.5's"; diff $(ECO2_DIR)/views/$(TOP).lef $(WIDE_DIR)/views/$(TOP).lef | head -20; exit 1; fi

# Rate and lane fallbacks of the patched testbench on the level's routed netlist, with three
# seeds, the project's model of the wider macro and its read window
wide-handover: wide-flow $(WIDE_DESIGN)
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(WIDE_FINAL).v $(HANDOVER_DIR)/$(WIDE)_seed$$seed \
	        --design $(WIDE_DESIGN) --seed $$seed --macro-model $(WIDE_MODEL) --watch $(WIDE_WATCH) || failed=1; \
	done; test $$failed -eq 0

# Mutants of release 1.6's stream buffer and of release 1.5's STATUS survivors, each on
# its own copy of the level's RTL. A mutant runs the level's runs in the order below, the
# likeliest killer first, until one fails on the testbench's verdict, an unknown value
# or an assertion of the level's checks; the simulator's exit alone names no check, so
# an assertion counts only when its own message is in the run's log. A run that ends
# without one of these (a compile error, a crash or a timeout) fails the target, and so
# does a mutant that survives unless it stands in the list as a known survivor. Four
# mutants run at a time, each simulator given one thread.
WIDE_MUTANTS := tests/cases/wide_buffer_mutants.txt
WIDE_MUTANT_RUNS := workload overflow move reset_core reset_link0 reset_link1 config steps \
    fallback_rate fallback_lanes fallback_slow training
WIDE_CHECK_MESSAGES := wide access check: |SRAM clock check: |SRAM .*: clocked at |SRAM .*: access at

.PHONY: wide-mutants
wide-mutants: THREADS = 1
wide-mutants: $(WIDE_DESIGN)
	rm -rf $(WIDE_DIR)/mutants && mkdir -p $(WIDE_DIR)/mutants
	names=$$(sed -n 's/^\(mutant\|survivor\) \([0-9][0-9]*\) .*/\2/p' $(WIDE_MUTANTS)); \
	test -n "$$names" || { echo "$(WIDE_MUTANTS) lists no mutant"; exit 1; }; \
	runs=$$(python3 -c 'import json, sys; \
	    order = sys.argv[2:]; \
	    plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    bench = [arg[6:] for arg in plusargs if arg.startswith("+test=")]; \
	    unknown = [run for run in order if run not in bench]; \
	    unknown and sys.exit("runs not in the testbench: " + " ".join(unknown)); \
	    print(" ".join(order + [run for run in bench if run not in order]))' $(WIDE_DESIGN) $(WIDE_MUTANT_RUNS)) || exit 1; \
	mutate() { \
	    name=$$1; work=$(WIDE_DIR)/mutants/$$name; \
	    mkdir -p $$work && cp -r $(WIDE_SRC)/rtl $$work/ || return 1; \
	    python3 scripts/apply_mutant.py $$name $(WIDE_MUTANTS) $$work > /dev/null || return 1; \
	    if diff -rq $(WIDE_SRC)/rtl $$work/rtl > /dev/null; then echo "mutant $$name: changes nothing"; return 1; fi; \
	    diff -r $(WIDE_SRC)/rtl $$work/rtl | grep '^[<>]'; \
	    for run in $$runs; do \
	        if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $$work/$$run --run $$run --design $(WIDE_DESIGN) \
	            --macro-model $(WIDE_MODEL) $(subst $(WIDE_SRC)/,$$work/,$(WIDE_RTL)) $(WIDE_CHECKS) $(WIDE_WATCH) \
	            > $$work/$$run.verdict 2>&1; then \
	            continue; \
	        fi; \
	        verdict=$$(grep "^$$run: FAILED (" $$work/$$run.verdict); \
	        case "$$verdict" in \
	            "" | *"runs started"* | *"no bench verdict"* | *"four-state summaries"* | *"no end within"* | *"unparsed line"*) \
	                echo "mutant $$name: run $$run ended without a verdict"; tail -5 $$work/$$run.verdict; return 1;; \
	            *"BENCH FAIL"* | *"unknown values"*) \
	                echo "caught by run $$run" > $$work.result; echo "$$verdict"; \
	                grep -m1 -e '\] ERROR ' -e 'XCHECK \[' -E -e '$(WIDE_CHECK_MESSAGES)' $$work/$$run/$$run.log; return 0;; \
	            "$$run: FAILED (simulator exit 1; log "*) \
	                message=$$(grep -m1 -E '^ERROR: .*($(WIDE_CHECK_MESSAGES))' $$work/$$run/$$run.log); \
	                if [ -n "$$message" ]; then \
	                    echo "caught by run $$run, on an assertion" > $$work.result; echo "$$verdict"; echo "$$message"; return 0; \
	                fi;; \
	        esac; \
	        echo "mutant $$name: run $$run failed for another reason"; echo "$$verdict"; \
	        grep -m3 '^ERROR' $$work/$$run/$$run.log; return 1; \
	    done; \
	    echo "survived" > $$work.result; \
	}; \
	for name in $$names; do \
	    while [ $$(jobs -rp | wc -l) -ge 4 ]; do wait -n; done; \
	    { mutate $$name || echo "could not be judged" > $(WIDE_DIR)/mutants/$$name.result; } > $(WIDE_DIR)/mutants/$$name.log 2>&1 & \
	done; \
	wait; \
	caught=0; total=0; failed=0; survivors=""; \
	for name in $$names; do \
	    total=$$((total + 1)); \
	    result=$$(cat $(WIDE_DIR)/mutants/$$name.result 2> /dev/null || echo "could not be judged"); \
	    what=$$(sed -n "s/^\(mutant\|survivor\) $$name [^:]*: //p" $(WIDE_MUTANTS)); \
	    listed=$$(sed -n "s/^survivor \($$name\) .*/\1/p" $(WIDE_MUTANTS)); \
	    echo "== mutant $$name: $$what: $$result"; \
	    sed 's/^/   /' $(WIDE_DIR)/mutants/$$name.log | cut -c1-300; \
	    case "$$result" in \
	        caught*) caught=$$((caught + 1)); \
	            if [ -n "$$listed" ]; then echo "mutant $$name: caught, but listed as a survivor"; failed=1; fi;; \
	        survived) \
	            if [ -n "$$listed" ]; then survivors="$$survivors $$name"; \
	            else echo "mutant $$name: survived every run of the testbench"; failed=1; fi;; \
	        *) failed=1;; \
	    esac; \
	done; \
	echo "wide buffer mutants: $$caught of $$total caught"; \
	for name in $$survivors; do \
	    echo "known survivor $$name: $$(sed -n "s/^\(mutant\|survivor\) $$name [^:]*: //p" $(WIDE_MUTANTS))"; \
	done; \
	test $$failed -eq 0

# Proofs of release 1.6's buffer mutants that the testbench cannot kill, with a mutant that
# it kills as the control, which must come out refuted. Each mutant is applied to a copy of
# the level's RTL as make wide-mutants applies it (scripts/apply_mutant.py), and its module
# is renamed so that a proof can hold it beside the design. The proofs are in tests/proofs:
# rules of the channel on the design alone, the reader that the channel proofs assume held
# against pacing_core, and each mutant against the design, with cover runs that show that
# the proof is not empty. A run that cannot start or ends in an error fails the target, and
# so do a refuted survivor and a control that is not refuted. Four runs go at a time, each
# with one solver thread and bounded at PROOF_LIMIT seconds.
PROOF_DIR := $(WIDE_DIR)/proofs
PROOF_SURVIVORS := 30 45 53 41
PROOF_CONTROL := 52
PROOF_LIMIT := 1200
SBY := sby

.PHONY: wide-mutant-proofs
wide-mutant-proofs: $(WIDE_SRC)/rtl.stamp
	for tool in $(SBY) yosys yosys-smtbmc yosys-abc yices-smt2; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	for name in $(PROOF_SURVIVORS) $(PROOF_CONTROL); do \
	    work=$(PROOF_DIR)/mutant_$$name; \
	    mkdir -p $$work && cp -r $(WIDE_SRC)/rtl $$work/ || exit 1; \
	    python3 scripts/apply_mutant.py $$name $(WIDE_MUTANTS) $$work > /dev/null || exit 1; \
	    if cmp -s $(WIDE_SRC)/rtl/stream_channel.v $$work/rtl/stream_channel.v; then \
	        echo "mutant $$name: changes nothing in stream_channel.v"; exit 1; \
	    fi; \
	    sed 's/^module stream_channel (/module stream_channel_mutant (/' $$work/rtl/stream_channel.v > $$work/stream_channel_mutant.v; \
	    grep -q '^module stream_channel_mutant (' $$work/stream_channel_mutant.v \
	        || { echo "mutant $$name: module not renamed"; exit 1; }; \
	done
	prove() { \
	    run=$$1; sby_file=$$2; task=$$3; mutant=$$4; start=$$(date +%s); \
	    ( cd tests/proofs && env PROOF_RTL=$(abspath $(WIDE_SRC)/rtl) PROOF_MUTANT=$$mutant \
	        timeout $(PROOF_LIMIT) $(SBY) -f $$sby_file $$task -d $(abspath $(PROOF_DIR))/$$run ) > $(PROOF_DIR)/$$run.log 2>&1; \
	    status=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(PROOF_DIR)/$$run.log | tail -1); \
	    echo "$${status:-NONE} $$(( $$(date +%s) - start ))" > $(PROOF_DIR)/$$run.status; \
	}; \
	runs="rules_unreported:channel_rules.sby:unreported: rules_owed:channel_rules.sby:owed: \
	    rules_reach:channel_rules.sby:reach: pacing:pacing_reads.sby::"; \
	for name in $(PROOF_SURVIVORS); do \
	    runs="$$runs equivalence_$$name:channel_equivalence.sby:m$$name:$$name reach_$$name:channel_equivalence.sby:reach$$name:$$name"; \
	done; \
	runs="$$runs equivalence_$(PROOF_CONTROL):channel_equivalence.sby:control:$(PROOF_CONTROL)"; \
	for entry in $$runs; do \
	    IFS=: read run sby_file task name <<< "$$entry"; \
	    mutant=$${name:+$(abspath $(PROOF_DIR))/mutant_$$name/stream_channel_mutant.v}; \
	    while [ $$(jobs -rp | wc -l) -ge 4 ]; do wait -n; done; \
	    prove $$run $$sby_file $$task "$$mutant" & \
	done; \
	wait
	failed=0; \
	for status in $(PROOF_DIR)/*.status; do \
	    run=$$(basename $$status .status); read result seconds < $$status; \
	    echo "run $$run: $$result in $$seconds s"; \
	    case "$$result" in PASS | FAIL | UNKNOWN | TIMEOUT) ;; \
	        *) echo "run $$run could not be judged"; grep -m3 -i 'error' $(PROOF_DIR)/$$run.log; \
	           grep -h -m3 'error' $(PROOF_DIR)/$$run/model/*.log 2> /dev/null; failed=1;; \
	    esac; \
	done; \
	outcome() { \
	    name=$$1; reason=$$2; shift 2; \
	    main=$$(cut -d' ' -f1 $(PROOF_DIR)/equivalence_$$name.status); \
	    if [ "$$main" = FAIL ]; then \
	        echo "refuted ($$(grep -m1 'failed assertion' $(PROOF_DIR)/equivalence_$$name.log | sed 's/.*assertion [a-z_]*\.//;s/ at .* step / at step /'))"; return; \
	    fi; \
	    for run in equivalence_$$name "$$@"; do \
	        result=$$(cut -d' ' -f1 $(PROOF_DIR)/$$run.status); \
	        case "$$result" in \
	            PASS) ;; \
	            FAIL | UNKNOWN | TIMEOUT) echo "undecided ($$run: $$result)"; return;; \
	            *) echo "not judged ($$run could not run)"; return;; \
	        esac; \
	    done; \
	    echo "proved ($$reason)"; \
	}; \
	report() { \
	    line=$$(outcome "$$@"); echo "mutant $$1: $$line"; \
	    case "$$line" in refuted*) echo "mutant $$1 is listed as a survivor but is refuted"; failed=1;; esac; \
	}; \
	report 30 'equal at the outputs by k-induction, as the count stays within three' \
	    rules_unreported pacing reach_30; \
	report 45 'equal at the outputs by k-induction, as no lone write falls while a word is owed' \
	    rules_unreported rules_owed rules_reach pacing reach_45; \
	report 53 'equal at the outputs by k-induction, as the select agrees when the word is taken' \
	    pacing reach_53; \
	report 41 'equal at the outputs by k-induction, as the flag and odd half differ only before the first capture' \
	    pacing reach_41; \
	control=$$(outcome $(PROOF_CONTROL) 'equal at the outputs' pacing); \
	echo "mutant $(PROOF_CONTROL): $$control, the control"; \
	case "$$control" in refuted*) ;; *) echo "the control mutant $(PROOF_CONTROL) is not refuted"; failed=1;; esac; \
	test $$failed -eq 0

# Release 1.7: the 1.1 GHz grade of release 1.6. Release 1.6's RTL, testbench and checks
# are synthesized afresh at the grade's period and laid out by its stages in a folder of
# its own, with the grade's constraints and settings, on release 1.6's outline and pins
# (read, as release 1.6 reads them, from release 1.4's placed layout).
WIDE_GRADE := mayenne_wide_1100
WIDE_GRADE_DIR := $(BUILD)/$(WIDE_GRADE)
WIDE_GRADE_CONFIG := signoff/$(WIDE_GRADE).toml
WIDE_GRADE_DESIGN := $(WIDE_GRADE_DIR)/design.json
WIDE_GRADE_FINAL := $(WIDE_GRADE_DIR)/flow/12_final
WIDE_GRADE_SETTINGS_FILE := flow/$(WIDE_GRADE)_settings.tcl
WIDE_GRADE_SCHEDULE := $(or $(wildcard flow/$(WIDE_GRADE)_skew_schedule.tcl),flow/skew_schedule.tcl)
wide_grade_make = $(MAKE) --no-print-directory BUILD=$(WIDE_GRADE_DIR) RTL="$(WIDE_RTL)" \
    GRADE_SETTINGS=$(WIDE_GRADE_SETTINGS_FILE) FLOW_GRADE_SETTINGS=$(WIDE_GRADE_SETTINGS_FILE) SCHEDULE=$(WIDE_GRADE_SCHEDULE) \
    FUNC_SDC=constraints/$(WIDE_GRADE)_func.sdc SHIFT_SDC=constraints/$(WIDE_GRADE)_shift.sdc \
    PINS_FROM=$(WIDE_PINS_FROM) DESIGN=$(WIDE_GRADE_DESIGN) RTL_CHECKS="$(WIDE_CHECKS) $(WIDE_WATCH)" \
    SIGNOFF_CONFIG=$(WIDE_GRADE_CONFIG) FINAL=$(WIDE_GRADE_FINAL) PLACE_FROM=$(WIDE_GRADE_DIR)/flow/6_spares.odb \
    FLOORPLAN_FAULTS="$(FLOORPLAN_FAULTS) $(SPARE_FAULTS)" MACRO_MODEL=$(WIDE_MODEL) \
    PICTURE_UNITS=runs/wide_grade_layout.png PICTURE_METAL=runs/wide_grade_metal.png

# Release 1.6's testbench with one stimulus race mended: a lone word's task chose how many
# single words to send before the stream's last pending words were in (review R51)
WIDE_GRADE_SRC := $(WIDE_GRADE_DIR)/src
WIDE_GRADE_BENCH_PATCH := eco/wide_grade_bench.patch
$(WIDE_GRADE_SRC)/tb.stamp: $(WIDE_SRC)/tb.stamp $(WIDE_GRADE_BENCH_PATCH)
	rm -rf $(WIDE_GRADE_SRC)/tb && mkdir -p $(WIDE_GRADE_SRC)
	cp -r $(WIDE_SRC)/tb $(WIDE_GRADE_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(WIDE_GRADE_SRC) < $(WIDE_GRADE_BENCH_PATCH)
	touch $@

# Release 1.6's design file with the grade's core period, which the testbench runs at, and
# the grade's testbench
$(WIDE_GRADE_DESIGN): $(WIDE_DESIGN) $(WIDE_GRADE_SRC)/tb.stamp
	mkdir -p $(WIDE_GRADE_DIR)
	python3 -c 'import json; \
	    design = json.load(open("$(WIDE_DESIGN)")); \
	    design["clocks"][0].update(period_ns=$(GRADE_PERIOD_NS), target_ns=$(GRADE_PERIOD_NS)); \
	    design["bench"]["files"] = [name.replace("$(WIDE_SRC)/tb/", "$(WIDE_GRADE_SRC)/tb/") for name in design["bench"]["files"]]; \
	    design["flow"]["sdc"] = ["constraints/$(WIDE_GRADE)_func.sdc"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

WIDE_GRADE_STEPS := synth ci-flow equivalence early check-floorplan check-floorplan-fault scan-sim check-targets xcheck \
    picture paths gated-scan-hops
.PHONY: wide-grade-place wide-grade-flow wide-grade-bench wide-grade-views wide-grade-handover $(addprefix wide-grade-,$(WIDE_GRADE_STEPS))
$(addprefix wide-grade-,$(WIDE_GRADE_STEPS)): wide-grade-%: $(WIDE_GRADE_DESIGN) $(WIDE_SRC)/rtl.stamp compact-place
	$(wide_grade_make) $*

wide-grade-place: $(WIDE_GRADE_DESIGN) $(WIDE_SRC)/rtl.stamp compact-place
	$(wide_grade_make) place

wide-grade-flow: $(WIDE_GRADE_DESIGN) $(WIDE_SRC)/rtl.stamp compact-place
	$(wide_grade_make) $(WIDE_GRADE_FINAL).odb

# The level's testbench at the grade's period, with the lock and design checks
wide-grade-bench: $(WIDE_GRADE_DESIGN)
	signoff run $(WIDE_GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(WIDE_GRADE_DIR)/bench

# Hand-off views of the grade, made and checked as the release's, and the LEF compared with
# release 1.6's byte for byte
wide-grade-views: wide-grade-flow wide-views
	$(wide_grade_make) views
	if cmp -s $(WIDE_DIR)/views/$(TOP).lef $(WIDE_GRADE_DIR)/views/$(TOP).lef; then echo "LEF: equal to release 1.6's"; \
	else echo "LEF: differs from release 1.6's"; diff $(WIDE_DIR)/views/$(TOP).lef $(WIDE_GRADE_DIR)/views/$(TOP).lef | head -20; exit 1; fi

# Rate and lane fallbacks on the grade's routed netlist, with three seeds, the project's
# model of the wider macro and its read window
wide-grade-handover: wide-grade-flow $(WIDE_GRADE_DESIGN)
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(WIDE_GRADE_FINAL).v $(HANDOVER_DIR)/$(WIDE_GRADE)_seed$$seed \
	        --design $(WIDE_GRADE_DESIGN) --seed $$seed --macro-model $(WIDE_MODEL) --watch $(WIDE_WATCH) || failed=1; \
	done; test $$failed -eq 0

# Release 1.8: release 1.7 with two RTL repairs, the order of the two halves of a port's
# joint reset and a lock lost after the resume. The repaired RTL is synthesized afresh at
# the grade's period and laid out by release 1.7's stages and settings, on its outline and
# pins (read, as release 1.7 reads them, from release 1.4's placed layout).
ECO3 := mayenne_eco3
ECO3_DIR := $(BUILD)/$(ECO3)
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCH := eco/eco3.patch
ECO3_BENCH_PATCH := eco/eco3_bench.patch
ECO3_RTL := $(subst $(WIDE_SRC)/,$(ECO3_SRC)/,$(WIDE_RTL))
ECO3_CONFIG := signoff/$(ECO3).toml
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_FINAL := $(ECO3_DIR)/flow/12_final
ECO3_SETTINGS_FILE := flow/$(ECO3)_settings.tcl
ECO3_SCHEDULE := $(or $(wildcard flow/$(ECO3)_skew_schedule.tcl),flow/skew_schedule.tcl)
# Runs that carry the phases written for the two faults: the lock losses after the resume
# in reset_link0, and the short port and core reset pulses in reset_link1
ECO3_RUNS := reset_link0 reset_link1

$(ECO3_SRC)/rtl.stamp: $(WIDE_SRC)/rtl.stamp $(ECO3_PATCH)
	rm -rf $(ECO3_SRC)/rtl && mkdir -p $(ECO3_SRC)
	cp -r $(WIDE_SRC)/rtl $(ECO3_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_PATCH)
	touch $@
$(ECO3_SRC)/tb.stamp: $(WIDE_GRADE_SRC)/tb.stamp $(ECO3_BENCH_PATCH)
	rm -rf $(ECO3_SRC)/tb && mkdir -p $(ECO3_SRC)
	cp -r $(WIDE_GRADE_SRC)/tb $(ECO3_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_BENCH_PATCH)
	touch $@

# Release 1.7's design file with the repaired RTL and the testbench with the phases that
# show the two faults
$(ECO3_DESIGN): $(WIDE_GRADE_DESIGN) $(ECO3_SRC)/rtl.stamp $(ECO3_SRC)/tb.stamp
	mkdir -p $(ECO3_DIR)
	python3 -c 'import json; \
	    design = json.load(open("$(WIDE_GRADE_DESIGN)")); \
	    design["files"] = [name.replace("$(WIDE_SRC)/", "$(ECO3_SRC)/") for name in design["files"]]; \
	    design["bench"]["files"] = [name.replace("$(WIDE_GRADE_SRC)/", "$(ECO3_SRC)/") for name in design["bench"]["files"]]; \
	    design["flow"]["sdc"] = ["constraints/$(ECO3)_func.sdc"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

eco3_make = $(MAKE) --no-print-directory BUILD=$(ECO3_DIR) RTL="$(ECO3_RTL)" \
    GRADE_SETTINGS=$(ECO3_SETTINGS_FILE) FLOW_GRADE_SETTINGS=$(ECO3_SETTINGS_FILE) SCHEDULE=$(ECO3_SCHEDULE) \
    FUNC_SDC=constraints/$(ECO3)_func.sdc SHIFT_SDC=constraints/$(ECO3)_shift.sdc \
    PINS_FROM=$(WIDE_PINS_FROM) DESIGN=$(ECO3_DESIGN) RTL_CHECKS="$(WIDE_CHECKS) $(WIDE_WATCH)" \
    SIGNOFF_CONFIG=$(ECO3_CONFIG) FINAL=$(ECO3_FINAL) PLACE_FROM=$(ECO3_DIR)/flow/6_spares.odb \
    FLOORPLAN_FAULTS="$(FLOORPLAN_FAULTS) $(SPARE_FAULTS)" MACRO_MODEL=$(WIDE_MODEL) \
    PICTURE_UNITS=runs/eco3_layout.png PICTURE_METAL=runs/eco3_metal.png

ECO3_STEPS := synth ci-flow equivalence early check-floorplan check-floorplan-fault scan-sim check-targets xcheck \
    picture paths gated-scan-hops
.PHONY: eco3-source eco3-place eco3-flow eco3-bench eco3-views eco3-handover $(addprefix eco3-,$(ECO3_STEPS))
eco3-source: $(ECO3_DESIGN)

$(addprefix eco3-,$(ECO3_STEPS)): eco3-%: $(ECO3_DESIGN) $(ECO3_SRC)/rtl.stamp compact-place
	$(eco3_make) $*

eco3-place: $(ECO3_DESIGN) $(ECO3_SRC)/rtl.stamp compact-place
	$(eco3_make) place

eco3-flow: $(ECO3_DESIGN) $(ECO3_SRC)/rtl.stamp compact-place
	$(eco3_make) $(ECO3_FINAL).odb

# The level's testbench with the new runs, with the lock and design checks
eco3-bench: $(ECO3_DESIGN)
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO3_DIR)/bench

# Hand-off views, made and checked as the release's, and the LEF compared with release
# 1.7's byte for byte
eco3-views: eco3-flow wide-grade-views
	$(eco3_make) views
	if cmp -s $(WIDE_GRADE_DIR)/views/$(TOP).lef $(ECO3_DIR)/views/$(TOP).lef; then echo "LEF: equal to release 1.7's"; \
	else echo "LEF: differs from release 1.7's"; diff $(WIDE_GRADE_DIR)/views/$(TOP).lef $(ECO3_DIR)/views/$(TOP).lef | head -20; exit 1; fi

# Rate and lane fallbacks on the level's routed netlist, with three seeds
eco3-handover: eco3-flow $(ECO3_DESIGN)
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(ECO3_FINAL).v $(HANDOVER_DIR)/$(ECO3)_seed$$seed \
	        --design $(ECO3_DESIGN) --seed $$seed --macro-model $(WIDE_MODEL) --watch $(WIDE_WATCH) || failed=1; \
	done; test $$failed -eq 0

# The runs with the new phases on release 1.7's RTL, where each must fail on the fault its
# phase was written for: the testbench's verdict is a fail, and its log has the message
# that the case file gives for the run
ECO3_ON_OLD_DIR := $(ECO3_DIR)/on_release_1_7
ECO3_FAULT_MESSAGES := tests/cases/eco3_runs_on_release_1_7.txt
.PHONY: eco3-runs-on-1.7
eco3-runs-on-1.7: $(ECO3_DESIGN) $(WIDE_SRC)/rtl.stamp $(ECO3_FAULT_MESSAGES)
	rm -rf $(ECO3_ON_OLD_DIR) && mkdir -p $(ECO3_ON_OLD_DIR)
	failed=0; for run in $(ECO3_RUNS); do \
	    message=$$(sed -n "s/^$$run: //p" $(ECO3_FAULT_MESSAGES)); \
	    test -n "$$message" || { echo "$$run: $(ECO3_FAULT_MESSAGES) gives no message"; failed=1; continue; }; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(ECO3_ON_OLD_DIR)/$$run --run $$run --design $(ECO3_DESIGN) \
	        --macro-model $(WIDE_MODEL) $(WIDE_RTL) $(WIDE_CHECKS) $(WIDE_WATCH) > $(ECO3_ON_OLD_DIR)/$$run.verdict 2>&1; then \
	        echo "$$run: passed on release 1.7's RTL"; failed=1; continue; \
	    fi; \
	    if ! grep -q "^$$run: FAILED (.*BENCH FAIL" $(ECO3_ON_OLD_DIR)/$$run.verdict; then \
	        echo "$$run: failed on release 1.7's RTL without the testbench's verdict"; tail -3 $(ECO3_ON_OLD_DIR)/$$run.verdict; \
	        failed=1; continue; \
	    fi; \
	    if ! grep -q -F -- "$$message" $(ECO3_ON_OLD_DIR)/$$run/$$run.log; then \
	        echo "$$run: failed on release 1.7's RTL, but not with: $$message"; failed=1; continue; \
	    fi; \
	    echo "$$run: fails on release 1.7's RTL as it should"; \
	    grep -m2 -F -- "$$message" $(ECO3_ON_OLD_DIR)/$$run/$$run.log; grep "^$$run: FAILED" $(ECO3_ON_OLD_DIR)/$$run.verdict | cut -c1-160; \
	done; \
	test $$failed -eq 0

# Release 1.9: release 1.5 with release 1.8's two RTL repairs, the order of the two halves
# of a port's joint reset and a lock lost after the resume. Release 1.8's RTL patch and its
# testbench phases apply to release 1.5's RTL and testbench as they stand (the phases at a
# line offset). The repaired RTL is synthesized afresh at the block's period and laid out by
# release 1.4's stages and settings, on release 1.5's outline and pins (read, as releases 1.6
# to 1.8 read them, from release 1.4's placed layout, where release 1.5 kept them).
ECO4 := mayenne_eco4
ECO4_DIR := $(BUILD)/$(ECO4)
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCH := $(ECO3_PATCH)
ECO4_BENCH_PATCH := $(ECO3_BENCH_PATCH)
ECO4_RTL := $(addprefix $(ECO4_SRC)/,$(RTL))
ECO4_CONFIG := signoff/$(ECO4).toml
ECO4_DESIGN := $(ECO4_DIR)/design.json
ECO4_FINAL := $(ECO4_DIR)/flow/12_final
ECO4_SETTINGS_FILE := flow/$(ECO4)_settings.tcl
ECO4_RUNS := $(ECO3_RUNS)

$(ECO4_SRC)/rtl.stamp: $(ECO2_SRC)/rtl.stamp $(ECO4_PATCH)
	rm -rf $(ECO4_SRC)/rtl && mkdir -p $(ECO4_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO4_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO4_PATCH)
	touch $@
$(ECO4_SRC)/tb.stamp: $(ECO2_SRC)/tb.stamp $(ECO4_BENCH_PATCH)
	rm -rf $(ECO4_SRC)/tb && mkdir -p $(ECO4_SRC)
	cp -r $(ECO2_SRC)/tb $(ECO4_SRC)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO4_BENCH_PATCH)
	touch $@

# Release 1.5's design file with the repaired RTL, the testbench with the phases that show
# the two faults, and the level's constraints
$(ECO4_DESIGN): $(ECO2_DESIGN) $(ECO4_SRC)/rtl.stamp $(ECO4_SRC)/tb.stamp
	mkdir -p $(ECO4_DIR)
	python3 -c 'import json; \
	    design = json.load(open("$(ECO2_DESIGN)")); \
	    design["files"] = [name.replace("$(ECO2_SRC)/", "$(ECO4_SRC)/") for name in design["files"]]; \
	    design["bench"]["files"] = [name.replace("$(ECO2_SRC)/", "$(ECO4_SRC)/") for name in design["bench"]["files"]]; \
	    design["flow"]["sdc"] = ["constraints/$(ECO4)_func.sdc"]; \
	    json.dump(design, open("$@", "w"), indent=2)'

eco4_make = $(MAKE) --no-print-directory BUILD=$(ECO4_DIR) RTL="$(ECO4_RTL)" \
    GRADE_SETTINGS=$(ECO4_SETTINGS_FILE) FLOW_GRADE_SETTINGS=$(ECO4_SETTINGS_FILE) \
    FUNC_SDC=constraints/$(ECO4)_func.sdc SHIFT_SDC=constraints/mayenne_shift.sdc \
    PINS_FROM=$(WIDE_PINS_FROM) DESIGN=$(ECO4_DESIGN) RTL_CHECKS="$(LP_CHECKS) $(LP_WATCH)" \
    SIGNOFF_CONFIG=$(ECO4_CONFIG) FINAL=$(ECO4_FINAL) PLACE_FROM=$(ECO4_DIR)/flow/6_spares.odb \
    FLOORPLAN_FAULTS="$(FLOORPLAN_FAULTS) $(SPARE_FAULTS)" \
    PICTURE_UNITS=runs/eco4_layout.png PICTURE_METAL=runs/eco4_metal.png

ECO4_STEPS := synth ci-flow equivalence early check-floorplan check-floorplan-fault scan-sim check-targets xcheck \
    picture paths gated-scan-hops
.PHONY: eco4-source eco4-place eco4-flow eco4-bench eco4-views eco4-handover eco4-runs-on-1.5 $(addprefix eco4-,$(ECO4_STEPS))
eco4-source: $(ECO4_DESIGN)

$(addprefix eco4-,$(ECO4_STEPS)): eco4-%: $(ECO4_DESIGN) $(ECO4_SRC)/rtl.stamp compact-place
	$(eco4_make) $*

eco4-place: $(ECO4_DESIGN) $(ECO4_SRC)/rtl.stamp compact-place
	$(eco4_make) place

eco4-flow: $(ECO4_DESIGN) $(ECO4_SRC)/rtl.stamp compact-place
	$(eco4_make) $(ECO4_FINAL).odb

# The level's testbench with the new runs, with the lock and design checks
eco4-bench: $(ECO4_DESIGN)
	signoff run $(ECO4_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO4_DIR)/bench

# Hand-off views, made and checked as the release's, and the LEF compared with release
# 1.5's byte for byte
eco4-views: eco4-flow eco2-views
	$(eco4_make) views
	if cmp -s $(ECO2_DIR)/views/$(TOP).lef $(ECO4_DIR)/views/$(TOP).lef; then echo "LEF: equal to release 1.5's"; \
	else echo "LEF: differs from release 1.5's"; diff $(ECO2_DIR)/views/$(TOP).lef $(ECO4_DIR)/views/$(TOP).lef | head -20; exit 1; fi

# Rate and lane fallbacks on the level's routed netlist, with three seeds and the read window
eco4-handover: eco4-flow $(ECO4_DESIGN)
	failed=0; for seed in $(ECO_SEEDS); do \
	    env SIMULATE="$(simulate_netlist)" python3 scripts/handover.py $(ECO4_FINAL).v $(HANDOVER_DIR)/$(ECO4)_seed$$seed \
	        --design $(ECO4_DESIGN) --seed $$seed --watch $(LP_WATCH) || failed=1; \
	done; test $$failed -eq 0

# The runs with the new phases on release 1.5's RTL, where each must fail on the fault its
# phase was written for: the testbench's verdict is a fail, and its log has the message
# that the case file gives for the run
ECO4_ON_OLD_DIR := $(ECO4_DIR)/on_release_1_5
ECO4_FAULT_MESSAGES := tests/cases/eco4_runs_on_release_1_5.txt
eco4-runs-on-1.5: $(ECO4_DESIGN) $(ECO2_SRC)/rtl.stamp $(ECO4_FAULT_MESSAGES)
	rm -rf $(ECO4_ON_OLD_DIR) && mkdir -p $(ECO4_ON_OLD_DIR)
	failed=0; for run in $(ECO4_RUNS); do \
	    message=$$(sed -n "s/^$$run: //p" $(ECO4_FAULT_MESSAGES)); \
	    test -n "$$message" || { echo "$$run: $(ECO4_FAULT_MESSAGES) gives no message"; failed=1; continue; }; \
	    if env SIMULATE="$(simulate_rtl)" python3 scripts/xcheck.py $(ECO4_ON_OLD_DIR)/$$run --run $$run --design $(ECO4_DESIGN) \
	        $(ECO2_RTL) $(LP_CHECKS) $(LP_WATCH) > $(ECO4_ON_OLD_DIR)/$$run.verdict 2>&1; then \
	        echo "$$run: passed on release 1.5's RTL"; failed=1; continue; \
	    fi; \
	    if ! grep -q "^$$run: FAILED (.*BENCH FAIL" $(ECO4_ON_OLD_DIR)/$$run.verdict; then \
	        echo "$$run: failed on release 1.5's RTL without the testbench's verdict"; tail -3 $(ECO4_ON_OLD_DIR)/$$run.verdict; \
	        failed=1; continue; \
	    fi; \
	    if ! grep -q -F -- "$$message" $(ECO4_ON_OLD_DIR)/$$run/$$run.log; then \
	        echo "$$run: failed on release 1.5's RTL, but not with: $$message"; failed=1; continue; \
	    fi; \
	    echo "$$run: fails on release 1.5's RTL as it should"; \
	    grep -m2 -F -- "$$message" $(ECO4_ON_OLD_DIR)/$$run/$$run.log; grep "^$$run: FAILED" $(ECO4_ON_OLD_DIR)/$$run.verdict | cut -c1-160; \
	done; \
	test $$failed -eq 0
