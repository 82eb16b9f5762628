# Gyrolite-UPT build: synthesis to GDS and sign-off

include flow/upt.mk

THREADS ?= 4
export THREADS
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_DROUTE := openroad -no_init -no_splash -exit -threads $(DROUTE_THREADS)
TIME := /usr/bin/time -v -o

# pictures without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: synth floorplan pdn gplace place cts groute droute eco eco_hold final signoff project-checks check-floorplan count-vt \
  bumps bump-sources clock-report check-layout scan-sim four-state clean-flow ci \
  gplace-checks-fail ci-function ci-flow ci-early ci-floorplan ci-layout ci-gplace-checks ci-scan ci-control

# stage inputs: files, and the settings that each stage reads
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
SYNTH_SETTINGS := DESIGN RTL_FILES SS_LIBS MACRO_LIBS CLOCK_PERIOD_PS SYNTH_DONT_USE SYNTH_FULL_SIZE_MODULES \
  ABC_DRIVER_CELL ABC_LOAD_FF TIE_LOW TIE_HIGH PASS_BUFFER
SETUP_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS FF_LIBS MACRO_LIBS OPENROAD_DONT_USE OPENROAD_USE \
  CLOCK_WIRE_LAYER
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan.tcl flow/upt_setup.tcl $(SDC_FUNC)
FLOORPLAN_SETTINGS := $(SETUP_SETTINGS) PLACE_SITE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM \
  CORE_WIDTH_UM CORE_HEIGHT_UM TIE_LOW TIE_HIGH \
  MACRO_EDGE_GAP_UM PIN_CHANNEL_UM MACRO_HALO_UM SYMBOL_BUFFER_MACROS TAP_MACROS \
  LOOP_STATE_MACROS MAP_MACROS TAP_CELL TAP_DISTANCE_UM SCAN_FLOP SCAN_CHAINS
