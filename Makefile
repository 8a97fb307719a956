# Tenterden-AME build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := ame
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/ame_func.sdc
SIGNOFF_CONFIG := signoff/ame.toml
THREADS ?= 4

# A stage's stamp holds the hashes of its inputs and is rewritten only when they
# change, so a stage reruns after a real edit and not after a touch or a checkout.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth place equiv early check-floorplan bench scan-flush xprop vt-mix readme-image ci \
        final-checks signoff clean FORCE

all: synth

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/inputs.sha: design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(THREADS) $(SYNTH_CMD) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/vt_mix.txt

synth: $(SYNTH_NETLIST)

# Layout
FLOW_WORK := build/flow
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC := $(FUNC_SDC)
FLOW_CORES := $(THREADS)
include flow/flow.mk

PLACED_DEF := $(FLOW_RESULTS)/3_place.def

# Placed netlist for the equivalence check
PLACE_DIR := build/place
PLACED_NETLIST := $(PLACE_DIR)/$(TOP).v

$(PLACE_DIR)/inputs.sha: place
	$(call stamp,$(PLACED_ODB))

$(PLACED_NETLIST): $(PLACE_DIR)/inputs.sha
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACED_ODB) $(PLACED_NETLIST) > $(PLACE_DIR)/export.tcl
	$(OPENROAD_EXE) -no_init -exit $(PLACE_DIR)/export.tcl 2>&1 | tee $(PLACE_DIR)/export.log
	@test -s $(PLACED_NETLIST)

# Equivalence of the placed netlist and the RTL
EQUIV_DIR := build/equiv

$(EQUIV_DIR)/inputs.sha: $(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_CMD) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	EQUIV_THREADS=$(THREADS) $(EQUIV_CMD) $(PLACED_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/run.log
	touch $@

equiv: $(EQUIV_DIR)/pass

# Constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# A check of the placed DEF runs the flow up to placement first. A check given
# another DEF takes it and the floorplan DEF as they stand, so that it can be
# repeated on a copied or damaged layout without starting the flow.
after_place = $(if $(filter $(PLACED_DEF),$(abspath $(1))),place)

# Utilization and outline on the floorplan; banks, pin sides, chains and layers
# on the placed DEF or a later one (FLOORPLAN_CHECK_DEF)
FLOORPLAN_CHECK_DEF ?= $(PLACED_DEF)

check-floorplan: $(call after_place,$(FLOORPLAN_CHECK_DEF))
	$(CHECK_FLOORPLAN_CMD)

# Testbench, with coverage and the mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Own checks beside sign-off
include tools/sim.mk

SIM_MODELS := sim/fakeram7_64x256.v sim/fakeram7_128x64.v

# Cell models for gate-level simulation, made from the kit's RVT models
CELL_MODELS := build/cell_models

$(CELL_MODELS)/done: scripts/cell_models.sh
	rm -rf $(CELL_MODELS)
	scripts/cell_models.sh $(CELL_MODELS)
	touch $@

# Scan shift through every chain of the stitched netlist
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)

scan-flush: $(SCAN_NETLIST) $(CELL_MODELS)/done
	mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_flush.tcl $(SCAN_NETLIST) $(SCAN_DIR)/chains.f | tee $(SCAN_DIR)/chains.log
	$(SIM_CMD) scan_flush_tb $(SCAN_DIR)/chains.f $(CELL_MODELS) scripts/scan_flush_tb.v \
	  $(SCAN_NETLIST) $(SIM_MODELS) 2>&1 | tee $(SCAN_DIR)/flush.log

# No control output unknown after reset, in the RTL and a netlist: the
# synthesized one, or a stitched one (XPROP_STITCHED = 1), on which scan_out is
# test data and left out, since the chains end on data flops without a reset
XPROP_DIR ?= build/xprop
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_RTL ?= $(RTL_FILES)
XPROP_STITCHED ?= 0

xprop: $(XPROP_NETLIST) $(CELL_MODELS)/done
	mkdir -p $(XPROP_DIR)
	$(if $(filter 1,$(XPROP_STITCHED)),echo +stitched,true) > $(XPROP_DIR)/netlist.f
	$(SIM_CMD) xprop_tb - $(CELL_MODELS) scripts/xprop_tb.v $(XPROP_RTL) $(SIM_MODELS) 2>&1 | tee $(XPROP_DIR)/rtl.log
	$(SIM_CMD) xprop_tb $(XPROP_DIR)/netlist.f $(CELL_MODELS) scripts/xprop_tb.v $(XPROP_NETLIST) \
	  $(SIM_MODELS) 2>&1 | tee $(XPROP_DIR)/netlist.log

