# Layout flow targets, included by the top Makefile

FLOW_CONFIG  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
FLOW_SCRIPTS := $(dir $(FLOW_CONFIG))
FLOW_WORK    ?= build/flow
FLOW_RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/ame/base
FLOW_NETLIST ?= build/synth/ame.v
FLOW_SDC     ?= constraints/ame_func.sdc
FLOW_CORES   ?= 4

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

.PHONY: floorplan place cts route finish layout-image flow-always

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
FLOW_HOOKS = $(filter-out %/image.tcl %/route_check.tcl %/check_constraints.tcl, \
               $(wildcard $(FLOW_SCRIPTS)*.tcl))

$(FLOW_RESULTS)/settings.stamp: $(FLOW_CONFIG) $(FLOW_HOOKS) | $(FLOW_RESULTS)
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

cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

finish: route
	$(FLOW_MAKE) finish

# Floorplan targets, on the floorplan and placed DEFs and the flow's settings
CHECK_FLOORPLAN_CMD = CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def \
  CHECK_PLACED_DEF=$(if $(PLACED_DEF),$(abspath $(PLACED_DEF)),$(FLOW_RESULTS)/3_place.def) \
  $(call FLOW_RUN,$(abspath scripts/check_floorplan.tcl),check_floorplan)

# Picture of the placed design
layout-image: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/3_place.def \
	  IMAGE_PNG=$(abspath $(FLOW_WORK))/ame_placed.png \
	  openroad -no_init -exit $(FLOW_SCRIPTS)image.tcl
