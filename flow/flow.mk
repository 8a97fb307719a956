# Layout flow targets, included by the top Makefile

FLOW_CONFIG    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
FLOW_SCRIPTS   := $(dir $(FLOW_CONFIG))
FLOW_WORK      ?= build/flow
FLOW_RESULTS    = $(abspath $(FLOW_WORK))/results/asap7/ame/base
ECO_VARIANT     = eco1
ECO_RESULTS     = $(abspath $(FLOW_WORK))/results/asap7/ame/$(ECO_VARIANT)
ECO2_RESULTS    = $(abspath $(FLOW_WORK))/results/asap7/ame/eco2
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
# The ECOs' scripts start from the routed database and are left out by name,
# since a pattern of filter-out takes only one wildcard.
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
# of 1.0 or another layout's (SCAN_ENABLE_RESULTS)
SCAN_ENABLE_RESULTS ?= $(FLOW_RESULTS)
SCAN_ENABLE_LOG ?= 6_final

scan-enable-timing:
	status=0; for corner in slow fast; do \
	  SCAN_ENABLE_DB=$(SCAN_ENABLE_RESULTS)/6_final.odb SCAN_ENABLE_SDC=$(abspath $(FLOW_SHIFT_SDC)) \
	  SCAN_ENABLE_CORNER=$$corner \
	    $(call FLOW_RUN,$(abspath scripts/scan_enable_timing.tcl),$(SCAN_ENABLE_LOG)_scan_enable_$$corner) \
	    || status=1; \
	done; exit $$status

# Slack into the lanes' choice registers of the routed 1.1.1 layout, and their
# cones, ahead of the release 1.2 change (one corner a session)
eco2-estimate: eco
	for corner in slow fast; do \
	  ESTIMATE_DB=$(ECO_RESULTS)/6_final.odb ESTIMATE_SDC=$(abspath $(FLOW_SDC)) ESTIMATE_CORNER=$$corner \
	    $(call FLOW_RUN,$(FLOW_SCRIPTS)eco2_estimate.tcl,eco2_estimate_$$corner) || exit 1; \
	done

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

# Hand-off views, of the final layout in VIEWS_RESULTS into VIEWS_DIR. From
# release 1.2 that is its ECO's layout, which make views builds first; with
# VIEWS_RESULTS set to the 1.0 or 1.1.1 results they are that layout's, and a
# layout in any other folder is taken as it stands.
VIEWS_RESULTS ?= $(ECO2_RESULTS)
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEW_LAYOUT = $(abspath $(VIEWS_RESULTS))
FLOW_VIEWS = $(abspath $(VIEWS_DIR))
FLOW_VIEW_FILES = $(addprefix $(FLOW_VIEWS)/ame,.gds .lef .v _func.sdc _shift.sdc \
                    _slow.lib _fast.lib _slow.spef _fast.spef _slow_latency.txt _fast_latency.txt \
                    _shift_slow.lib _shift_fast.lib)

# Logs of views from another layout go beside them, not over this flow's
VIEW_LOGS = $(if $(filter-out $(abspath $(FLOW_WORK))/views,$(FLOW_VIEWS)),LOG_DIR=$(FLOW_VIEWS)/logs)

.PHONY: views final-image clock-report scan-enable-timing timing-report eco2-estimate views-commit top-check
views: $(if $(filter $(FLOW_RESULTS),$(VIEW_LAYOUT)),finish) $(if $(filter $(ECO_RESULTS),$(VIEW_LAYOUT)),eco) \
       $(if $(filter $(ECO2_RESULTS),$(VIEW_LAYOUT)),eco2) \
       $(FLOW_VIEW_FILES)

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

# Functional ECO on the routed 1.0 layout
#
# Each stage is a script of its own, run by the router in the flow variant eco1,
# and reads the database that the stage before it saved there. A stage runs
# again only when the content of its inputs changes (the stamp of the top
# Makefile). The netlist stage starts from the saved 1.0 database, which is
# never written. ECO_ROUTE_CORES sets the threads of the routing stage alone.
ECO_REPORTS      = $(abspath $(FLOW_WORK))/reports/asap7/ame/$(ECO_VARIANT)
ECO_START        = $(FLOW_RESULTS)/6_final.odb
ECO_NETLIST_TCL ?= $(FLOW_SCRIPTS)eco1_netlist.tcl
ECO_LOGIC       ?= $(abspath build/eco1/layout/eco1_logic.v)
ECO_PLACE_TCL   ?= $(FLOW_SCRIPTS)eco2_place.tcl
ECO_REPAIR_TCL  ?= $(FLOW_SCRIPTS)eco3_repair.tcl
ECO_ROUTE_TCL   ?= $(FLOW_SCRIPTS)eco4_route.tcl
ECO_BASE_DEF    ?= $(FLOW_RESULTS)/6_final.def
ECO_ROUTE_CORES ?= $(FLOW_CORES)