# Lockstep of mutants that the bench leaves alive, outside CI: each mutant's
# copy of the RTL runs beside the unchanged copy, under a wrapper named after the
# top that the bench drives, and a run fails at the first clock edge where an
# output of the two differs. LOCKSTEP_DESIGN names the design description whose
# RTL, bench and runs are taken, LOCKSTEP_ROOT the folder the bench runs from
# and reads its case files in, LOCKSTEP_MODELS the SRAM models (the mutant runs
# on renamed copies of them), and LOCKSTEP_MUTANTS the patches in
# tests/mutants. The probes that a patch names count the edges at which a signal
# inside holds two different known values, to show that the mutant is reached.
LOCKSTEP_DESIGN ?= design.json
LOCKSTEP_ROOT ?= .
LOCKSTEP_MUTANTS ?= eco1_lane2_target_second eco1_lane2_head eco1_lane0_hold_idle eco1_search1_d_ver_y
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_MODELS ?= $(SIM_MODELS)
LOCKSTEP_BENCH = $(shell python3 -c 'import json; print(json.load(open("$(LOCKSTEP_DESIGN)"))["bench"]["top"])')

.PHONY: lockstep
lockstep: $(CELL_MODELS)/done
	status=0; for mutant in $(LOCKSTEP_MUTANTS); do \
	  work=$(abspath $(LOCKSTEP_DIR))/$$mutant; \
	  python3 scripts/lockstep.py $(LOCKSTEP_DESIGN) tests/mutants/$$mutant.patch $$work $(LOCKSTEP_MODELS); \
	  for run in $$work/runs/*.f; do \
	    log=$${run%.f}.log; start=$$SECONDS; \
	    if (cd $(LOCKSTEP_ROOT) && $(abspath $(SIM_CMD)) $(LOCKSTEP_BENCH) $$run $(abspath $(CELL_MODELS)) \
	          $$(cat $$work/sources.txt) $(abspath $(LOCKSTEP_MODELS))) > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && grep -q '^LOCKSTEP PASS' $$log; then \
	      verdict=pass; \
	    else \
	      verdict=FAIL; status=1; \
	    fi; \
	    printf '%-16s %-16s %-8s %4d s  %s\n' $$mutant $$(basename $$run .f) $$verdict $$((SECONDS - start)) \
	      "$$(grep -m1 '^LOCKSTEP' $$log || echo "no verdict, see $$log")"; \
	    sed -n 's/^probe /    probe /p' $$log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "LOCKSTEP FAIL"; else echo "LOCKSTEP PASS"; fi; exit $$status

# Threshold-voltage mix of the placed design
VT_DEF ?= $(PLACED_DEF)

vt-mix: $(call after_place,$(VT_DEF))
	tclsh scripts/vt_mix.tcl $(VT_DEF)

# Layout pictures for the README and the run records, drawn large and scaled down
readme-image: layout-image final-image
	python3 scripts/shrink_image.py $(FLOW_WORK)/ame_placed.png doc/images/ame_placed.png
	python3 scripts/shrink_image.py $(FLOW_WORK)/ame_final.png doc/images/ame_routed.png

# Every CI step in turn, counted
ci:
	scripts/run_steps.sh bench place equiv early check-floorplan scan-flush xprop vt-mix

# The own checks again on the final layout: scan flush and four-state
# simulation on the final netlist, Vt mix, floorplan and pin sides on the final
# DEF, the clock report on the final database, the scan enable against its
# budget, and the next-job gap sweep on the RTL
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_DEF = $(FLOW_RESULTS)/6_final.def

final-checks: finish
	SCAN_NETLIST=$(FINAL_NETLIST) XPROP_NETLIST=$(FINAL_NETLIST) XPROP_STITCHED=1 VT_DEF=$(FINAL_DEF) \
	FLOORPLAN_CHECK_DEF=$(FINAL_DEF) CLOCK_STAGE=6_final \
	  scripts/run_steps.sh scan-flush xprop vt-mix check-floorplan clock-report scan-enable-timing gap-sweep

# Whole layout, the hand-off views, the own checks and sign-off. SIGNOFF_ARGS
# takes --record for a run whose figures go to runs/signoff.csv. A miss in the
# own checks does not stop the sign-off run, and fails the target after it.
SIGNOFF_ARGS ?=

signoff: finish views
	status=0; $(MAKE) --no-print-directory final-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or the sign-off run failed"; fi; \
	exit $$status

clean:
	rm -rf build/synth build/flow build/place build/equiv build/signoff build/scan build/xprop build/cell_models build/top_check \
	  build/lockstep build/gap_sweep build/flag_probe build/flag_probe-bad

FORCE:

# Next-job gap sweep and the probe of the lanes' subblock-0 flags
include scripts/gap_sweep.mk