PDN_INPUTS := flow/pdn.tcl flow/upt_setup.tcl
PDN_SETTINGS := $(SETUP_SETTINGS) PDN_PIN_LAYERS MACRO_HALO_UM
GPLACE_INPUTS := flow/global_place.tcl flow/gplace_checks.tcl flow/slice_place.tcl flow/scan.tcl flow/upt_setup.tcl $(SDC_FUNC)
PLACE_INPUTS := flow/place.tcl flow/slice_masters.tcl flow/upt_setup.tcl $(SDC_FUNC)
PLACE_SETTINGS := $(SETUP_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY_HEADROOM MACRO_HALO_UM \
  SLICE_PIN_REGISTERS SLICE_DATA_REGISTERS SLICE_PATH_REGISTERS SLICE_PATH_MACROS SLICE_PATH_THROUGH \
  SLICE_STAGE_GAP_UM SLICE_BUS_PER_ROW SCAN_CHAINS
REPAIR_SETTINGS := REPAIR_SETUP REPAIR_SETUP_PASSES SETUP_MARGIN_PS HOLD_MARGIN_PS MAX_FANOUT
CTS_INPUTS := flow/cts.tcl flow/slice_masters.tcl flow/scan_restitch.tcl flow/upt_setup.tcl $(SDC_FUNC)
CTS_SETTINGS := $(SETUP_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  CTS_ROOT_BUFFER CTS_BUFFERS CTS_SRAM_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM CLOCK_SLEW_SS_PS CLOCK_MAX_WIRE_UM SCAN_CHAINS SCAN_END_OFFSET_PS \
  $(REPAIR_SETTINGS)
GROUTE_INPUTS := flow/groute.tcl flow/slice_masters.tcl flow/upt_setup.tcl $(SDC_FUNC)
GROUTE_SETTINGS := $(CTS_SETTINGS) GROUTE_ADJUSTMENT GROUTE_REPAIR GROUTE_SLEW_MARGIN_PCT GROUTE_REPAIR_ROUNDS
DROUTE_INPUTS := flow/droute.tcl flow/routed_timing.tcl flow/upt_setup.tcl $(SDC_FUNC)
DROUTE_SETTINGS := $(SETUP_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  DROUTE_END_ITERATION DROUTE_THREADS DROUTE_MALLOC
ECO_INPUTS := flow/eco.tcl flow/routed_timing.tcl flow/upt_setup.tcl $(SDC_FUNC)
ECO_SETTINGS := $(SETUP_SETTINGS) ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_PASSES LIB_MAX_SLEW_PS ECO_SLEW_MARGIN_PCT
ECO_HOLD_INPUTS := flow/eco_hold.tcl flow/eco_hold_route.tcl flow/eco_hold_timing.tcl flow/upt_setup.tcl $(SDC_FUNC)
ECO_HOLD_SETTINGS := $(SETUP_SETTINGS) ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_SETUP_FLOOR_PS ECO_HOLD_BUFFER ECO_PORT_SKEW_PS ECO_PORT_BUFFER \
  LIB_MAX_SLEW_PS ECO_SLEW_MARGIN_PCT \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER GROUTE_ADJUSTMENT \
  DROUTE_END_ITERATION DROUTE_THREADS DROUTE_MALLOC
FINAL_INPUTS := flow/finish.tcl flow/upt_setup.tcl
FINAL_SETTINGS := $(SETUP_SETTINGS) ROUTED_DB FILL_CELLS GDS_FILES KLAYOUT_TECH GDS_ALLOW_EMPTY
REPORT_INPUTS := flow/report.tcl flow/upt_setup.tcl $(SDC_FUNC) $(SDC_SHIFT)
REPORT_SETTINGS := $(SETUP_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# A stage runs again only when the content of its input files, its settings or the
# stage before it changes. Its stamp holds a hash of all three, and is written only
# when the stage succeeds.
# $(1) stage, $(2) stage before, $(3) input files, $(4) settings, $(5) result, $(6) command
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@hash=$$( { cat $(BUILD_DIR)/$(2)/stamp 2>/dev/null; sha256sum $(3); \
	  echo "$(foreach setting,$(4),$(setting)=$($(setting)))"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1)/stamp 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD_DIR)/$(1)/stamp; \
	  echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(notdir $(1)).log"; \
	  $(TIME) $(BUILD_DIR)/$(1)/time.txt $(6) > $(BUILD_DIR)/$(1)/$(notdir $(1)).log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(1)/$(notdir $(1)).log; exit 1; }; \
	  grep -E "Elapsed|Maximum resident" $(BUILD_DIR)/$(1)/time.txt; \
	  echo "$$hash" > $(BUILD_DIR)/$(1)/stamp; \
	fi
endef

synth:
	$(call run_stage,synth,none,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(BUILD_DIR)/synth/upt_synth.v,\
	  yosys -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),$(BUILD_DIR)/floorplan/upt_floorplan.odb,\
	  $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,floorplan,$(PDN_INPUTS),$(PDN_SETTINGS),$(BUILD_DIR)/pdn/upt_pdn.odb,\
	  $(OPENROAD) flow/pdn.tcl)

gplace: pdn
	$(call run_stage,gplace,pdn,$(GPLACE_INPUTS),$(PLACE_SETTINGS) GPLACE_TIMING_DRIVEN,$(BUILD_DIR)/gplace/upt_gplaced.odb,\
	  $(OPENROAD) flow/global_place.tcl)
	$(call run_stage,gplace/func,gplace,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/gplace/report_func.txt,\
	  env MODE=func STAGE=gplace $(OPENROAD) flow/report.tcl)

# Placed timing is reported in one session for each mode.
place: gplace
	$(call run_stage,place,gplace,$(PLACE_INPUTS),$(PLACE_SETTINGS) $(REPAIR_SETTINGS),$(BUILD_DIR)/place/upt_placed.odb,\
	  $(OPENROAD) flow/place.tcl)
	$(call run_stage,place/func,place,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/place/report_func.txt,\
	  env MODE=func $(OPENROAD) flow/report.tcl)
	$(call run_stage,place/shift,place,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/place/report_shift.txt,\
	  env MODE=shift $(OPENROAD) flow/report.tcl)

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),$(CTS_SETTINGS),$(BUILD_DIR)/cts/upt_cts.odb,\
	  $(OPENROAD) flow/cts.tcl)
	$(call run_stage,cts/func,cts,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/cts/report_func.txt,\
	  env MODE=func STAGE=cts $(OPENROAD) flow/report.tcl)
	$(call run_stage,cts/shift,cts,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/cts/report_shift.txt,\
	  env MODE=shift STAGE=cts $(OPENROAD) flow/report.tcl)

groute: cts
	$(call run_stage,groute,cts,$(GROUTE_INPUTS),$(GROUTE_SETTINGS),$(BUILD_DIR)/groute/upt_grouted.odb,\
	  $(OPENROAD) flow/groute.tcl)
	$(call run_stage,groute/func,groute,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/groute/report_func.txt,\
	  env MODE=func STAGE=groute $(OPENROAD) flow/report.tcl)
	$(call run_stage,groute/shift,groute,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/groute/report_shift.txt,\
	  env MODE=shift STAGE=groute $(OPENROAD) flow/report.tcl)

droute: groute
	$(call run_stage,droute,groute,$(DROUTE_INPUTS),$(DROUTE_SETTINGS),$(BUILD_DIR)/droute/upt_routed.spef,\
	  sh -c 'test -r $(DROUTE_MALLOC) || { echo "droute: $(DROUTE_MALLOC) is missing (libjemalloc2)"; exit 1; }; \
	    THREADS=$(DROUTE_THREADS) LD_PRELOAD=$(DROUTE_MALLOC) /usr/bin/time -v -o $(BUILD_DIR)/droute/router_time.txt \
	    $(OPENROAD_DROUTE) flow/droute.tcl && STAGE=droute $(OPENROAD) flow/routed_timing.tcl')

eco: droute
	$(call run_stage,eco,droute,$(ECO_INPUTS),$(ECO_SETTINGS),$(BUILD_DIR)/eco/upt_eco.odb,\
	  sh -c '$(OPENROAD) flow/eco.tcl && STAGE=eco $(OPENROAD) flow/routed_timing.tcl')

# Hold buffers where the swaps ran out, with the touched nets routed again by
# the router alone, as in the detailed route stage.
eco_hold: eco
	$(call run_stage,eco_hold,eco,$(ECO_HOLD_INPUTS),$(ECO_HOLD_SETTINGS),$(BUILD_DIR)/eco_hold/upt_eco_hold.spef,\
	  sh -c '$(OPENROAD) flow/eco_hold.tcl && \
	    THREADS=$(DROUTE_THREADS) LD_PRELOAD=$(DROUTE_MALLOC) /usr/bin/time -v -o $(BUILD_DIR)/eco_hold/router_time.txt \
	    $(OPENROAD_DROUTE) flow/eco_hold_route.tcl && $(OPENROAD) flow/eco_hold_timing.tcl')

# The GDS is streamed from the final DEF, with the LEF paths of the layout
# technology counted from the DEF's folder. The timing ECO (swaps, then hold
# buffers) runs ahead of it where TIMING_ECO is 1.
ROUTED_STAGE := $(if $(filter 1,$(TIMING_ECO)),eco_hold,droute)
export ROUTED_DB := $(BUILD_DIR)/$(ROUTED_STAGE)/$(if $(filter 1,$(TIMING_ECO)),upt_eco_hold,upt_routed).odb

final: $(ROUTED_STAGE)
	$(call run_stage,final,$(ROUTED_STAGE),$(FINAL_INPUTS),$(FINAL_SETTINGS),$(BUILD_DIR)/final/upt.gds,\
	  sh -c '$(OPENROAD) flow/finish.tcl && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(BUILD_DIR)/final/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --reference-dir $(BUILD_DIR)/final && \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final/upt.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$(BUILD_DIR)/final/upt.gds \
	    -rd tech_file=$(BUILD_DIR)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py')
	$(call run_stage,final/func,final,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/final/report_func.txt,\
	  env MODE=func STAGE=final $(OPENROAD) flow/report.tcl)
	$(call run_stage,final/shift,final,$(REPORT_INPUTS),$(REPORT_SETTINGS),$(BUILD_DIR)/final/report_shift.txt,\
	  env MODE=shift STAGE=final $(OPENROAD) flow/report.tcl)

# the whole sign-off run on the final database, then the project's own checks
SIGNOFF_OUT := build/signoff/upt
# SIGNOFF_FLAGS=--record stores this run's main figures in runs/signoff.csv,
# against which every later run's record check compares its own.
SIGNOFF_FLAGS ?=

# Every check runs, and the target fails if any of them failed. The project's
# own checks read only the final database, so they run beside the sign-off
# command, at CHECK_THREADS, with their output in build/signoff/project_checks.log;
# the sign-off command runs SIGNOFF_JOBS jobs. The hand-off views are built
# from the signed-off database and checked last.
CHECK_THREADS ?= 4
SIGNOFF_JOBS ?= $(THREADS)
PROJECT_CHECKS_LOG := build/signoff/project_checks.log

signoff: final bumps
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/upt.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) & sign_pid=$$!; \
	$(MAKE) project-checks THREADS=$(CHECK_THREADS) > $(PROJECT_CHECKS_LOG) 2>&1 || status=1; \
	wait $$sign_pid || status=1; \
	echo "project checks: $$( [ $$status -eq 0 ] && echo see || echo FAILED, see) $(PROJECT_CHECKS_LOG)"; \
	grep '^project check: ' $(PROJECT_CHECKS_LOG) || true; \
	exit $$status