# A gate of the new logic takes a spare cell only within this reach (um). At
# 40 um the chains of far spares missed setup at SS by 20 ps; at 15 they met it.
ECO_SPARE_REACH ?= 15

ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(ECO_VARIANT) \
  SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  CORNERS="slow fast" FLOW_FUNC_SDC=$(abspath $(FLOW_SDC)) FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) \
  ECO_START_DB=$(ECO_START) ECO_LOGIC_NETLIST=$(ECO_LOGIC) ECO_RESULTS=$(ECO_RESULTS) \
  ECO_SPARE_REACH=$(ECO_SPARE_REACH) $(FLOW_ARGS)

# ECO_RUN script, log name, threads
ECO_RUN = $(ECO_MAKE) NUM_CORES=$(3) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: eco eco-report

$(ECO_RESULTS):
	mkdir -p $@

# The ECO starts from the finished 1.0 layout
$(ECO_START): finish

# Netlist. Its settings go into a file that changes only with them, so that
# the stamp follows them too.
$(ECO_RESULTS)/eco1_settings.txt: FORCE | $(ECO_RESULTS)
	echo "ECO_SPARE_REACH=$(ECO_SPARE_REACH)" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/eco1_1_netlist.sha: $(ECO_START) $(ECO_NETLIST_TCL) $(ECO_LOGIC) $(ECO_RESULTS)/eco1_settings.txt \
                                   FORCE | $(ECO_RESULTS)
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_RESULTS)/eco1_1_netlist.odb $(ECO_RESULTS)/eco1_1_netlist.txt &: $(ECO_RESULTS)/eco1_1_netlist.sha
	rm -f $(ECO_RESULTS)/eco1_1_netlist.odb $(ECO_RESULTS)/eco1_1_netlist.txt
	$(call ECO_RUN,$(ECO_NETLIST_TCL),eco1_1_netlist,$(FLOW_CORES))
	test -s $(ECO_RESULTS)/eco1_1_netlist.odb && test -s $(ECO_RESULTS)/eco1_1_netlist.txt

# Placement and register hook-up
$(ECO_RESULTS)/eco2_place.sha: $(addprefix $(ECO_RESULTS)/eco1_1_netlist,.odb .txt) \
                               $(ECO_PLACE_TCL) $(FLOW_SCRIPTS)scan_lib.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(addprefix $(ECO_RESULTS)/,eco2_place.odb eco2_place.txt eco2_fillers.txt) &: $(ECO_RESULTS)/eco2_place.sha
	rm -f $(ECO_RESULTS)/eco2_place.odb
	$(call ECO_RUN,$(ECO_PLACE_TCL),eco2_place,$(FLOW_CORES))
	test -s $(ECO_RESULTS)/eco2_place.odb

# Timing repair on the touched paths, both modes at both corners
$(ECO_RESULTS)/eco3_repair.sha: $(addprefix $(ECO_RESULTS)/,eco1_1_netlist.txt eco2_place.odb eco2_place.txt) \
                                $(ECO_REPAIR_TCL) $(addprefix $(FLOW_SCRIPTS),eco_lib.tcl modes.tcl) \
                                $(FLOW_CONFIG) $(FLOW_SDC) $(FLOW_SHIFT_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_RESULTS)/eco3_repair.odb $(ECO_RESULTS)/eco3_repair.txt &: $(ECO_RESULTS)/eco3_repair.sha
	rm -f $(ECO_RESULTS)/eco3_repair.odb
	$(call ECO_RUN,$(ECO_REPAIR_TCL),eco3_repair,$(FLOW_CORES))
	test -s $(ECO_RESULTS)/eco3_repair.odb

