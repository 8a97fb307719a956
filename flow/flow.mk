# Layout flow targets, included by the top Makefile

FLOW_CONFIG    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
FLOW_SCRIPTS   := $(dir $(FLOW_CONFIG))
FLOW_WORK      ?= build/flow
FLOW_RESULTS    = $(abspath $(FLOW_WORK))/results/asap7/ame/base
FLOW_NETLIST   ?= build/synth/ame.v
FLOW_SDC       ?= constraints/ame_func.sdc
FLOW_SHIFT_SDC ?= constraints/ame_shift.sdc
FLOW_CORES     ?= 4

# The platform sets its own list of cells to avoid, which only the command
# line overrides. The flops without a scan twin and the RVT cells join it here.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL* \
                *_ASAP7_75t_R

# The netlist stands in for the flow's own synthesis result. Naming both files
# with -o keeps every make call from running synthesis and all later stages.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=base \
  SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_RUN = $(FLOW_MAKE) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: floorplan place cts grt route finish layout-image flow-always

# Inputs, copied only when their content changes. Under -o the flow no longer
# sees a new netlist, so its first database goes to start it again.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) | $(FLOW_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) | $(FLOW_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }

$(FLOW_RESULTS):
	mkdir -p $@

# The flow does not follow its own settings and hooks, so a change to any of
# them starts it again from the first database
FLOW_LATE_HOOKS = $(addprefix $(FLOW_SCRIPTS),cts_prepare.tcl cts_finish.tcl modes.tcl)
# The scripts of the 1.1.1 and 1.2 ECOs, which this flow no longer runs, are
# left out by name, since a pattern of filter-out takes only one wildcard.
FLOW_HOOKS = $(filter-out %/image.tcl %/route_check.tcl %/check_constraints.tcl %/views.tcl \
               %/timing_report.tcl $(wildcard $(FLOW_SCRIPTS)eco*.tcl $(FLOW_SCRIPTS)r12_*.tcl) \
               $(FLOW_LATE_HOOKS), \
               $(wildcard $(FLOW_SCRIPTS)*.tcl))

#
# Settings and hooks count by their content, as the stage stamps of the top
# Makefile do, so that a fresh checkout of the same files starts nothing again.
$(FLOW_RESULTS)/settings.sha: $(FLOW_CONFIG) $(FLOW_SCRIPTS)../tools/tree.mk $(FLOW_HOOKS) FORCE | $(FLOW_RESULTS)
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_RESULTS)/settings.stamp: $(FLOW_RESULTS)/settings.sha
	rm -f $(FLOW_RESULTS)/1_synth.odb
	touch $@

# Constraints must read without a warning and time every endpoint
$(FLOW_RESULTS)/constraints.ok: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
                                $(FLOW_RESULTS)/settings.stamp $(FLOW_SCRIPTS)check_constraints.tcl
	$(FLOW_MAKE) synth
	FLOW_CHECK_SDC=$(abspath $(FLOW_SDC)) \
	  $(call FLOW_RUN,$(FLOW_SCRIPTS)check_constraints.tcl,1_check_constraints)
	touch $@

# Each stage's recipe always runs, and the flow rewrites a database only when
# it is out of date, so the DEF copies and checks behind it follow the database
FLOW_DEF = ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def \
  $(call FLOW_RUN,$(FLOW_HOME)/scripts/write_def.tcl,$(1)_def)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/constraints.ok flow-always
	$(FLOW_MAKE) floorplan

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	$(call FLOW_DEF,2_floorplan)

floorplan: $(FLOW_RESULTS)/2_floorplan.def

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb flow-always
	$(FLOW_MAKE) place

$(FLOW_RESULTS)/3_place.def: $(PLACED_ODB)
	$(call FLOW_DEF,3_place)

# Trial global route of the placed design, which fails on overflow at a bank face
$(FLOW_RESULTS)/3_route_check.ok: $(PLACED_ODB) $(FLOW_SCRIPTS)route_check.tcl
	$(call FLOW_RUN,$(FLOW_SCRIPTS)route_check.tcl,3_route_check)
	touch $@

place: floorplan $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_route_check.ok

# Stages after placement time both corners. A change to their own hooks starts
# the flow again from the clock tree.
FLOW_LATE = $(FLOW_MAKE) CORNERS="slow fast" FLOW_FUNC_SDC=$(abspath $(FLOW_SDC)) \
  FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC))

$(FLOW_RESULTS)/late_settings.sha: $(FLOW_LATE_HOOKS) FORCE | $(FLOW_RESULTS)
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_RESULTS)/late_settings.stamp: $(FLOW_RESULTS)/late_settings.sha
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

cts: place $(FLOW_RESULTS)/late_settings.stamp
	$(FLOW_LATE) cts

