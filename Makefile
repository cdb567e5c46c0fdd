DESIGN := lse_slice
BUILD := build/$(DESIGN)
CELLS := build/cells
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads 8
YOSYS := yosys
STAMP := python3 flow/stamp.py

RTL := $(wildcard rtl/*.sv)
SETUP := flow/lse_slice/setup.tcl
FLOW_LIB := $(wildcard flow/lib/*.tcl)
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc

# Settings taken from the command line, such as NUM_ROUND_UNITS=4 for a measurement, count as
# inputs of the stages that read them.
SYNTH_SETTINGS := NUM_ROUND_UNITS=$(NUM_ROUND_UNITS) ABC_DELAY_PS=$(ABC_DELAY_PS)
LAYOUT_SETTINGS := $(SYNTH_SETTINGS) DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS)

.PHONY: all cells synth floorplan global-place place cts route eco finish views picture picture-routed \
        ci-flow check-floorplan check-floorplan-selftest cells-report check-cells-selftest clean

all: finish views

# STAGE RUNNER
# A stage runs when the content of one of its inputs differs from the hash kept beside its output.
# $(call stage,NAME,OUTPUT,INPUTS,COMMAND,SETTINGS)
define stage
@mkdir -p $(BUILD)/logs
@if $(STAMP) check $(BUILD)/$(1).hash $(2) $(3) -- $(5); then \
  echo "$(1): inputs unchanged, $(2) kept"; \
else \
  rm -f $(BUILD)/$(1).hash; \
  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
  start=$$(date +%s); \
  if ! ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1; then tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
  $(STAMP) commit $(BUILD)/$(1).hash; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

# CELL LIST
CELL_LIST_INPUTS := flow/cells/cell_list.py flow/cells/icg_liberty.py \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_2*.lib) \
  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

cells:
	$(call stage,cells,$(CELLS)/dont_use.txt,$(CELL_LIST_INPUTS),\
	  python3 flow/cells/cell_list.py --platform $(PLATFORM_DIR) --out $(CELLS) && \
	  python3 flow/cells/icg_liberty.py --platform $(PLATFORM_DIR) --out $(CELLS)/icg_liberty,)

# SYNTHESIS
synth: cells
	$(call stage,synth,$(BUILD)/1_synth.v,$(RTL) flow/lse_slice/synth.tcl $(SETUP) $(CELLS)/dont_use.txt,\
	  $(YOSYS) -c flow/lse_slice/synth.tcl,$(SYNTH_SETTINGS))
	@cat $(BUILD)/synth_cells.txt

# FLOORPLAN, SCAN FLOPS, POWER GRID
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/lse_slice/floorplan.tcl flow/lse_slice/pins.tcl \
  flow/lse_slice/pdn.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) $(CELLS)/dont_use.txt

floorplan: synth
	$(call stage,floorplan,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),\
	  $(OPENROAD) flow/lse_slice/floorplan.tcl,$(LAYOUT_SETTINGS))

# PLACEMENT
PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/lse_slice/place.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC)

global-place: floorplan
	$(call stage,global_place,$(BUILD)/3_1_place_gp.odb,$(PLACE_INPUTS),\
	  env PLACE_GLOBAL_ONLY=1 $(OPENROAD) flow/lse_slice/place.tcl,$(LAYOUT_SETTINGS))

place: floorplan
	$(call stage,place,$(BUILD)/3_place.odb,$(PLACE_INPUTS),\
	  $(OPENROAD) flow/lse_slice/place.tcl,$(LAYOUT_SETTINGS))
	@cat $(BUILD)/reports/3_place.metrics

# CLOCK TREE
cts: place
	$(call stage,cts,$(BUILD)/4_cts.odb,$(BUILD)/3_place.odb flow/lse_slice/clock.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) $(SHIFT_SDC),\
	  $(OPENROAD) flow/lse_slice/clock.tcl && env CLOCK_PASS=func $(OPENROAD) flow/lse_slice/clock.tcl && \
	  env CLOCK_PASS=shift $(OPENROAD) flow/lse_slice/clock.tcl,$(LAYOUT_SETTINGS))

# ROUTING
# ROUTE_END_ITER=1 stops the detailed router after its first iteration, and ECO_REPAIR=0 makes the
# ECO stage report only; both count as inputs of their stages.
export ROUTE_END_ITER ECO_REPAIR FLOW_THREADS
route: cts
	$(call stage,route,$(BUILD)/5_route.odb,$(BUILD)/4_cts.odb flow/lse_slice/route.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC),\
	  $(OPENROAD) flow/lse_slice/route.tcl && env ROUTE_PASS=global $(OPENROAD) flow/lse_slice/route.tcl && \
	  env ROUTE_PASS=detail $(OPENROAD) flow/lse_slice/route.tcl,$(LAYOUT_SETTINGS) ROUTE_END_ITER=$(ROUTE_END_ITER))

# ECO ON THE ROUTED DATABASE
# Passes in processes of their own (eco.tcl): extraction, functional repair, shift-mode hold, the
# route of the changed nets with every other net held (eco_route.py), and the reports of the result
# in both modes.
ECO_PASS = env ECO_MODE=$(1) $(OPENROAD) flow/lse_slice/eco.tcl
eco: route
	$(call stage,eco,$(BUILD)/5_eco.odb,$(BUILD)/5_route.odb flow/lse_slice/eco.tcl flow/lse_slice/eco_route.py flow/lse_slice/eco_wires.py $(SETUP) $(FLOW_LIB) $(FUNC_SDC) $(SHIFT_SDC),\
	  $(call ECO_PASS,extract) && $(call ECO_PASS,func) && $(call ECO_PASS,shift) && \
	  openroad -python -exit flow/lse_slice/eco_route.py $(BUILD)/5_eco_placed.odb $(BUILD)/5_eco_first.odb $(BUILD)/reports/5_eco_first_drc.rpt && \
	  $(call ECO_PASS,extract_first) && $(call ECO_PASS,hold_func) && $(call ECO_PASS,hold_shift) && \
	  openroad -python -exit flow/lse_slice/eco_route.py $(BUILD)/5_eco_hold_placed.odb $(BUILD)/5_eco.odb $(BUILD)/reports/5_eco_drc.rpt && \
	  $(call ECO_PASS,report) && $(call ECO_PASS,report_shift),$(LAYOUT_SETTINGS) ECO_REPAIR=$(ECO_REPAIR))
	@cat $(BUILD)/reports/5_5_eco.metrics

# FILL, FINAL DATABASE AND GDS
# The SRAMs have abstracts only, so the GDS holds them as empty cells.
comma := ,
space := $(subst ,, )
KIT_LEFS := $(subst $(space),$(comma),$(strip $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef))
KIT_GDS := $(subst $(space),$(comma),$(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds))

finish: eco
	$(call stage,finish,$(BUILD)/6_final.gds,$(BUILD)/5_eco.odb flow/lse_slice/finish.tcl flow/gds.py $(SETUP) $(FLOW_LIB),\
	  $(OPENROAD) flow/lse_slice/finish.tcl && klayout -zz -rd input_def=$(BUILD)/6_final.def -rd lef_files=$(KIT_LEFS) \
	  -rd gds_files=$(KIT_GDS) -rd wires_file=$(BUILD)/6_final.wires -rd output_gds=$(BUILD)/6_final.gds -r flow/gds.py,$(LAYOUT_SETTINGS))

# HAND-OFF VIEWS
# The timing models need the SPEF of the first session; the SS and FF models are then written side
# by side, each in a session of its own with one corner loaded, and the stage fails if either fails.
VIEW_MODELS = { env VIEW_CORNER=SS $(OPENROAD) flow/lse_slice/views.tcl > $(BUILD)/logs/views_ss.log 2>&1 & ss=$$!; \
  env VIEW_CORNER=FF $(OPENROAD) flow/lse_slice/views.tcl > $(BUILD)/logs/views_ff.log 2>&1; ff=$$?; \
  wait $$ss; ss=$$?; cat $(BUILD)/logs/views_ss.log $(BUILD)/logs/views_ff.log; \
  test $$ss -eq 0 -a $$ff -eq 0; }
views: finish
	$(call stage,views,$(BUILD)/views/$(DESIGN).lef,$(BUILD)/6_final.odb flow/lse_slice/views.tcl $(SETUP) $(FLOW_LIB) $(FUNC_SDC) $(SHIFT_SDC),\
	  $(OPENROAD) flow/lse_slice/views.tcl && $(VIEW_MODELS),$(LAYOUT_SETTINGS))
	@# Every view is read back by the tool that consumes it; make views fails where one does not load.
	$(MAKE) views-check

# LAYOUT PICTURE
picture: place
	env PICTURE_DB=$(BUILD)/3_place.odb PICTURE_TSV=$(BUILD)/reports/3_place.tsv $(OPENROAD) flow/picture.tcl
	klayout -zz -rd input_tsv=$(BUILD)/reports/3_place.tsv -rd output_png=runs/$(DESIGN)_placed.png -r flow/picture.py

picture-routed: finish
	klayout -zz -rd input_gds=$(BUILD)/6_final.gds -rd input_def=$(BUILD)/6_final.def \
	  -rd output_png=runs/$(DESIGN)_routed.png -r flow/picture_routed.py

# CI: THROUGH GLOBAL PLACEMENT
ci-flow: global-place
	env CHECK_DB=$(BUILD)/3_1_place_gp.odb CHECK_SDC=$(FUNC_SDC) $(OPENROAD) flow/checks/ci_checks.tcl
	env CHECK_DB=$(BUILD)/3_1_place_gp.odb CHECK_SDC=$(SHIFT_SDC) CHECK_FREE_ENABLE=1 $(OPENROAD) flow/checks/ci_checks.tcl
	env CELL_REPORT_INPUT=$(BUILD)/3_1_place_gp.odb CELL_LIST=$(CELLS)/allowed.txt $(OPENROAD) flow/cells/cell_report.tcl

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK_DB ?= $(BUILD)/3_1_place_gp.odb

check-floorplan: $(if $(filter $(BUILD)/3_1_place_gp.odb,$(FLOORPLAN_CHECK_DB)),global-place)
	env CHECK_DB=$(FLOORPLAN_CHECK_DB) $(OPENROAD) flow/checks/floorplan_check.tcl

# Each case breaks one rule on the placed database and the check must then fail.
check-floorplan-selftest: $(if $(filter $(BUILD)/3_1_place_gp.odb,$(FLOORPLAN_CHECK_DB)),global-place)
	@for case in tests/cases/floorplan_*.tcl; do \
	  log=$(BUILD)/logs/selftest_$$(basename $$case .tcl).log; \
	  if env CHECK_DB=$(FLOORPLAN_CHECK_DB) CHECK_MUTATE=$$case $(OPENROAD) flow/checks/floorplan_check.tcl > $$log 2>&1; then \
	    echo "check-floorplan-selftest: $$case passed the check"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL' $$log; then echo "check-floorplan-selftest: $$case stopped without a verdict"; tail -n 3 $$log; exit 1; fi; \
	  echo "check-floorplan-selftest: $$case fails as it must:"; grep '^FAIL' $$log; \
	done

# CELL LIST REPORT
CELLS_REPORT_INPUT ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/3_place.odb $(BUILD)/3_1_place_gp.odb $(BUILD)/1_synth.v))

cells-report: cells
	env CELL_REPORT_INPUT=$(CELLS_REPORT_INPUT) CELL_LIST=$(CELLS)/allowed.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/cells/cell_report.tcl

# The clean case must pass, and the cases with a removed cell and with too much SLVT must fail.
check-cells-selftest: cells
	env CELL_REPORT_INPUT=tests/cases/cells_clean.v CELL_LIST=$(CELLS)/allowed.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/cells/cell_report.tcl
	! env CELL_REPORT_INPUT=tests/cases/cells_removed_cell.v CELL_LIST=$(CELLS)/allowed.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/cells/cell_report.tcl
	! env CELL_REPORT_INPUT=tests/cases/cells_slvt_heavy.v CELL_LIST=$(CELLS)/allowed.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) flow/cells/cell_report.tcl

clean:
	rm -rf $(BUILD) $(CELLS)

-include mk/*.mk