# the project's own checks on the final database, each one run whatever the
# others gave, with a line of its result each
project-checks:
	@status=0; \
	for stage in place cts final; do \
	  db=$$(case $$stage in place) echo $(BUILD_DIR)/place/upt_placed.odb;; cts) echo $(BUILD_DIR)/cts/upt_cts.odb;; \
	    final) echo $(BUILD_DIR)/final/upt.odb;; esac); \
	  if $(MAKE) check-layout STAGE=$$stage LAYOUT_DB=$$db; then r=pass; else r=FAIL; status=1; fi; \
	  echo "project check: check-layout $$stage $$r"; \
	done; \
	for t in clock-report scan-sim four-state; do \
	  if $(MAKE) $$t LAYOUT_DB=$(BUILD_DIR)/final/upt.odb; then r=pass; else r=FAIL; status=1; fi; \
	  echo "project check: $$t $$r"; \
	done; \
	if $(MAKE) handoff; then r=pass; else r=FAIL; status=1; fi; echo "project check: handoff $$r"; \
	if $(MAKE) check-views; then r=pass; else r=FAIL; status=1; fi; echo "project check: check-views $$r"; \
	exit $$status

# project checks
# The bump feed points follow the power grid, so they are written again whenever
# the outline changes and committed with the grid that they match.
bumps: pdn
	BUMPS_TOML=$(BUILD_DIR)/pdn/upt.bumps.toml $(OPENROAD) scripts/bump_sources.tcl