grt: cts
	$(FLOW_LATE) grt

route: cts
	$(FLOW_LATE) route

finish: route
	$(FLOW_LATE) finish

# The final files, for the rules that read them
$(addprefix $(FLOW_RESULTS)/6_final,.odb .def .v .gds .spef): | finish ;

# Floorplan targets, on the floorplan and placed DEFs and the flow's settings
CHECK_FLOORPLAN_CMD = CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def \
  CHECK_PLACED_DEF=$(abspath $(or $(FLOORPLAN_CHECK_DEF),$(FLOW_RESULTS)/3_place.def)) \
  $(call FLOW_RUN,$(abspath scripts/check_floorplan.tcl),check_floorplan)

# Picture of the placed design
layout-image: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/3_place.def \
	  IMAGE_PNG=$(abspath $(FLOW_WORK))/ame_placed.png \
	  openroad -no_init -exit $(FLOW_SCRIPTS)image.tcl

# Picture of the final layout
final-image: finish
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/6_final.def \
	  IMAGE_PNG=$(abspath $(FLOW_WORK))/ame_final.png \
	  openroad -no_init -exit $(FLOW_SCRIPTS)image.tcl

# Clock insertion delay, skew and SRAM advance at both corners, on the tree's
# database or a later one (CLOCK_STAGE=6_final); a miss at one corner still
# lets the other run
CLOCK_STAGE ?= 4_cts
CLOCK_RESULTS ?= $(FLOW_RESULTS)
CLOCK_LOG ?= $(CLOCK_STAGE)

clock-report:
	status=0; for corner in slow fast; do \
	  CLOCK_DB=$(CLOCK_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SDC=$(abspath $(FLOW_SDC)) CLOCK_CORNER=$$corner \
	    $(call FLOW_RUN,$(abspath scripts/clock_report.tcl),$(CLOCK_LOG)_clock_$$corner) || status=1; \
	done; exit $$status

# Scan enable against its shift budget at both corners, on the final database
# or another layout's (SCAN_ENABLE_RESULTS)
SCAN_ENABLE_RESULTS ?= $(FLOW_RESULTS)
SCAN_ENABLE_LOG ?= 6_final

scan-enable-timing:
	status=0; for corner in slow fast; do \
	  SCAN_ENABLE_DB=$(SCAN_ENABLE_RESULTS)/6_final.odb SCAN_ENABLE_SDC=$(abspath $(FLOW_SHIFT_SDC)) \
	  SCAN_ENABLE_CORNER=$$corner \
	    $(call FLOW_RUN,$(abspath scripts/scan_enable_timing.tcl),$(SCAN_ENABLE_LOG)_scan_enable_$$corner) \
	    || status=1; \
	done; exit $$status

# Setup and hold in both modes at both corners (TIMING_STAGE=5_1_grt and so on)
TIMING_STAGE ?= 6_final

timing-report:
	for mode in func shift; do \
	  sdc=$(abspath $(FLOW_SDC)); \
	  if [ $$mode = shift ]; then sdc=$(abspath $(FLOW_SHIFT_SDC)); fi; \
	  for corner in slow fast; do \
	    TIMING_DB=$(FLOW_RESULTS)/$(TIMING_STAGE).odb TIMING_SDC=$$sdc TIMING_CORNER=$$corner \
	      $(call FLOW_RUN,$(FLOW_SCRIPTS)timing_report.tcl,$(TIMING_STAGE)_timing_$${mode}_$$corner) \
	      || exit 1; \
	  done; \
	done

# Hand-off views, of the final layout in VIEWS_RESULTS into VIEWS_DIR. A
# layout in another folder than the flow's is taken as it stands.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEW_LAYOUT = $(abspath $(VIEWS_RESULTS))
FLOW_VIEWS = $(abspath $(VIEWS_DIR))
FLOW_VIEW_FILES = $(addprefix $(FLOW_VIEWS)/ame,.gds .lef .v _func.sdc _shift.sdc \
                    _slow.lib _fast.lib _slow.spef _fast.spef _slow_latency.txt _fast_latency.txt \
                    _shift_slow.lib _shift_fast.lib)

# Logs of views from another layout go beside them, not over this flow's
VIEW_LOGS = $(if $(filter-out $(abspath $(FLOW_WORK))/views,$(FLOW_VIEWS)),LOG_DIR=$(FLOW_VIEWS)/logs)

.PHONY: views final-image clock-report scan-enable-timing timing-report views-commit top-check
views: $(if $(filter $(FLOW_RESULTS),$(VIEW_LAYOUT)),finish) $(FLOW_VIEW_FILES)

$(FLOW_VIEWS):
	mkdir -p $@

$(FLOW_VIEWS)/ame.gds: $(VIEW_LAYOUT)/6_final.gds | $(FLOW_VIEWS)
	cp $< $@

$(FLOW_VIEWS)/ame.v: $(VIEW_LAYOUT)/6_final.v | $(FLOW_VIEWS)
	cp $< $@

# The timing models are written from constraints without the drive of the
# inputs, which the writer would otherwise count into every arc
$(FLOW_VIEWS)/model.sdc: $(FLOW_SDC) | $(FLOW_VIEWS)
	sed '/^set_driving_cell/d' $< > $@

$(FLOW_VIEWS)/model_shift.sdc: $(FLOW_SHIFT_SDC) | $(FLOW_VIEWS)
	sed '/^set_driving_cell/d' $< > $@

VIEW_SDCS = VIEW_FUNC_SDC=$(abspath $(FLOW_SDC)) VIEW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC))