# Routing of the touched nets and fill, into the flow's last database
$(ECO_RESULTS)/eco4_route.sha: $(addprefix $(ECO_RESULTS)/,eco1_1_netlist.txt eco2_place.txt eco2_fillers.txt \
                                 eco3_repair.odb eco3_repair.txt) \
                               $(ECO_ROUTE_TCL) $(addprefix $(FLOW_SCRIPTS),eco_lib.tcl) $(FLOW_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc &: $(ECO_RESULTS)/eco4_route.sha
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(call ECO_RUN,$(ECO_ROUTE_TCL),eco4_route,$(ECO_ROUTE_CORES))
	test -s $(ECO_RESULTS)/6_1_fill.odb

# Final report and GDS by the flow's own steps
$(ECO_RESULTS)/eco_final.sha: $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(addprefix $(ECO_RESULTS)/6_final,.odb .def .v .spef .gds) &: $(ECO_RESULTS)/eco_final.sha
	rm -f $(addprefix $(ECO_RESULTS)/6_final,.odb .def .v .spef .gds)
	$(ECO_MAKE) NUM_CORES=$(FLOW_CORES) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds

# Reports: figures against the 1.0 layout (which fail if one of its cells moved
# or changed size), setup and hold in both modes at both corners, and pictures
# with the cells of the change highlighted
ECO_RECORDS = $(addprefix $(ECO_RESULTS)/,eco1_1_netlist.txt eco2_place.txt eco3_repair.txt)
ECO_LOGS    = $(abspath $(FLOW_WORK))/logs/asap7/ame/$(ECO_VARIANT)

$(ECO_REPORTS)/eco5_report.sha: $(addprefix $(ECO_RESULTS)/6_final,.odb .def) $(ECO_BASE_DEF) \
                                $(ECO_RECORDS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
                                $(addprefix $(FLOW_SCRIPTS),eco_figures.py eco_image.tcl eco_lib.tcl timing_report.tcl) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_REPORTS)/eco5_figures.txt: $(ECO_REPORTS)/eco5_report.sha
	python3 $(FLOW_SCRIPTS)eco_figures.py $(ECO_BASE_DEF) $(ECO_RESULTS)/6_final.def | tee $@

$(ECO_REPORTS)/eco5_timing.txt: $(ECO_REPORTS)/eco5_report.sha
	for mode in func shift; do \
	  sdc=$(abspath $(FLOW_SDC)); \
	  if [ $$mode = shift ]; then sdc=$(abspath $(FLOW_SHIFT_SDC)); fi; \
	  for corner in slow fast; do \
	    TIMING_DB=$(ECO_RESULTS)/6_final.odb TIMING_SDC=$$sdc TIMING_CORNER=$$corner \
	      $(call ECO_RUN,$(FLOW_SCRIPTS)timing_report.tcl,eco5_timing_$${mode}_$$corner,$(FLOW_CORES)); \
	  done; \
	done
	printf '%-6s %-6s %10s %10s\n' mode corner setup_ps hold_ps > $@.new
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(ECO_LOGS)/eco5_timing_$${mode}_$$corner.log; \
	    setup=$$(awk '/^worst slack max/ { print $$4 }' $$log); \
	    hold=$$(awk '/^worst slack min/ { print $$4 }' $$log); \
	    if [ -z "$$setup" ] || [ -z "$$hold" ]; then echo "No worst slack in $$log"; exit 1; fi; \
	    printf '%-6s %-6s %10s %10s\n' $$mode $$corner $$setup $$hold >> $@.new; \
	  done; \
	done
	mv $@.new $@
	cat $@

$(ECO_REPORTS)/eco5_layout.png $(ECO_REPORTS)/eco5_change.png &: $(ECO_REPORTS)/eco5_report.sha
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_RECORDS="$(ECO_RECORDS)" \
	IMAGE_PNG=$(ECO_REPORTS)/eco5_layout.png IMAGE_ZOOM_PNG=$(ECO_REPORTS)/eco5_change.png \
	  openroad -no_init -exit $(FLOW_SCRIPTS)eco_image.tcl
	test -s $(ECO_REPORTS)/eco5_layout.png && test -s $(ECO_REPORTS)/eco5_change.png

eco-report: $(addprefix $(ECO_REPORTS)/,eco5_figures.txt eco5_timing.txt eco5_layout.png eco5_change.png)

eco: $(ECO_RESULTS)/6_final.gds eco-report

# Release 1.2: the same stages in the flow variant eco2, from the routed 1.1.1
# layout, with netlist, placement, repair and routing scripts of their own
ECO2_ARGS = ECO_VARIANT=eco2 ECO_START=$(ECO_RESULTS)/6_final.odb ECO_BASE_DEF=$(ECO_RESULTS)/6_final.def \
  ECO_NETLIST_TCL=$(FLOW_SCRIPTS)r12_netlist.tcl ECO_PLACE_TCL=$(FLOW_SCRIPTS)r12_place.tcl \
  ECO_REPAIR_TCL=$(FLOW_SCRIPTS)r12_repair.tcl \
  ECO_ROUTE_TCL=$(FLOW_SCRIPTS)r12_route.tcl \
  ECO_LOGIC=$(abspath build/eco2/layout/r12_logic.v)

.PHONY: eco2
eco2: eco $(abspath build/eco2/layout/r12_logic.v)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco $(ECO2_ARGS)