bump-sources: bumps
	cp $(BUILD_DIR)/pdn/upt.bumps.toml signoff/upt.bumps.toml

LAYOUT_DB ?= $(BUILD_DIR)/final/upt.odb
STAGE ?= final

clock-report:
	LAYOUT_DB=$(LAYOUT_DB) $(OPENROAD) scripts/clock_report.tcl
	LAYOUT_DB=$(LAYOUT_DB) $(OPENROAD) scripts/clock_slew_tt.tcl

check-layout:
	LAYOUT_DB=$(LAYOUT_DB) STAGE=$(STAGE) $(OPENROAD) scripts/check_layout.tcl

scan-sim:
	python3 scripts/scan_shift_sim.py $(LAYOUT_DB) --jobs $(THREADS)

four-state:
	scripts/four_state_sim.sh

# gplace_checks seen to fail: a missing output delay and an unfixed macro must
# stop it, and the placed database as it is must pass
PLACED_DB ?= $(BUILD_DIR)/gplace/upt_gplaced.odb

gplace-checks-fail:
	PLACED_DB=$(PLACED_DB) TEST_OUT=$(BUILD_DIR)/gplace_checks_fail $(OPENROAD) tests/flow/gplace_checks_fail.tcl

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

count-vt:
	tclsh scripts/count_vt.tcl $(BUILD_DIR)/place/upt_placed.v

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place

# landing checks, as CI runs them
# Generated files must match their generators, the testbench, coverage and mutants
# run through sign-off, and the flow runs through global placement, where the early
# sign-off run and the floorplan check judge the database. The function checks
# and the flow share nothing, so they run side by side, the function checks on
# half as many threads as the flow.
CI_OUT := build/ci
CI_HALF := $(shell echo $$(( ($(THREADS) + 1) / 2 )))

ci:
	python3 model/test_model.py
	python3 scripts/gen_sine_table.py
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- rtl/upt_sine_table.v tests/cases
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) -j6 --output-sync ci-early ci-floorplan ci-layout ci-gplace-checks ci-scan ci-control
	CYCLES=400 scripts/four_state_sim.sh

ci-function:
	signoff run signoff/upt.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(CI_HALF)

ci-flow:
	$(MAKE) gplace THREADS=$(THREADS) GPLACE_TIMING_DRIVEN=0

# The checks of the placed database only read it, so they run side by side.
CI_DB := $(BUILD_DIR)/gplace/upt_gplaced.odb

ci-early:
	signoff run signoff/upt.toml --early $(CI_DB) --out $(CI_OUT)/early -j $(CI_HALF)

ci-floorplan:
	PLACED_DB=$(CI_DB) $(OPENROAD) scripts/check_floorplan.tcl

ci-layout:
	$(MAKE) check-layout STAGE=gplace LAYOUT_DB=$(CI_DB)

ci-gplace-checks:
	$(MAKE) gplace-checks-fail PLACED_DB=$(CI_DB)

ci-scan:
	$(MAKE) scan-sim LAYOUT_DB=$(CI_DB) THREADS=$(CI_HALF)

# control unit tests, the throughput rows among them
ci-control:
	CONTROL_OUT=$(CI_OUT)/control sh tests/unit/control/run.sh

# hand-off views for chip integration
include flow/handoff.mk