# Each corner and mode in a session of its own, so that no view takes another
# corner's delays. The abstract and the Liberty are committed, so their first
# line is made plain (VIEW_STAMP).
$(FLOW_VIEWS)/ame_%.lib $(FLOW_VIEWS)/ame_%.spef $(FLOW_VIEWS)/ame_%_latency.txt: \
    $(VIEW_LAYOUT)/6_final.odb $(FLOW_VIEWS)/model.sdc $(FLOW_SCRIPTS)views.tcl
	VIEW_CORNER=$* VIEW_MODE=func VIEW_DIR=$(FLOW_VIEWS) VIEW_DB=$(VIEW_LAYOUT)/6_final.odb \
	VIEW_SDC=$(FLOW_VIEWS)/model.sdc $(VIEW_SDCS) \
	  $(call FLOW_RUN,$(FLOW_SCRIPTS)views.tcl,7_views_$*) $(VIEW_LOGS)
	$(VIEW_STAMP) $(FLOW_VIEWS)/ame_$*.lib $(if $(filter slow,$*),$(FLOW_VIEWS)/ame.lef)

# Shift views, for a top that times scan shift across the block. They take the
# register arrival of the func views. The shorter stem makes this rule, not the
# one above, build ame_shift_slow.lib.
$(FLOW_VIEWS)/ame_shift_%.lib: \
    $(VIEW_LAYOUT)/6_final.odb $(FLOW_VIEWS)/model_shift.sdc $(FLOW_SCRIPTS)views.tcl
	VIEW_CORNER=$* VIEW_MODE=shift VIEW_DIR=$(FLOW_VIEWS) VIEW_DB=$(VIEW_LAYOUT)/6_final.odb \
	VIEW_SDC=$(FLOW_VIEWS)/model_shift.sdc $(VIEW_SDCS) \
	  $(call FLOW_RUN,$(FLOW_SCRIPTS)views.tcl,7_views_shift_$*) $(VIEW_LOGS)
	$(VIEW_STAMP) $(FLOW_VIEWS)/ame_shift_$*.lib

$(FLOW_VIEWS)/ame.lef $(FLOW_VIEWS)/ame_func.sdc $(FLOW_VIEWS)/ame_shift.sdc: $(FLOW_VIEWS)/ame_slow.lib

# Committed copies of the views that a top reads. Renew them from the closing
# run's build, after make views; sign-off compares them with the views it finds
# built.
COMMITTED_VIEWS = ame.lef ame_slow.lib ame_fast.lib ame_slow_latency.txt ame_fast_latency.txt \
                  ame_shift_slow.lib ame_shift_fast.lib

views-commit: $(addprefix $(FLOW_VIEWS)/,$(COMMITTED_VIEWS))
	mkdir -p views
	cp $^ views/

# A minimal top around one ame, from the abstract and the timing views alone:
# pin edges and layers, and every port against its budget in both modes at
# both corners
TOP_CHECK_VIEWS ?= $(FLOW_VIEWS)
TOP_CHECK_DIR = $(abspath build/top_check)

top-check: $(addprefix $(TOP_CHECK_VIEWS)/,$(COMMITTED_VIEWS))
	mkdir -p $(TOP_CHECK_DIR)
	status=0; for mode in func shift; do \
	  sdc=$(abspath $(FLOW_SDC)); log=top_check; \
	  if [ $$mode = shift ]; then sdc=$(abspath $(FLOW_SHIFT_SDC)); log=top_check_shift; fi; \
	  for corner in slow fast; do \
	    TOP_CHECK_CORNER=$$corner TOP_CHECK_MODE=$$mode TOP_CHECK_VIEWS=$(abspath $(TOP_CHECK_VIEWS)) \
	    TOP_CHECK_SDC=$$sdc TOP_CHECK_DIR=$(TOP_CHECK_DIR) \
	      $(call FLOW_RUN,$(abspath scripts/top_check.tcl),$${log}_$$corner) || status=1; \
	  done; \
	done; exit $$status
