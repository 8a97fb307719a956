# Next-job gap sweep, outside CI and an own check of the sign-off, and the
# probe of the lanes' subblock-0 flags

# Included after the cell-model rules of the Makefile, because the
# prerequisites below name their variables.
GAP_SWEEP_SEEDS ?= 48
GAP_SWEEP_JOBS ?= 96

# Runs side by side, each with its own simulator threads
GAP_SWEEP_RUNS ?= 2
GAP_SWEEP_SIM_THREADS ?= 1
GAP_SWEEP_TIMEOUT ?= 600

# The design description whose RTL and bench the sweep runs, with its case
# generator and SRAM models
GAP_SWEEP_DESIGN ?= design.json
GAP_SWEEP_GENERATOR ?= tests
GAP_SWEEP_MODELS ?= $(SIM_MODELS)
GAP_SWEEP_DIR ?= build/gap_sweep
GAP_SWEEP_CASES := $(GAP_SWEEP_DIR)/cases
GAP_SWEEP_LOGS := $(GAP_SWEEP_DIR)/runs
# The seeded streams and the worked case of design review M1
GAP_SWEEP_NAMES = $(addprefix gap_sweep_,$(shell seq 1 $(GAP_SWEEP_SEEDS)) m1)
GAP_SWEEP_BENCH = $(shell python3 -c 'import json; print(json.load(open("$(GAP_SWEEP_DESIGN)"))["bench"]["top"])')
GAP_SWEEP_FILES = $(shell python3 -c 'import json; design = json.load(open("$(GAP_SWEEP_DESIGN)")); \
                    print(" ".join(design["bench"]["files"] + design["files"]))')

.PHONY: gap-sweep gap-sweep-runs
gap-sweep: $(CELL_MODELS)/done
	rm -rf $(GAP_SWEEP_CASES) $(GAP_SWEEP_LOGS)
	python3 scripts/gap_sweep.py write --generator $(GAP_SWEEP_GENERATOR) --out $(GAP_SWEEP_CASES) \
	  --seeds $(GAP_SWEEP_SEEDS) --jobs $(GAP_SWEEP_JOBS) --processes $(GAP_SWEEP_RUNS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(GAP_SWEEP_RUNS) gap-sweep-runs \
	  GAP_SWEEP_DESIGN=$(GAP_SWEEP_DESIGN) GAP_SWEEP_DIR=$(GAP_SWEEP_DIR) GAP_SWEEP_MODELS="$(GAP_SWEEP_MODELS)"
	python3 scripts/gap_sweep.py report --cases $(GAP_SWEEP_CASES) --runs $(GAP_SWEEP_LOGS)

gap-sweep-runs: $(GAP_SWEEP_NAMES:%=$(GAP_SWEEP_LOGS)/%.status)

# Each run keeps the simulator's exit status and its seconds, and the report
# judges them with the log
$(GAP_SWEEP_LOGS)/%.status:
	@mkdir -p $(@D)
	@printf '+test=%s\n+cases=%s\n+period_ns=0.889\n' $* $(GAP_SWEEP_CASES) > $(@D)/$*.f
	@start=$$SECONDS; status=0; \
	SIM_THREADS=$(GAP_SWEEP_SIM_THREADS) timeout $(GAP_SWEEP_TIMEOUT) $(SIM_CMD) $(GAP_SWEEP_BENCH) $(@D)/$*.f \
	  $(CELL_MODELS) $(GAP_SWEEP_FILES) $(GAP_SWEEP_MODELS) > $(@D)/$*.log 2>&1 || status=$$?; \
	echo "$$status $$((SECONDS - start))" > $@; \
	echo "$* finished in $$((SECONDS - start)) s, exit status $$status"

# Probe of the lanes, outside CI and sign-off: lanes 1 to 3 keep a subblock-0
# flag a slot where lane 0 keeps the subblock number, and a slot loaded from
# the skid register takes its flag from the other slot's last flag. The probe
# compares, in every cycle of the sweep's runs and the bench's runs, each loaded
# slot's flag with the subblock number that the RTL still keeps in simulation.
# FLAG_PROBE_BAD=1 plants a flag of 0 after the skid register (order C6 of run
# gap-3), which the probe must see.
FLAG_PROBE_DIR := build/flag_probe$(if $(FLAG_PROBE_BAD),-bad)
FLAG_PROBE_SOURCES := design.json $(RTL_FILES) $(shell find tb model sim -type f) tests/gen_cases.py
FLAG_PROBE_TESTS := workload sizes limits framing core_reset ring fills turnaround random overlap \
                    early_limits overlap_resets
FLAG_PROBE_FILES = $(shell python3 -c 'import json; design = json.load(open("$(FLAG_PROBE_DIR)/design.json")); \
                     print(" ".join(design["bench"]["files"] + design["files"]))')
FLAG_PROBE_MODELS = $(addprefix $(FLAG_PROBE_DIR)/src/,$(SIM_MODELS))

.PHONY: flag-probe flag-probe-runs
flag-probe: $(CELL_MODELS)/done
	rm -rf $(FLAG_PROBE_DIR) build/gap_sweep-$(notdir $(FLAG_PROBE_DIR))
	mkdir -p $(FLAG_PROBE_DIR)/src $(FLAG_PROBE_DIR)/bench
	tar cf - $(FLAG_PROBE_SOURCES) tests/cases | tar xf - -C $(FLAG_PROBE_DIR)/src
	python3 scripts/eco_design.py design.json $(FLAG_PROBE_DIR)/src $(FLAG_PROBE_DIR)/design.json
	patch --batch --no-backup-if-mismatch -p1 -d $(FLAG_PROBE_DIR)/src < tests/probes/first_flag.patch
	$(if $(FLAG_PROBE_BAD),sed -i "s/hold_valid ? slot_last\[1 - first_slot\] :/hold_valid ? 1'b0 :/" \
	  $(FLAG_PROBE_DIR)/src/rtl/ame_lane.v && grep -q "hold_valid ? 1'b0 :" $(FLAG_PROBE_DIR)/src/rtl/ame_lane.v)
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gap-sweep \
	  GAP_SWEEP_DESIGN=$(FLAG_PROBE_DIR)/design.json GAP_SWEEP_GENERATOR=$(FLAG_PROBE_DIR)/src/tests \
	  GAP_SWEEP_MODELS="$(FLAG_PROBE_MODELS)" GAP_SWEEP_DIR=build/gap_sweep-$(notdir $(FLAG_PROBE_DIR))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flag-probe-runs FLAG_PROBE_BAD=$(FLAG_PROBE_BAD)
	python3 scripts/flag_probe.py $(if $(FLAG_PROBE_BAD),--expect-misses) \
	  build/gap_sweep-$(notdir $(FLAG_PROBE_DIR))/runs/*.log $(FLAG_PROBE_DIR)/bench/*.log

flag-probe-runs:
	for test in $(FLAG_PROBE_TESTS); do \
	  printf '+test=%s\n+cases=%s\n' $$test $(FLAG_PROBE_DIR)/src/tests/cases > $(FLAG_PROBE_DIR)/bench/$$test.f; \
	  SIM_THREADS=1 timeout $(GAP_SWEEP_TIMEOUT) $(SIM_CMD) ame_tb $(FLAG_PROBE_DIR)/bench/$$test.f $(CELL_MODELS) \
	    $(FLAG_PROBE_FILES) $(FLAG_PROBE_MODELS) > $(FLAG_PROBE_DIR)/bench/$$test.log 2>&1 & \
	done; wait
