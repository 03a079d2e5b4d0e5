# ondatra_chest build

TOP := ondatra_chest
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

# Kit, from the flow scripts' installation unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib

# Slow corner libraries: flip-flops LVT only, logic in every flavour
logic_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(call logic_libs,SS) $(MACRO_LIBS)
ALL_SLOW_LIBS := $(call logic_libs,SS) $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Fast and typical corner libraries, alike
FAST_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $(call logic_libs,FF) $(MACRO_LIBS)
TYPICAL_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(call logic_libs,TT) $(MACRO_LIBS)

# Design
RTL_FILES ?= $(shell tclsh scripts/rtl_files.tcl)
FUNC_SDC := constraints/$(TOP)_func.sdc
FAST_SDC := constraints/$(TOP)_fast.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
SDC_FILES := $(FUNC_SDC) $(FAST_SDC) $(SHIFT_SDC) constraints/$(TOP)_common.sdc

# Synthesis and the layout's setup repair time the 1.25 GHz grade, which meets the 1.1 GHz grade's
# budgets too, and hold is the same in every mode
FLOW_SDC ?= $(FAST_SDC)
# Synthesis and the layout stages read the flow's constraints alone, with the file that they source
FLOW_SDC_FILES = $(FLOW_SDC) constraints/$(TOP)_common.sdc
FLOW_DIR := flow/$(TOP)
FLOW_SETTINGS := $(FLOW_DIR)/setup.tcl
FLOW_COMMON := $(FLOW_SETTINGS) $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/spares.tcl

# Build folders
SYNTH_DIR := build/synth
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
CTS_DIR := build/cts
ROUTE_DIR := build/route
ROUTE_HOLD_DIR := build/route_hold
ECO_DIR := build/eco
ECO_FINAL_DIR := build/eco_final
FINAL_DIR := build/final
EQUIV_DIR := build/equivalence
SPARE_LIST := $(FLOORPLAN_DIR)/spares.txt
STAMP_DIR := build/stamps

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS RTL_FILES FUNC_SDC FAST_SDC SHIFT_SDC FLOW_SDC
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR CTS_DIR ROUTE_DIR ROUTE_HOLD_DIR FINAL_DIR EQUIV_DIR FLOW_DIR
export SYNTH_LIBS := $(SLOW_LIBS)
export PNR_LIBS := $(SLOW_LIBS)
export PNR_FAST_LIBS := $(FAST_LIBS)
export SYNTH_SDC := $(FLOW_SDC)
export DONT_USE_FILE := $(SYNTH_DIR)/dont_use.txt

# Rewrite a stamp only when the content of its inputs or its settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) inputs changed"; fi
endef

.PHONY: all synth unit-census floorplan place cts route final census census-bad clock-report clock-report-bad picture picture-final picture-spares equivalence equivalence-bad early check-floorplan check-floorplan-bad check-flow-bad scan-shift scan-shift-bad reset-four-state reset-four-state-bad assertions assertions-bad assertions-fit-bad macro-clock-check macro-clock-check-bad clean FORCE
all: place

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC_FILES) tools/synth.tcl tools/tools.mk scripts/dont_use.tcl \
  $(SYNTH_LIBS) $(ALL_SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PLATFORM_DIR)/config.mk

$(STAMP_DIR)/synth: FORCE | tools-present
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(THREADS) $(RTL_FILES) $(SYNTH_SDC))

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@echo "synth: deriving the dont-use list"
	@tclsh scripts/dont_use.tcl $(PLATFORM_DIR)/config.mk $(DONT_USE_FILE) $(ALL_SLOW_LIBS) > $(SYNTH_DIR)/dont_use.log
	@echo "synth: mapping $(TOP) at $(THREADS) threads"
	@time $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/area.rpt

synth: $(SYNTH_DIR)/$(TOP).v

# Cell census by unit, from a synthesis that keeps each unit in place
UNIT_CENSUS_DIR := build/unit_census

$(UNIT_CENSUS_DIR)/census.txt: $(SYNTH_DIR)/$(TOP).v tools/unit_census.tcl scripts/unit_census_table.tcl
	@mkdir -p $(@D)
	@echo "unit-census: synthesizing $(TOP) with each unit kept"
	@CENSUS_DIR=$(@D) $(UNIT_CENSUS_RUN) > $(@D)/census.log 2>&1 || { tail -30 $(@D)/census.log; exit 1; }
	@tclsh scripts/unit_census_table.tcl $(@D)/usage.rpt > $@
	@cat $@

unit-census: $(UNIT_CENSUS_DIR)/census.txt

# Floorplan, power grid, pins and scan swap
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/dont_use.txt $(FLOW_SDC_FILES) $(FLOW_COMMON) \
  $(addprefix $(FLOW_DIR)/,floorplan.tcl pdn.tcl scan_swap.tcl) \
  tools/tools.mk $(PNR_LIBS) $(PNR_FAST_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/floorplan: $(SYNTH_DIR)/$(TOP).v FORCE | tools-present
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(THREADS))

$(FLOORPLAN_DIR)/$(TOP).odb: $(STAMP_DIR)/floorplan
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	@echo "floorplan: $(TOP)"
	@time $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep "^floorplan:" $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# Global placement, scan stitch and detailed placement
PLACE_INPUTS := $(FLOORPLAN_DIR)/$(TOP).odb $(SYNTH_DIR)/dont_use.txt $(FLOW_SDC_FILES) $(FLOW_COMMON) \
  $(addprefix $(FLOW_DIR)/,place.tcl scan_stitch.tcl scan_chains.tcl clock_branches.tcl) \
  tools/tools.mk $(PNR_LIBS) $(PNR_FAST_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/place: $(FLOORPLAN_DIR)/$(TOP).odb FORCE | tools-present
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION) $(THREADS))

$(PLACE_DIR)/$(TOP).def: $(STAMP_DIR)/place
	@rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	@echo "place: $(TOP) at $(THREADS) threads"
	@time $(PNR_RUN) $(FLOW_DIR)/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep "^place:" $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(TOP).def

# Clock tree, early branches and repair at both corners
CTS_INPUTS := $(PLACE_DIR)/$(TOP).odb $(SYNTH_DIR)/dont_use.txt $(FLOW_SDC_FILES) $(FLOW_COMMON) \
  $(addprefix $(FLOW_DIR)/,cts.tcl cts_setup.tcl clock_branches.tcl scan_order.tcl scan_chains.tcl) $(PNR_HOOKS)/clock_tree.tcl \
  tools/tools.mk $(PNR_LIBS) $(PNR_FAST_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/cts: $(PLACE_DIR)/$(TOP).def FORCE | tools-present
	$(call stamp,$(CTS_INPUTS),$(PNR_VERSION) $(THREADS))

$(CTS_DIR)/$(TOP).def: $(STAMP_DIR)/cts
	@rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	@echo "cts: $(TOP) at $(THREADS) threads"
	@time $(PNR_RUN) $(FLOW_DIR)/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	@grep "^cts:" $(CTS_DIR)/cts.log

cts: $(CTS_DIR)/$(TOP).def

# Global route, repair, detailed route and fill
ROUTE_INPUTS := $(CTS_DIR)/$(TOP).odb $(SYNTH_DIR)/dont_use.txt $(FLOW_SDC_FILES) $(FLOW_COMMON) \
  $(addprefix $(FLOW_DIR)/,route.tcl route_setup.tcl cts_setup.tcl clock_branches.tcl) \
  tools/tools.mk $(PNR_LIBS) $(PNR_FAST_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PLATFORM_DIR)/rcx_patterns.rules

$(STAMP_DIR)/route: $(CTS_DIR)/$(TOP).def FORCE | tools-present
	$(call stamp,$(ROUTE_INPUTS),$(PNR_VERSION) $(THREADS))

$(ROUTE_DIR)/$(TOP).def: $(STAMP_DIR)/route
	@rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	@echo "route: $(TOP) at $(THREADS) threads"
	@time $(PNR_RUN) $(FLOW_DIR)/route.tcl > $(ROUTE_DIR)/route.log 2>&1 || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	@grep "^route:\|^global_route:\|^Total wire length =" $(ROUTE_DIR)/route.log

route: $(ROUTE_DIR)/$(TOP).def

# Hold repair on the extracted wires of the routed layout, and the changed nets routed again
ROUTE_HOLD_INPUTS := $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef $(SYNTH_DIR)/dont_use.txt $(FLOW_SDC_FILES) $(FLOW_COMMON) \
  $(addprefix $(FLOW_DIR)/,route_hold.tcl eco_procs.tcl route_setup.tcl cts_setup.tcl) \
  tools/tools.mk $(PNR_LIBS) $(PNR_FAST_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl

$(STAMP_DIR)/route_hold: $(ROUTE_DIR)/$(TOP).def FORCE | tools-present
	$(call stamp,$(ROUTE_HOLD_INPUTS),$(PNR_VERSION) $(THREADS))

$(ROUTE_HOLD_DIR)/$(TOP).def: $(STAMP_DIR)/route_hold
	@rm -rf $(ROUTE_HOLD_DIR) && mkdir -p $(ROUTE_HOLD_DIR)
	@echo "route-hold: $(TOP) at $(THREADS) threads"
	@time $(PNR_RUN) $(FLOW_DIR)/route_hold.tcl > $(ROUTE_HOLD_DIR)/route_hold.log 2>&1 || { tail -30 $(ROUTE_HOLD_DIR)/route_hold.log; exit 1; }
	@grep "^route_hold" $(ROUTE_HOLD_DIR)/route_hold.log

route-hold: $(ROUTE_HOLD_DIR)/$(TOP).def

.PHONY: route-hold

# Hold buffers by class: routed, after the hold repair on extracted wires, and after the ECO
HOLD_CENSUS = openroad -no_init -exit scripts/hold_census.tcl

hold-census: $(ROUTE_HOLD_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).def
	@for stage in $(ROUTE_DIR) $(ROUTE_HOLD_DIR) $(ECO_DIR); do \
	  echo "hold-census: $$stage/$(TOP).def"; \
	  HOLD_CENSUS_DEF=$$stage/$(TOP).def $(HOLD_CENSUS) > $$stage/hold_census.log 2>&1 || \
	    { tail -5 $$stage/hold_census.log; exit 1; }; \
	  grep "^hold_census:" $$stage/hold_census.log; \
	done

# Show the census failing on a layout with one hold buffer's output cut
hold-census-bad: $(ROUTE_DIR)/$(TOP).def
	@mkdir -p build/hold_census_bad
	@if HOLD_CENSUS_DEF=$(ROUTE_DIR)/$(TOP).def HOLD_CENSUS_FAULT=tests/cases/hold_census_cut_output.tcl \
	    $(HOLD_CENSUS) > build/hold_census_bad/census.log 2>&1; then \
	  tail -3 build/hold_census_bad/census.log; echo "hold-census-bad: the cut hold buffer passed, but it must fail"; exit 1; fi
	@grep "^hold_census: FAIL, 1 hold buffers" build/hold_census_bad/census.log || \
	  { tail -3 build/hold_census_bad/census.log; echo "hold-census-bad: failed, but not on the cut buffer"; exit 1; }
	@echo "hold-census-bad: tests/cases/hold_census_cut_output.tcl fails"

.PHONY: hold-census hold-census-bad

# Sign-off views: the routed DEF, and a GDS merged from the cells' own layouts. The kit has no
# layout of the SRAM, which stays an empty cell. A run-time copy of the kit's layer map names the
# LEF files by full path, since the kit's own names them from the DEF's folder.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
FINAL_INPUTS := $(ROUTE_HOLD_DIR)/$(TOP).def $(FLOW_DIR)/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/final: $(ROUTE_HOLD_DIR)/$(TOP).def FORCE
	$(call stamp,$(FINAL_INPUTS),$(shell klayout -v))

# Merge the GDS of DEF $(1) into folder $(2)
define merge_gds
	@rm -rf $(2) && mkdir -p $(2)
	@cp $(1) $(2)/$(TOP).def
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(KLAYOUT_TECH) > $(2)/asap7.lyt
	@klayout -zz -rd lyt=$(2)/asap7.lyt -rd design_def=$(2)/$(TOP).def -rd "cell_gds=$(CELL_GDS)" \
	  -rd "empty_cells=fakeram_.*" -rd output=$(2)/$(TOP).gds -r $(FLOW_DIR)/merge_gds.py > $(2)/merge_gds.log 2>&1 || \
	  { tail -20 $(2)/merge_gds.log; exit 1; }
	@grep "^merge_gds:" $(2)/merge_gds.log
endef

$(FINAL_DIR)/$(TOP).gds: $(STAMP_DIR)/final
	$(call merge_gds,$(ROUTE_HOLD_DIR)/$(TOP).def,$(FINAL_DIR))

final: $(FINAL_DIR)/$(TOP).gds

# Clock tree report on the routed layout, in each mode at each corner
CLOCK_REPORT_DIR := build/clock_report
CLOCK_REPORT_SOURCE ?= $(FINAL_DIR)/$(TOP).def $(ROUTE_HOLD_DIR)/$(TOP).spef
CLOCK_REPORT = CLOCK_REPORT_DEF=$(word 1,$(CLOCK_REPORT_SOURCE)) CLOCK_REPORT_SPEF=$(word 2,$(CLOCK_REPORT_SOURCE)) \
  CLOCK_REPORT_LIBS_SS="$(SLOW_LIBS)" CLOCK_REPORT_LIBS_TT="$(TYPICAL_LIBS)" CLOCK_REPORT_LIBS_FF="$(FAST_LIBS)" \
  openroad -no_init -exit scripts/clock_report.tcl

clock-report: $(FINAL_DIR)/$(TOP).gds
	@rm -rf $(CLOCK_REPORT_DIR) && mkdir -p $(CLOCK_REPORT_DIR)
	@echo "clock-report: func, fast and shift modes at SS, TT and FF"
	@for mode in func fast shift; do \
	  { status=0; CLOCK_REPORT_MODE=$$mode CLOCK_REPORT_SDC=constraints/$(TOP)_$$mode.sdc CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) \
	    $(CLOCK_REPORT) > $(CLOCK_REPORT_DIR)/$$mode.log 2>&1 || status=$$?; echo $$status > $(CLOCK_REPORT_DIR)/$$mode.status; } & \
	done; wait
	@status=0; for mode in func fast shift; do \
	  grep "^clock_report:" $(CLOCK_REPORT_DIR)/$$mode.log || tail -5 $(CLOCK_REPORT_DIR)/$$mode.log; \
	  test "$$(cat $(CLOCK_REPORT_DIR)/$$mode.status)" = 0 || status=1; \
	done; exit $$status

# Show the clock report failing on each known fault, at the section that the fault names
clock-report-bad: $(FINAL_DIR)/$(TOP).gds
	@for fault in tests/cases/clock_report_*.tcl; do \
	  expected=$$(sed -n 's/^set expected_failure //p' $$fault); \
	  folder=build/clock_report_bad/$$(basename $$fault .tcl); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if CLOCK_REPORT_MODE=func CLOCK_REPORT_SDC=$(FUNC_SDC) CLOCK_REPORT_DIR=$$folder CLOCK_REPORT_FAULT=$$fault \
	      $(CLOCK_REPORT) > $$folder/report.log 2>&1; then \
	    echo "clock-report-bad: $$fault passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^clock_report: func .* $$expected FAIL" $$folder/report.log || \
	    { echo "clock-report-bad: $$fault did not fail at $$expected"; tail -5 $$folder/report.log; exit 1; }; \
	  echo "clock-report-bad: $$fault fails: $$(grep -m1 "^clock_report: func .* $$expected FAIL" $$folder/report.log)"; \
	done

# Layout picture
$(STAMP_DIR)/picture: $(PLACE_DIR)/$(TOP).def FORCE
	$(call stamp,$(PLACE_DIR)/$(TOP).def $(FLOW_DIR)/picture.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),)

$(PLACE_DIR)/$(TOP).png: $(STAMP_DIR)/picture
	@PICTURE_DEF=$(PLACE_DIR)/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@test -s $@ && echo "picture: $@"

picture: $(PLACE_DIR)/$(TOP).png

# Small picture of the routed layout for the README
$(FINAL_DIR)/$(TOP)_small.png: $(FINAL_DIR)/$(TOP).gds $(FLOW_DIR)/picture.tcl
	@PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	@test -s $@ && echo "picture: $@"

picture-final: $(FINAL_DIR)/$(TOP)_small.png

# Small picture of the kit update ECO's GDS, the tape-out database, with the spare clusters framed,
# for the README
$(ECO_FINAL_DIR)/$(TOP)_spares.png: $(ECO_FINAL_DIR)/$(TOP).gds $(SPARE_LIST) scripts/picture_spares.py
	@klayout -zz -rd gds=$(ECO_FINAL_DIR)/$(TOP).gds -rd spares=$(SPARE_LIST) -rd units=1000 -rd output=$@ -rd pixels=700 \
	  -r scripts/picture_spares.py > $(ECO_FINAL_DIR)/picture_spares.log 2>&1 || { tail -10 $(ECO_FINAL_DIR)/picture_spares.log; exit 1; }
	@grep "^picture_spares:" $(ECO_FINAL_DIR)/picture_spares.log

picture-spares: $(ECO_FINAL_DIR)/$(TOP)_spares.png

# Equivalence of the placed netlist with the RTL
EQUIV_INPUTS := $(PLACE_DIR)/$(TOP)_functional.v $(SYNTH_DIR)/$(TOP).v $(RTL_FILES) $(EQUIV_SCRIPT) tools/tools.mk $(SYNTH_LIBS)

$(STAMP_DIR)/equivalence: $(PLACE_DIR)/$(TOP).def FORCE | tools-present
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION) $(THREADS))

$(EQUIV_DIR)/pass: $(STAMP_DIR)/equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	@time $(EQUIV_RUN)
	@touch $@

equivalence: $(EQUIV_DIR)/pass

# Show the equivalence check failing on a netlist with one gate changed
equivalence-bad: $(PLACE_DIR)/$(TOP).def | tools-present
	@rm -rf build/equivalence_bad && mkdir -p build/equivalence_bad
	@sed -f tests/cases/equivalence_gate_swap.sed $(PLACE_DIR)/$(TOP)_functional.v > build/equivalence_bad/netlist.v
	@! cmp -s $(PLACE_DIR)/$(TOP)_functional.v build/equivalence_bad/netlist.v || { echo "equivalence-bad: the fault changed nothing"; exit 1; }
	@status=0; EQUIV_NETLIST=equivalence_bad/netlist.v EQUIV_OUT=equivalence_bad/run $(EQUIV_RUN) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "equivalence-bad: exit $$status, but the changed netlist must be found unequal (1)"; exit 1; fi; \
	  echo "equivalence-bad: tests/cases/equivalence_gate_swap.sed found unequal"

# Early sign-off on the placed layout
early: $(PLACE_DIR)/$(TOP).def
	@test -f $(SIGNOFF_CONFIG) || { echo "early: $(SIGNOFF_CONFIG) missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out build/signoff_early -j $(THREADS)

# Floorplan and scan targets
CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

CHECK_INPUTS = CHECK_SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v CHECK_PLACE_DEF=$(PLACE_DIR)/$(TOP).def \
  CHECK_SETTINGS=$(FLOW_SETTINGS)

check-floorplan: $(PLACE_DIR)/$(TOP).def
	$(CHECK_INPUTS) $(CHECK_FLOORPLAN)

# Show the check failing on each known fault, at the check that the fault names
check-floorplan-bad: $(PLACE_DIR)/$(TOP).def
	@for fault in tests/cases/floorplan_*.tcl; do \
	  expected=$$(sed -n 's/^set expected_failure //p' $$fault); \
	  if $(CHECK_INPUTS) CHECK_FAULT=$$fault $(CHECK_FLOORPLAN) > build/check_bad.log 2>&1; then \
	    echo "check-floorplan-bad: $$fault passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^check: $$expected FAIL" build/check_bad.log || \
	    { echo "check-floorplan-bad: $$fault did not fail at $$expected"; tail -5 build/check_bad.log; exit 1; }; \
	  echo "check-floorplan-bad: $$fault fails at $$(grep "^check: $$expected FAIL" build/check_bad.log)"; \
	done

# Constraints of every mode on a layout: every endpoint constrained and every register clocked, at
# SS and FF. Each mode and corner runs in a session of its own.
MODES_DIR := build/check_modes
MODES_CORNERS := SS FF
MODES_LIBS_SS := $(SLOW_LIBS)
MODES_LIBS_FF := $(FAST_LIBS)
MODES_CHECK = openroad -no_init -exit scripts/check_modes.tcl

# Check layout $(1) from DEF $(2) and SPEF $(3) (none before routing) in folder $(4), with the shift
# mode's constraints from $(5)
define check_modes_run
	@test -s $(2) || { echo "check-modes: $(2) missing"; exit 1; }
	@test -z "$(3)" || test -s $(3) || { echo "check-modes: $(3) missing"; exit 1; }
	@mkdir -p $(4)
	@for mode in func fast shift; do \
	  sdc=constraints/$(TOP)_$$mode.sdc; test $$mode != shift || sdc=$(5); \
	  for corner in $(MODES_CORNERS); do \
	    log=$(4)/$(1)_$${mode}_$$corner.log; \
	    { status=0; MODES_LAYOUT=$(1) MODES_MODE=$$mode MODES_CORNER=$$corner MODES_SDC=$$sdc MODES_DEF=$(2) MODES_SPEF=$(3) \
	        MODES_LIBS="$$(if [ $$corner = SS ]; then echo $(MODES_LIBS_SS); else echo $(MODES_LIBS_FF); fi)" \
	        MODES_DIR=$(4) $(MODES_CHECK) > $$log 2>&1 || status=$$?; echo $$status > $${log%.log}.status; } & \
	  done; \
	done; wait
	@status=0; for mode in func fast shift; do \
	  for corner in $(MODES_CORNERS); do \
	    log=$(4)/$(1)_$${mode}_$$corner.log; \
	    grep "^check_modes:" $$log || tail -5 $$log; \
	    test "$$(cat $${log%.log}.status)" = 0 && grep -q "^check_modes: .* PASS$$" $$log || status=1; \
	  done; \
	done; \
	if [ $$status != 0 ]; then echo "check-modes: FAIL on $(1)"; exit 1; fi; \
	echo "check-modes: $(1) PASS in func, fast and shift at $(MODES_CORNERS)"
endef

# Placed layout
check-modes: $(PLACE_DIR)/$(TOP).def
	@rm -rf $(MODES_DIR)/placed
	$(call check_modes_run,placed,$(PLACE_DIR)/$(TOP).def,,$(MODES_DIR)/placed,$(SHIFT_SDC))

# Routed frozen block and kit update ECO
check-modes-routed: $(FINAL_DIR)/$(TOP).gds $(ECO_FINAL_DIR)/$(TOP).gds
	@rm -rf $(MODES_DIR)/routed
	$(call check_modes_run,frozen,$(FINAL_DIR)/$(TOP).def,$(ROUTE_HOLD_DIR)/$(TOP).spef,$(MODES_DIR)/routed,$(SHIFT_SDC))
	$(call check_modes_run,eco,$(ECO_FINAL_DIR)/$(TOP).def,$(ECO_DIR)/$(TOP).spef,$(MODES_DIR)/routed,$(SHIFT_SDC))

# Show the check failing on the placed layout where the shift mode holds scan_en at 1
check-modes-bad: $(PLACE_DIR)/$(TOP).def
	@rm -rf $(MODES_DIR)/bad && mkdir -p $(MODES_DIR)
	@if $(MAKE) --no-print-directory check-modes-held > $(MODES_DIR)/bad.log 2>&1; then \
	  echo "check-modes-bad: tests/cases/modes_scan_en_held.sdc passed, but it must fail"; exit 1; fi
	@grep -q "^check_modes: placed shift SS .* unconstrained or unclocked FAIL" $(MODES_DIR)/bad/placed_shift_SS.log || \
	  { tail -5 $(MODES_DIR)/bad.log; echo "check-modes-bad: failed, but not on the shift mode's endpoints"; exit 1; }
	@echo "check-modes-bad: tests/cases/modes_scan_en_held.sdc fails: $$(grep -m1 "FAIL" $(MODES_DIR)/bad/placed_shift_SS.log)"

check-modes-held:
	$(call check_modes_run,placed,$(PLACE_DIR)/$(TOP).def,,$(MODES_DIR)/bad,tests/cases/modes_scan_en_held.sdc)

.PHONY: check-modes check-modes-routed check-modes-bad check-modes-held

# Spare cells at each stage, counted apart from the design's cells
SPARE_CENSUS = openroad -no_init -exit scripts/spare_census.tcl
SPARE_STAGES := place:$(PLACE_DIR) cts:$(CTS_DIR) route_hold:$(ROUTE_HOLD_DIR) eco:$(ECO_DIR)

spare-census: $(ECO_DIR)/$(TOP).def
	@for entry in $(SPARE_STAGES); do \
	  stage=$${entry%%:*}; folder=$${entry#*:}; \
	  used=""; \
	  echo "spare-census: $$folder/$(TOP).def"; \
	  SPARE_DEF=$$folder/$(TOP).def SPARE_LIST=$(SPARE_LIST) SPARE_STAGE=$$stage SPARE_USED=$$used $(SPARE_CENSUS) > $$folder/spare_census.log 2>&1 || \
	    { grep "^spare" $$folder/spare_census.log || tail -5 $$folder/spare_census.log; exit 1; }; \
	  grep "^spare_census:" $$folder/spare_census.log; \
	done

# Show the census failing on a layout with one spare removed
spare-census-bad: $(PLACE_DIR)/$(TOP).def
	@mkdir -p build/spare_census_bad
	@if SPARE_DEF=$(PLACE_DIR)/$(TOP).def SPARE_LIST=$(SPARE_LIST) SPARE_STAGE=place SPARE_FAULT=tests/cases/spare_census_removed.tcl \
	    $(SPARE_CENSUS) > build/spare_census_bad/census.log 2>&1; then \
	  tail -3 build/spare_census_bad/census.log; echo "spare-census-bad: the removed spare passed, but it must fail"; exit 1; fi
	@grep -q "^spares: place: spare_.* is missing" build/spare_census_bad/census.log || \
	  { tail -5 build/spare_census_bad/census.log; echo "spare-census-bad: failed, but not on the removed spare"; exit 1; }
	@echo "spare-census-bad: tests/cases/spare_census_removed.tcl fails: $$(grep -m1 "is missing" build/spare_census_bad/census.log)"

.PHONY: spare-census spare-census-bad

# Show the flow stopping on each known fault of its inputs: a constraint that matches nothing,
# an unconstrained endpoint, overlapping SRAMs and an unconnected supply
check-flow-bad: $(SYNTH_DIR)/$(TOP).v
	@for fault in tests/cases/flow_*; do \
	  case $$fault in \
	    *.sdc) setting="FLOW_SDC=$$fault" ;; \
	    *_settings.tcl) setting="FLOW_FAULT_SETTINGS=$$fault" ;; \
	    *_layout.tcl) setting="FLOW_FAULT_LAYOUT=$$fault" ;; \
	  esac; \
	  expected=$$(sed -n 's/^# Expected error: //p' $$fault); \
	  folder=build/flow_bad/$$(basename $$fault | sed 's/[.].*//'); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if env $$setting FLOORPLAN_DIR=$$folder $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl > $$folder/floorplan.log 2>&1; then \
	    echo "check-flow-bad: $$fault passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$folder/floorplan.log || \
	    { echo "check-flow-bad: $$fault failed without '$$expected'"; tail -5 $$folder/floorplan.log; exit 1; }; \
	  echo "check-flow-bad: $$fault stops the flow: $$(grep -m1 "$$expected" $$folder/floorplan.log)"; \
	done

# Scan shift through every chain of the routed netlist, or of the placed one where no routing
# has followed the last placement. The check builds nothing and fails on a missing input.
SCAN_DIR := build/scan_shift
# The chains are stitched by location at placement and ordered by clock leaf after the tree is built.
ROUTED_SCAN = $(shell test $(ROUTE_HOLD_DIR)/$(TOP).v -nt $(PLACE_DIR)/scan_chains.txt && echo routed)
SCAN_NETLIST = $(if $(ROUTED_SCAN),$(ROUTE_HOLD_DIR)/$(TOP).v,$(PLACE_DIR)/$(TOP).v)
SCAN_CHAIN_FILE = $(if $(ROUTED_SCAN),$(CTS_DIR)/scan_chains.txt,$(PLACE_DIR)/scan_chains.txt)
SCAN_CHAINS := 16
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
# The project's own models of the clock gate cells stand in for the kit's
GATE_MODEL_CELLS := ICGx2_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
SCAN_MODELS := $(foreach cell,$(GATE_MODEL_CELLS),model/$(cell).sv) model/fakeram_256x128.sv

# Run the scan shift bench on netlist $(1) in folder $(2), leaving the exit status last in its log
define scan_shift_run
	@test -s $(1) || { echo "scan-shift: $(1) missing"; exit 1; }
	@test -s $(SCAN_CHAIN_FILE) || { echo "scan-shift: $(SCAN_CHAIN_FILE) missing"; exit 1; }
	@echo "scan-shift: chains of $(SCAN_CHAIN_FILE)"
	@tclsh scripts/scan_chain_args.tcl $(SCAN_CHAIN_FILE) $(2)/chains.args $(SCAN_CHAINS)
	@tclsh scripts/cell_models.tcl $(2)/cells.v "$(GATE_MODEL_CELLS)" $(KIT_CELL_MODELS)
	@echo "scan-shift: simulating $(1)"
	@{ timeout 600 $(call sim_run,ondatra_scan_shift_tb,$(SIM_GATE_OPTIONS) $$(cat $(2)/chains.args) \
	    $(2)/cells.v $(SCAN_MODELS) $(1) tb/ondatra_scan_shift_tb.sv) 2>&1; echo "exit $$?"; } | \
	  tee $(2)/run.log | grep --line-buffered "^scan-shift:" || true
endef

scan-shift: | simulator-present
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR))
	@test "$$(tail -1 $(SCAN_DIR)/run.log)" = "exit 0" && grep -q "^scan-shift: PASS" $(SCAN_DIR)/run.log || \
	  { grep -v "warning" $(SCAN_DIR)/run.log | tail -10; echo "scan-shift: FAIL"; exit 1; }

# Show the scan shift failing on a netlist with one chain cut
scan-shift-bad: | simulator-present
	@rm -rf build/scan_shift_bad && mkdir -p build/scan_shift_bad
	@test -s $(SCAN_NETLIST) || { echo "scan-shift-bad: $(SCAN_NETLIST) missing"; exit 1; }
	@sed -f tests/cases/scan_shift_cut_link.sed $(SCAN_NETLIST) > build/scan_shift_bad/$(TOP).v
	@! cmp -s $(SCAN_NETLIST) build/scan_shift_bad/$(TOP).v || { echo "scan-shift-bad: the fault changed nothing"; exit 1; }
	$(call scan_shift_run,build/scan_shift_bad/$(TOP).v,build/scan_shift_bad)
	@test "$$(tail -1 build/scan_shift_bad/run.log)" != "exit 0" || { echo "scan-shift-bad: the cut chain passed, but it must fail"; exit 1; }
	@grep -q "scan-shift: FAIL, 1 of $(SCAN_CHAINS) chains" build/scan_shift_bad/run.log || \
	  { grep -v "warning" build/scan_shift_bad/run.log | tail -10; echo "scan-shift-bad: failed, but not on exactly one chain"; exit 1; }
	@echo "scan-shift-bad: tests/cases/scan_shift_cut_link.sed fails on one chain"

# Four-state RTL run from unknown registers through both resets, idle and with traffic
RESET_DIR := build/reset_four_state
RESET_MODELS := model/fakeram_256x128.sv $(foreach cell,$(GATE_MODEL_CELLS),model/$(cell).sv)
RESET_RUNS := idle:1:400 traffic:2:800

# Run the reset bench on RTL files $(1) in folder $(2), leaving each run's exit status last in its log
define reset_four_state_run
	@for run in $(RESET_RUNS); do \
	  IFS=: read test seed cycles <<< "$$run"; \
	  echo "reset-four-state: run $$test"; \
	  { timeout 300 $(call sim_run,ondatra_reset_tb,$(1) $(RESET_MODELS) tb/ondatra_reset_tb.sv \
	      +test=$$test +seed=$$seed +cycles=$$cycles) 2>&1; echo "exit $$?"; } | \
	    tee $(2)/$$test.log | grep --line-buffered "^reset-four-state:" || true; \
	done
endef

reset-four-state: | simulator-present
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	$(call reset_four_state_run,$(RTL_FILES),$(RESET_DIR))
	@for run in $(RESET_RUNS); do \
	  log=$(RESET_DIR)/$${run%%:*}.log; \
	  test "$$(tail -1 $$log)" = "exit 0" && grep -q "^reset-four-state: PASS" $$log || \
	    { grep -v "warning" $$log | tail -10; echo "reset-four-state: FAIL in $$log"; exit 1; }; \
	done

# Show the reset run failing on RTL with the ingress state reset removed
reset-four-state-bad: | simulator-present
	@rm -rf build/reset_four_state_bad && mkdir -p build/reset_four_state_bad
	@sed -f tests/cases/reset_four_state_no_state_reset.sed rtl/ondatra_ingress.sv > build/reset_four_state_bad/ondatra_ingress.sv
	@! cmp -s rtl/ondatra_ingress.sv build/reset_four_state_bad/ondatra_ingress.sv || \
	  { echo "reset-four-state-bad: the fault changed nothing"; exit 1; }
	$(call reset_four_state_run,$(subst rtl/ondatra_ingress.sv,build/reset_four_state_bad/ondatra_ingress.sv,$(RTL_FILES)),build/reset_four_state_bad)
	@for run in $(RESET_RUNS); do \
	  log=build/reset_four_state_bad/$${run%%:*}.log; \
	  test "$$(tail -1 $$log)" != "exit 0" || { echo "reset-four-state-bad: $$log passed, but it must fail"; exit 1; }; \
	  grep -q "reset-four-state: FAIL, [0-9]* errors" $$log || \
	    { grep -v "warning" $$log | tail -10; echo "reset-four-state-bad: $$log failed without a bench error"; exit 1; }; \
	  echo "reset-four-state-bad: $$log fails: $$(grep -m1 -o "reset-four-state: FAIL, [0-9]* errors" $$log)"; \
	done

# RTL assertions checked in the simulator over the bench's locked runs, which the sign-off command
# builds without them. Give ASSERT_RTL_FILES and ASSERT_DIR to run a patched copy of the design.
ASSERT_DIR ?= build/assertions
ASSERT_RTL_FILES ?= $(RTL_FILES)
ASSERT_BENCH_FILES ?= $(RESET_MODELS) model/ondatra_chest_model.sv tb/ondatra_chest_tb.sv
ASSERT_RUNS ?= workload:1 backpressure:2 config:3 shapes_a:4 shapes_b:5 sideband:6 resets:7 sweep_copy:8 sweep_status:9 counter_clear:10
ASSERT_SECONDS ?= 60

assertions: | simulator-present
	@rm -rf $(ASSERT_DIR) && mkdir -p $(ASSERT_DIR)
	@failed=""; \
	for run in $(ASSERT_RUNS); do \
	  IFS=: read test seed <<< "$$run"; \
	  log=$(ASSERT_DIR)/$$test.log; \
	  echo "assertions: run $$test, seed $$seed"; \
	  start=$$EPOCHREALTIME; \
	  status=0; \
	  timeout $(ASSERT_SECONDS) $(call sim_run,ondatra_chest_tb,$(SIM_ASSERT_OPTIONS) $(ASSERT_RTL_FILES) $(ASSERT_BENCH_FILES) \
	    +test=$$test +seed=$$seed) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
	  fired=$$(grep -c -F '$(SIM_ASSERT_FAILED)' $$log || true); \
	  if [ $$status = 124 ]; then \
	    result="did not finish within $(ASSERT_SECONDS) s"; \
	  elif [ $$fired != 0 ]; then \
	    result="$$fired assertion failures, the first at $$(grep -m1 -F '$(SIM_ASSERT_FAILED)' $$log | grep -o '[^ ]*\.sv:[0-9]*')"; \
	  elif grep -q -e "^BENCH FAIL" -e "MISMATCH" -e "^$(SIM_ERROR_LINE)" $$log; then \
	    result="bench error: $$(grep -m1 -e "^BENCH FAIL" -e "MISMATCH" -e "^$(SIM_ERROR_LINE)" $$log)"; \
	  elif ! grep -q -x "BENCH PASS" $$log; then \
	    result="no BENCH PASS line"; \
	  elif [ $$status != 0 ]; then \
	    result="exit status $$status"; \
	  else \
	    result=""; \
	  fi; \
	  if [ -n "$$result" ]; then \
	    echo "assertions: $$test FAIL after $$seconds s, $$result ($$log)"; \
	    failed="$$failed $$test"; \
	  else \
	    echo "assertions: $$test PASS in $$seconds s"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "assertions: FAIL in$$failed"; exit 1; fi; \
	echo "assertions: PASS, $(words $(ASSERT_RUNS)) runs without a failed assertion"

# Directed handshake tests of the ingress and egress rules, one run each. A test fails on its own
# failure line, an error or failed assertion, a missing pass line, a time-out or a bad exit status.
DIRECTED_DIR ?= build/directed
DIRECTED_TESTS ?= dmrs_gap commit_start stall_cost
DIRECTED_RTL_FILES ?= $(RTL_FILES)
DIRECTED_SECONDS := 60

directed: | simulator-present
	@rm -rf $(DIRECTED_DIR) && mkdir -p $(DIRECTED_DIR)
	@failed=""; \
	for test in $(DIRECTED_TESTS); do \
	  log=$(DIRECTED_DIR)/$$test.log; \
	  start=$$EPOCHREALTIME; \
	  status=0; \
	  timeout $(DIRECTED_SECONDS) $(call sim_run,ondatra_directed_tb,$(SIM_ASSERT_OPTIONS) $(DIRECTED_RTL_FILES) $(RESET_MODELS) \
	    tb/ondatra_directed_tb.sv +test=$$test) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
	  if [ $$status = 124 ]; then \
	    result="did not finish within $(DIRECTED_SECONDS) s"; \
	  elif grep -q "^DIRECTED FAIL" $$log; then \
	    result="$$(grep -m1 "^DIRECTED FAIL" $$log | sed "s/^DIRECTED FAIL: //")"; \
	  elif grep -q -F '$(SIM_ASSERT_FAILED)' $$log; then \
	    result="failed assertion at $$(grep -m1 -F '$(SIM_ASSERT_FAILED)' $$log | grep -o '[^ ]*\.sv:[0-9]*')"; \
	  elif grep -q "^$(SIM_ERROR_LINE)" $$log; then \
	    result="$$(grep -m1 "^$(SIM_ERROR_LINE)" $$log)"; \
	  elif ! grep -q -x "DIRECTED PASS" $$log; then \
	    result="no DIRECTED PASS line"; \
	  elif [ $$status != 0 ]; then \
	    result="exit status $$status"; \
	  else \
	    result=""; \
	  fi; \
	  if [ -n "$$result" ]; then \
	    echo "directed: $$test FAIL after $$seconds s, $$result ($$log)"; \
	    failed="$$failed $$test"; \
	  else \
	    echo "directed: $$test PASS in $$seconds s"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "directed: FAIL in$$failed"; exit 1; fi; \
	echo "directed: PASS, $(words $(DIRECTED_TESTS)) tests"

# Show each directed test failing on the fault of the RTL that it was written for. Each case names
# the RTL file that it changes and the test that must fail.
DIRECTED_BAD_DIR := build/directed_bad

directed-bad: | simulator-present
	@rm -rf $(DIRECTED_BAD_DIR)
	@for fault in tests/cases/directed_*.sed; do \
	  name=$$(basename $$fault .sed); \
	  file=$$(sed -n 's/^# File: //p' $$fault); \
	  test=$$(sed -n 's/^# Expected failure: //p' $$fault); \
	  test -n "$$file" -a -n "$$test" || { echo "directed-bad: $$fault names no file or test"; exit 1; }; \
	  folder=$(DIRECTED_BAD_DIR)/$$name; \
	  mkdir -p $$folder/rtl; \
	  sed -f $$fault $$file > $$folder/$$file; \
	  ! cmp -s $$file $$folder/$$file || { echo "directed-bad: $$fault changed nothing in $$file"; exit 1; }; \
	  if $(MAKE) --no-print-directory directed DIRECTED_DIR=$$folder/runs DIRECTED_TESTS=$$test \
	      DIRECTED_RTL_FILES="$$(echo $(RTL_FILES) | sed "s|$$file|$$folder/$$file|")" > $$folder/directed.log 2>&1; then \
	    echo "directed-bad: $$fault passed $$test, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^directed: $$test FAIL" $$folder/directed.log || \
	    { tail -5 $$folder/directed.log; echo "directed-bad: $$fault did not fail in $$test"; exit 1; }; \
	  echo "directed-bad: $$fault fails: $$(grep -m1 "^directed: $$test FAIL" $$folder/directed.log)"; \
	done

.PHONY: directed directed-bad

# Show the assertion run failing on the grid build's slot check where grid_ready no longer waits
# for a free slot. The workload bench still passes with this fault, so only the assertion finds it.
ASSERT_BAD_DIR := build/assertions_bad
ASSERT_SLOT_CHECK := assert (!(anchor_valid && arrival_first && slot_busy[arrival_slot]));

assertions-bad: | simulator-present
	@rm -rf $(ASSERT_BAD_DIR) && mkdir -p $(ASSERT_BAD_DIR)/rtl
	@sed -f tests/cases/assertions_grid_slot.sed rtl/ondatra_grid.sv > $(ASSERT_BAD_DIR)/rtl/ondatra_grid.sv
	@! cmp -s rtl/ondatra_grid.sv $(ASSERT_BAD_DIR)/rtl/ondatra_grid.sv || \
	  { echo "assertions-bad: the fault changed nothing"; exit 1; }
	@line=$$(grep -n -F '$(ASSERT_SLOT_CHECK)' rtl/ondatra_grid.sv | cut -d: -f1); \
	test -n "$$line" || { echo "assertions-bad: the slot check is missing from rtl/ondatra_grid.sv"; exit 1; }; \
	if $(MAKE) --no-print-directory assertions ASSERT_DIR=$(ASSERT_BAD_DIR)/runs \
	    ASSERT_RTL_FILES="$(subst rtl/ondatra_grid.sv,$(ASSERT_BAD_DIR)/rtl/ondatra_grid.sv,$(RTL_FILES))"; then \
	  echo "assertions-bad: the faulty grid build passed, but it must fail"; exit 1; \
	fi; \
	log=$(ASSERT_BAD_DIR)/runs/workload.log; \
	fired=$$(grep -F '$(SIM_ASSERT_FAILED)' $$log | grep -c -F "$(ASSERT_BAD_DIR)/rtl/ondatra_grid.sv:$$line:" || true); \
	test "$$fired" != 0 || \
	  { grep -v "warning" $$log | tail -10; echo "assertions-bad: workload failed, but not on the slot check at line $$line"; exit 1; }; \
	echo "assertions-bad: workload fails on the slot check at line $$line of the grid build ($$fired times), and the bench prints $$(grep -m1 "^BENCH" $$log)"

# Gated clock edges of every SRAM macro against its accesses over the workload run. Give
# MACRO_CLOCK_FAULT to compile a fault file in, and MACRO_CLOCK_DIR to keep its run apart.
MACRO_CLOCK_DIR ?= build/macro_clock_check
MACRO_CLOCK_FAULT ?=
MACRO_CLOCK_MONITOR := tb/ondatra_macro_clock_monitor.sv
MACRO_CLOCK_MACROS := 10
MACRO_CLOCK_SECONDS := 300

macro-clock-check: | simulator-present
	@rm -rf $(MACRO_CLOCK_DIR) && mkdir -p $(MACRO_CLOCK_DIR)
	@log=$(MACRO_CLOCK_DIR)/workload.log; \
	echo "macro-clock-check: run workload, seed 1$(if $(MACRO_CLOCK_FAULT), with $(MACRO_CLOCK_FAULT))"; \
	status=0; \
	timeout $(MACRO_CLOCK_SECONDS) $(call sim_run,ondatra_chest_tb,$(SIM_ASSERT_OPTIONS) $(RTL_FILES) $(RESET_MODELS) \
	  model/ondatra_chest_model.sv tb/ondatra_chest_tb.sv $(MACRO_CLOCK_MONITOR) $(MACRO_CLOCK_FAULT) \
	  +test=workload +seed=1) > $$log 2>&1 || status=$$?; \
	grep "^macro-clock-check: " $$log || true; \
	reports=$$(grep -c "^macro-clock-check: [^ ]*: [0-9]* cycles" $$log || true); \
	failed=$$(grep -c "^macro-clock-check: FAIL " $$log || true); \
	if [ $$status = 124 ]; then \
	  result="the run did not finish within $(MACRO_CLOCK_SECONDS) s"; \
	elif [ $$reports != $(MACRO_CLOCK_MACROS) ]; then \
	  result="$$reports of $(MACRO_CLOCK_MACROS) macros reported"; \
	elif [ $$failed != 0 ]; then \
	  result="unmatched edges or accesses in $$failed of $(MACRO_CLOCK_MACROS) macros"; \
	elif ! grep -q -x "BENCH PASS" $$log; then \
	  result="no BENCH PASS line"; \
	elif [ $$status != 0 ]; then \
	  result="exit status $$status"; \
	else \
	  result=""; \
	fi; \
	if [ -n "$$result" ]; then \
	  grep -v -i "warning" $$log | grep -v "^macro-clock-check: " | tail -5; \
	  echo "macro-clock-check: FAIL, $$result ($$log)"; \
	  exit 1; \
	fi; \
	echo "macro-clock-check: PASS, one gated edge for each access of the $(MACRO_CLOCK_MACROS) macros and none without"

# Show the check failing on grid bank 1 alone, whose gate latch a fault file holds open
MACRO_CLOCK_BAD_DIR := build/macro_clock_check_bad
MACRO_CLOCK_BAD_FAULT := tests/cases/macro_clock_gate_open.sv
MACRO_CLOCK_BAD_MACRO := g_grid[1].u_grid_bank

macro-clock-check-bad: | simulator-present
	@if $(MAKE) --no-print-directory macro-clock-check MACRO_CLOCK_DIR=$(MACRO_CLOCK_BAD_DIR) \
	    MACRO_CLOCK_FAULT=$(MACRO_CLOCK_BAD_FAULT); then \
	  echo "macro-clock-check-bad: the open gate passed, but it must fail"; exit 1; \
	fi
	@log=$(MACRO_CLOCK_BAD_DIR)/workload.log; \
	grep -q -x "BENCH PASS" $$log || \
	  { echo "macro-clock-check-bad: no BENCH PASS line, so the run did not fail on the gate alone"; exit 1; }; \
	failed=$$(grep "^macro-clock-check: FAIL " $$log || true); \
	test -n "$$failed" || { echo "macro-clock-check-bad: no macro failed"; exit 1; }; \
	test "$$(echo "$$failed" | wc -l)" = 1 || { echo "macro-clock-check-bad: more than one macro failed"; exit 1; }; \
	echo "$$failed" | grep -q -F ".$(MACRO_CLOCK_BAD_MACRO): " || \
	  { echo "macro-clock-check-bad: the check failed, but not on $(MACRO_CLOCK_BAD_MACRO)"; exit 1; }; \
	extra=$$(echo "$$failed" | grep -o "[0-9]* edges without access" | cut -d" " -f1); \
	test "$${extra:-0}" -gt 0 || \
	  { echo "macro-clock-check-bad: $(MACRO_CLOCK_BAD_MACRO) failed, but not on edges without an access"; exit 1; }; \
	echo "macro-clock-check-bad: the check fails on $(MACRO_CLOCK_BAD_MACRO) alone, with $$extra edges without an access"

# Show the assertion run failing on the fit's sum stage check where the multiplier stages' enable
# drops the last tag's valid, so that the group sums miss their last edge before a bubble.
ASSERT_FIT_BAD_DIR := build/assertions_fit_bad
ASSERT_SUM_CHECK := assert (!((tag_valid[4] || tag_valid[5] || tag_valid[6]) && !datapath_enable && !scan_en));

assertions-fit-bad: | simulator-present
	@rm -rf $(ASSERT_FIT_BAD_DIR) && mkdir -p $(ASSERT_FIT_BAD_DIR)/rtl
	@sed -f tests/cases/assertions_fit_enable.sed rtl/ondatra_fit.sv > $(ASSERT_FIT_BAD_DIR)/rtl/ondatra_fit.sv
	@! cmp -s rtl/ondatra_fit.sv $(ASSERT_FIT_BAD_DIR)/rtl/ondatra_fit.sv || \
	  { echo "assertions-fit-bad: the fault changed nothing"; exit 1; }
	@line=$$(grep -n -F '$(ASSERT_SUM_CHECK)' rtl/ondatra_fit.sv | cut -d: -f1); \
	test -n "$$line" || { echo "assertions-fit-bad: the sum stage check is missing from rtl/ondatra_fit.sv"; exit 1; }; \
	if $(MAKE) --no-print-directory assertions ASSERT_DIR=$(ASSERT_FIT_BAD_DIR)/runs \
	    ASSERT_RTL_FILES="$(subst rtl/ondatra_fit.sv,$(ASSERT_FIT_BAD_DIR)/rtl/ondatra_fit.sv,$(RTL_FILES))"; then \
	  echo "assertions-fit-bad: the faulty fit passed, but it must fail"; exit 1; \
	fi; \
	log=$(ASSERT_FIT_BAD_DIR)/runs/workload.log; \
	fired=$$(grep -F '$(SIM_ASSERT_FAILED)' $$log | grep -c -F "$(ASSERT_FIT_BAD_DIR)/rtl/ondatra_fit.sv:$$line:" || true); \
	test "$$fired" != 0 || \
	  { grep -v "warning" $$log | tail -10; echo "assertions-fit-bad: workload failed, but not on the sum stage check at line $$line"; exit 1; }; \
	echo "assertions-fit-bad: workload fails on the sum stage check at line $$line of the fit ($$fired times), and the bench prints $$(grep -m1 "^BENCH" $$log)"

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ROUTE_HOLD_DIR) build/hold_census_bad $(FINAL_DIR) $(CLOCK_REPORT_DIR) build/clock_report_bad $(EQUIV_DIR) $(STAMP_DIR) build/flow_bad build/equivalence_bad build/signoff_early \
  $(SCAN_DIR) build/scan_shift_bad $(RESET_DIR) build/reset_four_state_bad build/assertions build/assertions_bad build/assertions_fit_bad \
  build/macro_clock_check build/macro_clock_check_bad build/reset_four_state_netlist build/reset_four_state_netlist_bad build/base_digest_bad \
  build/eco build/eco_final build/clock_report_eco build/scan_shift_eco build/signoff build/views build/spare_census_bad

FORCE:

# Banned cells of the kit update and SLVT share of the synthesized, routed and ECO netlists
census: $(ECO_DIR)/$(TOP).def
	@for netlist in $(SYNTH_DIR)/$(TOP).v $(ROUTE_HOLD_DIR)/$(TOP).v $(ECO_DIR)/$(TOP).v; do \
	  echo "census: $$netlist"; \
	  tclsh scripts/cell_census.tcl $(KIT_UPDATE_DIR)/banned_cells.txt $$netlist || exit 1; \
	done

# Show the census failing on a netlist with one banned cell
census-bad: $(ROUTE_DIR)/$(TOP).def
	@mkdir -p build/census_bad
	@sed -f tests/cases/census_banned_cell.sed $(ROUTE_DIR)/$(TOP).v > build/census_bad/netlist.v
	@if tclsh scripts/cell_census.tcl $(SYNTH_DIR)/dont_use.txt build/census_bad/netlist.v > build/census_bad/census.log; then \
	  cat build/census_bad/census.log; echo "census-bad: the banned cell was not found"; exit 1; fi
	@grep "banned NAND2xp33" build/census_bad/census.log
	@echo "census-bad: tests/cases/census_banned_cell.sed found"

# Kit update ECO on the routed layout: banned cells swapped, timing repaired on the update's
# wire parasitics within 5% of the standard cells, changed nets routed again
KIT_UPDATE_DIR := $(ECO_DIR)/kit_update
ECO_INPUTS := $(ROUTE_HOLD_DIR)/$(TOP).odb $(SYNTH_DIR)/dont_use.txt $(FLOW_SDC_FILES) $(FLOW_COMMON) \
  $(addprefix $(FLOW_DIR)/,eco.tcl eco_procs.tcl route_setup.tcl cts_setup.tcl) $(PNR_HOOKS)/eco_setup_repair.tcl scripts/dont_use.tcl scripts/kit_update.tcl scripts/cell_census.tcl \
  tools/tools.mk $(PNR_LIBS) $(PNR_FAST_LIBS) $(ALL_SLOW_LIBS) $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export ECO_DIR

$(STAMP_DIR)/eco: $(ROUTE_HOLD_DIR)/$(TOP).def FORCE | tools-present
	$(call stamp,$(ECO_INPUTS),$(PNR_VERSION) $(THREADS))

$(ECO_DIR)/$(TOP).def: $(STAMP_DIR)/eco
	@rm -rf $(ECO_DIR) && mkdir -p $(KIT_UPDATE_DIR)
	@echo "eco: deriving the kit update from $(PLATFORM_DIR)"
	@tclsh scripts/dont_use.tcl $(PLATFORM_DIR)/config.mk $(KIT_UPDATE_DIR)/dont_use.txt $(ALL_SLOW_LIBS) > $(KIT_UPDATE_DIR)/dont_use.log
	@tclsh scripts/kit_update.tcl $(KIT_UPDATE_DIR)/dont_use.txt $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)
	@echo "eco: $(TOP) at $(THREADS) threads"
	@time $(PNR_RUN) $(FLOW_DIR)/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^eco" $(ECO_DIR)/eco.log
	@tclsh scripts/cell_census.tcl $(KIT_UPDATE_DIR)/banned_cells.txt $(ECO_DIR)/$(TOP).v | tee $(ECO_DIR)/census.log

eco: $(ECO_DIR)/$(TOP).def

# The kit update's files alone (banned cells, wire RC and extraction rules), for a check that reads
# them without the ECO's layout
kit-update:
	@mkdir -p $(KIT_UPDATE_DIR)
	@tclsh scripts/dont_use.tcl $(PLATFORM_DIR)/config.mk $(KIT_UPDATE_DIR)/dont_use.txt $(ALL_SLOW_LIBS) > $(KIT_UPDATE_DIR)/dont_use.log
	@tclsh scripts/kit_update.tcl $(KIT_UPDATE_DIR)/dont_use.txt $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)

.PHONY: eco kit-update

# Sign-off views of the ECO: its DEF, and the GDS merged as for the frozen block

$(STAMP_DIR)/eco_final: $(ECO_DIR)/$(TOP).def FORCE
	$(call stamp,$(subst $(ROUTE_HOLD_DIR)/$(TOP).def,$(ECO_DIR)/$(TOP).def,$(FINAL_INPUTS)),$(shell klayout -v))

$(ECO_FINAL_DIR)/$(TOP).gds: $(STAMP_DIR)/eco_final
	$(call merge_gds,$(ECO_DIR)/$(TOP).def,$(ECO_FINAL_DIR))

eco-final: $(ECO_FINAL_DIR)/$(TOP).gds

# Clock tree report on the ECO, with its extraction on the update's rules
clock-report-eco: $(ECO_FINAL_DIR)/$(TOP).gds
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=build/clock_report_eco \
	  CLOCK_REPORT_SOURCE="$(ECO_FINAL_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).spef"

# Scan shift through every chain of the ECO netlist
scan-shift-eco: $(ECO_DIR)/$(TOP).def
	@$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/scan_shift_eco SCAN_NETLIST=$(ECO_DIR)/$(TOP).v SCAN_CHAIN_FILE=$(CTS_DIR)/scan_chains.txt

# Hand-off views of a routed database, by default the kit update ECO's, the tape-out database. Each
# corner's timing view is written in a session of its own with only that corner's libraries, since a
# session with several gives the fast view the slow clock-to-output. The frozen block is extracted
# with the kit's own rules, the ECOs with the kit update's.
VIEWS_SOURCE ?= $(ECO_DIR)
VIEWS_RULES ?= $(if $(filter $(abspath $(ROUTE_HOLD_DIR)),$(abspath $(VIEWS_SOURCE))),$(PLATFORM_DIR),$(KIT_UPDATE_DIR))/rcx_patterns.rules
VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SS_LIBS ?= $(SLOW_LIBS)
VIEWS_TT_LIBS ?= $(TYPICAL_LIBS)
VIEWS_FF_LIBS ?= $(FAST_LIBS)
VIEWS_CORNERS := SS TT FF
VIEWS_RUN = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_RULES=$(VIEWS_RULES) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  $(PNR_RUN) $(FLOW_DIR)/views.tcl

VIEWS_MODES := func fast shift

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _pins.txt)
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))

VIEWS_INPUTS := $(VIEWS_SOURCE)/$(TOP).odb $(VIEWS_RULES) $(SDC_FILES) tools/tools.mk \
  $(addprefix $(FLOW_DIR)/,views.tcl setup.tcl route_setup.tcl) $(VIEWS_SS_LIBS) $(VIEWS_TT_LIBS) $(VIEWS_FF_LIBS)

$(VIEWS_WORK)/inputs.stamp: $(VIEWS_SOURCE)/$(TOP).def FORCE | tools-present
	$(call stamp,$(VIEWS_INPUTS),$(PNR_VERSION) $(THREADS) $(VIEWS_SOURCE) $(VIEWS_RULES))

# Write the abstract, netlist and pin order
$(VIEWS_LAYOUT) &: $(VIEWS_WORK)/inputs.stamp
	@rm -f $(VIEWS_LAYOUT)
	@echo "views: layout views of $(VIEWS_SOURCE)/$(TOP).odb"
	@time VIEWS_STEP=layout $(VIEWS_RUN) > $(VIEWS_WORK)/layout.log 2>&1 || { tail -30 $(VIEWS_WORK)/layout.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/layout.log

# Write the timing view and parasitics of one corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef &: $(VIEWS_WORK)/inputs.stamp
	@rm -f $(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef
	@test -n "$(VIEWS_$*_LIBS)" || { echo "views: no libraries for corner $*"; exit 1; }
	@echo "views: $* timing view with $(VIEWS_RULES)"
	@time VIEWS_STEP=corner VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_$*_LIBS)" $(VIEWS_RUN) > $(VIEWS_WORK)/$*.log 2>&1 || \
	  { tail -30 $(VIEWS_WORK)/$*.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/$*.log

# Run the corners one after another, so that at most two sessions run side by side under make -j
$(VIEWS_DIR)/$(TOP)_TT.lib $(VIEWS_DIR)/$(TOP)_TT.spef: | $(VIEWS_DIR)/$(TOP)_SS.lib
$(VIEWS_DIR)/$(TOP)_FF.lib $(VIEWS_DIR)/$(TOP)_FF.spef: | $(VIEWS_DIR)/$(TOP)_TT.lib

# Write the hand-off constraints of mode $(1) at corner $(2): measure the reference arrivals that
# the mode's budgets count from on the corner's extraction, then write them into a copy of the
# mode's constraints, so that a top can read it without the sign-off command's procedure
define views_sdc
	@rm -f $@ $(VIEWS_WORK)/arrivals_$(1)_$(2).tsv $(VIEWS_WORK)/arrivals_$(1)_$(2).log
	@echo "views: $(1) constraints at $(2)"
	@VIEWS_STEP=arrivals VIEWS_CORNER=$(2) VIEWS_LIBS="$(VIEWS_$(2)_LIBS)" VIEWS_MODE_SDC=constraints/$(TOP)_$(1).sdc \
	  VIEWS_ARRIVALS=$(VIEWS_WORK)/arrivals_$(1)_$(2).tsv $(VIEWS_RUN) > $(VIEWS_WORK)/arrivals_$(1)_$(2).log 2>&1 || \
	  { tail -30 $(VIEWS_WORK)/arrivals_$(1)_$(2).log; exit 1; }
	@tclsh scripts/views_sdc.tcl constraints/$(TOP)_$(1).sdc $(2) $(VIEWS_WORK)/arrivals_$(1)_$(2).tsv $(VIEWS_SOURCE)/$(TOP).odb $@
endef

$(VIEWS_DIR)/$(TOP)_func_%.sdc: $(VIEWS_DIR)/$(TOP)_%.spef scripts/views_sdc.tcl
	$(call views_sdc,func,$*)

$(VIEWS_DIR)/$(TOP)_fast_%.sdc: $(VIEWS_DIR)/$(TOP)_%.spef scripts/views_sdc.tcl
	$(call views_sdc,fast,$*)

$(VIEWS_DIR)/$(TOP)_shift_%.sdc: $(VIEWS_DIR)/$(TOP)_%.spef scripts/views_sdc.tcl
	$(call views_sdc,shift,$*)

# Check every view for content, and read each timing view back in a session of its own: the
# clock-to-output must fall from SS to TT to FF, or a corner took another's libraries
$(VIEWS_WORK)/check.pass: $(VIEWS_LAYOUT) $(VIEWS_TIMING) $(VIEWS_SDC)
	@rm -f $@
	@for view in $^; do test -s $$view || { echo "views: $$view missing or empty"; exit 1; }; done
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: reading back the $$corner timing view"; \
	  VIEWS_STEP=check VIEWS_CORNER=$$corner $(VIEWS_RUN) > $(VIEWS_WORK)/check_$$corner.log 2>&1 || \
	    { tail -20 $(VIEWS_WORK)/check_$$corner.log; echo "views: FAIL, the $$corner timing view could not be read back"; exit 1; }; \
	  grep "^views: $$corner clock-to-output" $(VIEWS_WORK)/check_$$corner.log || \
	    { grep "^views:" $(VIEWS_WORK)/check_$$corner.log; echo "views: FAIL, no clock-to-output at $$corner"; exit 1; }; \
	done
	@cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/check_$(corner).log) | awk ' \
	  /^views: (SS|TT|FF) clock-to-output / { delay[$$2] = $$(NF - 1) + 0 } \
	  END { \
	    if (!("SS" in delay && "TT" in delay && "FF" in delay)) { print "views: FAIL, a clock-to-output figure is missing"; exit 1 } \
	    if (!(delay["SS"] > delay["TT"] && delay["TT"] > delay["FF"])) { print "views: FAIL, the clock-to-output must fall from SS to TT to FF"; exit 1 } \
	    print "views: clock-to-output falls from SS to TT to FF" \
	  }'
	@touch $@

views: $(VIEWS_WORK)/check.pass

.PHONY: views

# Check the views against the layout that they came from: the abstract's pins, supply straps and
# obstructions against its DEF and the pin order, and the SS and FF timing views, each read with
# the hand-off constraints of its corner, against the flat layout with its parasitics, port by port
# in both modes. The flat timing and the view's are each read in a session of their own.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_CORNERS := SS FF
VIEWS_CHECK_LIBS_SS := $(SLOW_LIBS)
VIEWS_CHECK_LIBS_FF := $(FAST_LIBS)
VIEWS_CHECK_THREADS ?= 4

# Allow a view about 1% of the mode's clock period of setup slack difference at a port, 10 ps in the
# functional modes and 100 ps in scan shift, because it holds each input as one pin capacitance behind
# the top's driver and gives no common clock path credit. Hold slack does not scale with the period,
# so its difference is held to 10 ps in every mode. The tracker outputs must leave at least half their
# branch's lead of about 190 ps at SS (120 ps at FF) ahead of the egress outputs.
VIEWS_SLACK_TOLERANCE_func ?= 10
VIEWS_SLACK_TOLERANCE_fast ?= 10
VIEWS_SLACK_TOLERANCE_shift ?= 100
VIEWS_HOLD_TOLERANCE ?= 10
VIEWS_TRACKER_GAP_SS ?= 100
VIEWS_TRACKER_GAP_FF ?= 60

# The view is driven by the constraints' input driver, which stands in for the top's
VIEWS_DRIVER_CELL := BUFx4_ASAP7_75t_R

# In the functional modes the layout holds the scan outputs at 0 by scan_en, while the view, written
# with the enable free, keeps their arcs for scan shift
VIEWS_VIEW_ONLY_PORTS_func := scan_out*
VIEWS_VIEW_ONLY_PORTS_fast := scan_out*

VIEWS_LEF_CHECK = VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_PINS=$(VIEWS_DIR)/$(TOP)_pins.txt \
  VIEWS_DEF=$(VIEWS_SOURCE)/$(TOP).def openroad -no_init -exit scripts/views_lef_check.tcl
VIEWS_FLAT_CHECK = VIEWS_SIDE=flat VIEWS_DEF=$(VIEWS_SOURCE)/$(TOP).def VIEWS_SPEF=$(VIEWS_SOURCE)/$(TOP).spef \
  openroad -no_init -exit scripts/views_timing_check.tcl
VIEWS_ABSTRACT_CHECK = VIEWS_SIDE=abstract VIEWS_DRIVER_CELL=$(VIEWS_DRIVER_CELL) sta -no_init -exit scripts/views_timing_check.tcl
VIEWS_FLAT_TABLES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(mode)_$(corner)_ports.tsv))

# Time the flat layout of each mode at both corners, side by side. The views' stamp holds the
# source, its constraints and libraries.
$(VIEWS_FLAT_TABLES) &: $(VIEWS_WORK)/inputs.stamp scripts/views_timing_check.tcl
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@test -s $(VIEWS_SOURCE)/$(TOP).spef || { echo "views-check: $(VIEWS_SOURCE)/$(TOP).spef missing"; exit 1; }
	@status=0; for mode in $(VIEWS_MODES); do \
	  echo "views-check: timing the flat layout of $(VIEWS_SOURCE) in $$mode mode at $(VIEWS_CHECK_CORNERS)"; \
	  for corner in $(VIEWS_CHECK_CORNERS); do \
	    libs="$(VIEWS_CHECK_LIBS_SS)"; test $$corner = SS || libs="$(VIEWS_CHECK_LIBS_FF)"; \
	    log=$(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.log; \
	    { code=0; VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_MODE_SDC=constraints/$(TOP)_$$mode.sdc VIEWS_LIBS="$$libs" \
	        VIEWS_WORK=$(VIEWS_CHECK_DIR) THREADS=$(VIEWS_CHECK_THREADS) $(VIEWS_FLAT_CHECK) > $$log 2>&1 || code=$$?; \
	      echo $$code > $${log%.log}.status; } & \
	  done; wait; \
	  for corner in $(VIEWS_CHECK_CORNERS); do \
	    log=$(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.log; \
	    grep "^views_timing:" $$log || tail -5 $$log; \
	    test "$$(cat $${log%.log}.status)" = 0 || status=1; \
	  done; \
	done; \
	if [ $$status != 0 ]; then rm -f $(VIEWS_FLAT_TABLES); echo "views-check: FAIL, the flat timing did not run"; exit 1; fi

# Time the view of each corner alone and compare it with the flat timing of that corner, in folder
# $(1), with fault $(2) applied to the view. Each word of $(3) pairs a view's corner with the
# corner of the hand-off constraints that it is read with.
define views_timing_check
	@for mode in $(VIEWS_MODES); do \
	  for pair in $(3); do \
	    corner=$${pair%:*}; constraints=$${pair#*:}; \
	    test -s $(1)/flat_$${mode}_$${corner}_ports.tsv || { echo "views-check: $(1)/flat_$${mode}_$${corner}_ports.tsv missing"; exit 1; }; \
	    log=$(1)/abstract_$${mode}_$$corner.log; \
	    VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_LIB=$(VIEWS_DIR)/$(TOP)_$$corner.lib \
	      VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$${mode}_$$constraints.sdc VIEWS_WORK=$(1) VIEWS_FAULT=$(2) \
	      VIEWS_DRIVER_LIBS="$$(echo $(VIEWS_CHECK_LIBS_SS) $(VIEWS_CHECK_LIBS_FF) | tr ' ' '\n' | grep "_INVBUF_RVT_$${corner}_")" \
	      $(VIEWS_ABSTRACT_CHECK) > $$log 2>&1 || \
	      { tail -5 $$log; echo "views_timing: $$corner $$mode abstract FAIL, the view could not be timed"; exit 1; }; \
	    grep "^views_timing:" $$log; \
	    gap=$(VIEWS_TRACKER_GAP_SS); test $$corner = SS || gap=$(VIEWS_TRACKER_GAP_FF); \
	    case $$mode in \
	      func) tolerance=$(VIEWS_SLACK_TOLERANCE_func); ports='$(VIEWS_VIEW_ONLY_PORTS_func)' ;; \
	      fast) tolerance=$(VIEWS_SLACK_TOLERANCE_fast); ports='$(VIEWS_VIEW_ONLY_PORTS_fast)' ;; \
	      *) tolerance=$(VIEWS_SLACK_TOLERANCE_shift); ports="" ;; \
	    esac; \
	    tclsh scripts/views_timing_compare.tcl $$corner $$mode $(1) $$tolerance $(VIEWS_HOLD_TOLERANCE) $$gap "$$ports" || exit 1; \
	  done; \
	done
endef

views-check: $(VIEWS_WORK)/check.pass $(VIEWS_FLAT_TABLES)
	@rm -f $(VIEWS_CHECK_DIR)/pass
	@echo "views-check: abstract of $(VIEWS_DIR) against $(VIEWS_SOURCE)/$(TOP).def"
	@VIEWS_WORK=$(VIEWS_CHECK_DIR) $(VIEWS_LEF_CHECK) > $(VIEWS_CHECK_DIR)/lef.log 2>&1 || status=$$?; \
	  grep "^views_lef:" $(VIEWS_CHECK_DIR)/lef.log || tail -5 $(VIEWS_CHECK_DIR)/lef.log; \
	  test "$${status:-0}" = 0 && grep -q "^views_lef: PASS" $(VIEWS_CHECK_DIR)/lef.log
	$(call views_timing_check,$(VIEWS_CHECK_DIR),,$(foreach corner,$(VIEWS_CHECK_CORNERS),$(corner):$(corner)))
	@touch $(VIEWS_CHECK_DIR)/pass
	@echo "views-check: PASS"

# Show each views check failing on a known fault of a view, at the item that the fault names
views-check-bad: $(VIEWS_WORK)/check.pass $(VIEWS_FLAT_TABLES)
	@for fault in tests/cases/views_lef_*.sed; do \
	  expected=$$(sed -n 's/^# Expected failure: //p' $$fault); \
	  folder=$(VIEWS_DIR)/check_bad/$$(basename $$fault .sed); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  if VIEWS_WORK=$$folder VIEWS_FAULT=$$fault $(VIEWS_LEF_CHECK) > $$folder/lef.log 2>&1; then \
	    echo "views-check-bad: $$fault passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^views_lef: $$expected FAIL" $$folder/lef.log || \
	    { echo "views-check-bad: $$fault did not fail at $$expected"; tail -5 $$folder/lef.log; exit 1; }; \
	  echo "views-check-bad: $$fault fails: $$(grep -m1 "^views_lef: $$expected FAIL" $$folder/lef.log)"; \
	done
	@for fault in tests/cases/views_timing_*.sed; do \
	  expected=$$(sed -n 's/^# Expected failure: //p' $$fault); \
	  folder=$(VIEWS_DIR)/check_bad/$$(basename $$fault .sed); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp $(VIEWS_CHECK_DIR)/flat_* $$folder/; \
	  if $(MAKE) --no-print-directory views-check-timing VIEWS_TIMING_FOLDER=$$folder VIEWS_TIMING_FAULT=$$fault > $$folder/check.log 2>&1; then \
	    echo "views-check-bad: $$fault passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^views_timing: $$expected.* FAIL" $$folder/check.log || \
	    { echo "views-check-bad: $$fault did not fail at $$expected"; tail -5 $$folder/check.log; exit 1; }; \
	  echo "views-check-bad: $$fault fails: $$(grep -m1 "^views_timing: $$expected.* FAIL" $$folder/check.log)"; \
	done
	@for fault in tests/cases/views_table_*.awk; do \
	  expected=$$(sed -n 's/^# Expected failure: //p' $$fault); \
	  table=$$(sed -n 's/^# Table: //p' $$fault); \
	  folder=$(VIEWS_DIR)/check_bad/$$(basename $$fault .awk); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp $(VIEWS_CHECK_DIR)/flat_* $$folder/; \
	  awk -F '\t' -v OFS='\t' -f $$fault $(VIEWS_CHECK_DIR)/$$table > $$folder/$$table; \
	  ! cmp -s $(VIEWS_CHECK_DIR)/$$table $$folder/$$table || { echo "views-check-bad: $$fault changed nothing in $$table"; exit 1; }; \
	  if $(MAKE) --no-print-directory views-check-timing VIEWS_TIMING_FOLDER=$$folder > $$folder/check.log 2>&1; then \
	    echo "views-check-bad: $$fault passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^views_timing: $$expected.* FAIL" $$folder/check.log || \
	    { echo "views-check-bad: $$fault did not fail at $$expected"; tail -5 $$folder/check.log; exit 1; }; \
	  echo "views-check-bad: $$fault fails: $$(grep -m1 "^views_timing: $$expected.* FAIL" $$folder/check.log)"; \
	done
	@folder=$(VIEWS_DIR)/check_bad/no_scan_out_allowance; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp $(VIEWS_CHECK_DIR)/flat_* $$folder/; \
	  if $(MAKE) --no-print-directory views-check-timing VIEWS_TIMING_FOLDER=$$folder VIEWS_VIEW_ONLY_PORTS_func= VIEWS_VIEW_ONLY_PORTS_fast= > $$folder/check.log 2>&1; then \
	    echo "views-check-bad: the views passed without the scan output allowance, but the layout's scan outputs are gated"; exit 1; \
	  fi; \
	  grep -q "^views_timing: SS func missing scan_out.* path only in the view FAIL" $$folder/check.log || \
	    { echo "views-check-bad: without the scan output allowance the check did not fail at the scan outputs"; tail -5 $$folder/check.log; exit 1; }; \
	  echo "views-check-bad: without the scan output allowance: $$(grep -m1 "^views_timing: SS func missing scan_out" $$folder/check.log)"

# Show the timing check failing where a view is read with the other corner's hand-off constraints
views-check-corner-bad: $(VIEWS_WORK)/check.pass $(VIEWS_FLAT_TABLES)
	@for case in tests/cases/views_sdc_*.txt; do \
	  expected=$$(sed -n 's/^# Expected failure: //p' $$case); \
	  pair=$$(sed -n 's/^view \(.*\) constraints \(.*\)$$/\1:\2/p' $$case); \
	  folder=$(VIEWS_DIR)/check_bad/$$(basename $$case .txt); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp $(VIEWS_CHECK_DIR)/flat_* $$folder/; \
	  if $(MAKE) --no-print-directory views-check-timing VIEWS_TIMING_FOLDER=$$folder VIEWS_TIMING_PAIRS=$$pair > $$folder/check.log 2>&1; then \
	    echo "views-check-corner-bad: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^views_timing: $$expected.* FAIL" $$folder/check.log || \
	    { echo "views-check-corner-bad: $$case did not fail at $$expected"; tail -5 $$folder/check.log; exit 1; }; \
	  echo "views-check-corner-bad: $$case fails: $$(grep -m1 "^views_timing: $$expected.* FAIL" $$folder/check.log)"; \
	done

# Time the views of one folder against the flat tables in it
VIEWS_TIMING_PAIRS ?= $(foreach corner,$(VIEWS_CHECK_CORNERS),$(corner):$(corner))

views-check-timing:
	$(call views_timing_check,$(VIEWS_TIMING_FOLDER),$(VIEWS_TIMING_FAULT),$(VIEWS_TIMING_PAIRS))

.PHONY: views-check views-check-bad views-check-corner-bad views-check-timing

# Digest of the tape-out base, the kit update ECO's routed layout: its cells, their places and the
# base layers, against which a later metal-only change checks that a rebuilt base is the one taped out
BASE_DIGEST := eco/tapeout_base.digest
BASE_DIGEST_CHECK = tclsh scripts/base_digest.tcl check

base-digest: $(ECO_DIR)/$(TOP).def
	@echo "base-digest: checking $(ECO_DIR)/$(TOP).def against $(BASE_DIGEST)"
	@$(BASE_DIGEST_CHECK) $(ECO_DIR)/$(TOP).def $(BASE_DIGEST) > $(ECO_DIR)/digest.log 2>&1 || \
	  { tail -5 $(ECO_DIR)/digest.log; echo "base-digest: FAIL, the rebuilt base is not the tape-out base"; exit 1; }
	@grep "^base_digest:" $(ECO_DIR)/digest.log

# Write the digest with the router's and the kit's versions and the thread count; commit it with the
# release that tapes out
base-digest-write: $(ECO_DIR)/$(TOP).def
	tclsh scripts/base_digest.tcl write $(ECO_DIR)/$(TOP).def $(BASE_DIGEST) \
	  -note "generated by make base-digest-write (scripts/base_digest.tcl) from $(ECO_DIR)/$(TOP).def" \
	  -note "router $(firstword $(PNR_VERSION)) $(lastword $(PNR_VERSION))" -note "kit $(notdir $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -note "threads $(THREADS)"

# Show the digest check failing on a base with one cell moved
base-digest-bad: $(ECO_DIR)/$(TOP).def
	@rm -rf build/base_digest_bad && mkdir -p build/base_digest_bad
	@sed -f tests/cases/base_digest_moved_cell.sed $(ECO_DIR)/$(TOP).def > build/base_digest_bad/moved.def
	@! cmp -s $(ECO_DIR)/$(TOP).def build/base_digest_bad/moved.def || { echo "base-digest-bad: the moved cell changed nothing"; exit 1; }
	@if $(BASE_DIGEST_CHECK) build/base_digest_bad/moved.def $(BASE_DIGEST) > build/base_digest_bad/digest.log 2>&1; then \
	  echo "base-digest-bad: the moved cell passed the digest check, but it must fail"; exit 1; fi
	@echo "base-digest-bad: tests/cases/base_digest_moved_cell.sed fails: $$(grep -m1 "^base_digest: FAIL" build/base_digest_bad/digest.log)"

.PHONY: base-digest base-digest-write base-digest-bad

# Four-state reset runs of the routed netlists of the frozen block and the kit update ECO, with the
# kit's cell models. The bench checks scan_out with the core's outputs, and the scan stitching gates
# each scan output with scan_en, so that the netlists hold them at 0 outside scan shift, as the RTL does.
RESET_NETLIST_DIR := build/reset_four_state_netlist
RESET_NETLISTS := frozen:$(ROUTE_HOLD_DIR)/$(TOP).v eco:$(ECO_DIR)/$(TOP).v

reset-four-state-netlist: $(ROUTE_HOLD_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).def | simulator-present
	@rm -rf $(RESET_NETLIST_DIR) && mkdir -p $(RESET_NETLIST_DIR)
	@tclsh scripts/cell_models.tcl $(RESET_NETLIST_DIR)/cells.v "$(GATE_MODEL_CELLS)" $(KIT_CELL_MODELS)
	@for entry in $(RESET_NETLISTS); do \
	  netlist=$${entry#*:}; \
	  test -s $$netlist || { echo "reset-four-state-netlist: $$netlist missing"; exit 1; }; \
	  mkdir -p $(RESET_NETLIST_DIR)/$${entry%%:*}; \
	done
	@echo "reset-four-state-netlist: the frozen block's netlist $(ROUTE_HOLD_DIR)/$(TOP).v"
	$(call reset_four_state_run,$(SIM_GATE_OPTIONS) $(RESET_NETLIST_DIR)/cells.v $(ROUTE_HOLD_DIR)/$(TOP).v,$(RESET_NETLIST_DIR)/frozen)
	@echo "reset-four-state-netlist: the kit update ECO's netlist $(ECO_DIR)/$(TOP).v"
	$(call reset_four_state_run,$(SIM_GATE_OPTIONS) $(RESET_NETLIST_DIR)/cells.v $(ECO_DIR)/$(TOP).v,$(RESET_NETLIST_DIR)/eco)
	@for run in $(RESET_RUNS); do \
	  for kind in frozen eco; do \
	    log=$(RESET_NETLIST_DIR)/$$kind/$${run%%:*}.log; \
	    test "$$(tail -1 $$log)" = "exit 0" && grep -q "^reset-four-state: PASS" $$log || \
	      { grep -v "warning" $$log | tail -10; echo "reset-four-state-netlist: FAIL in $$log"; exit 1; }; \
	  done; \
	done
	@echo "reset-four-state-netlist: PASS on the netlists of the frozen block and the kit update ECO"

# Show the netlist run failing on the kit update ECO's netlist with one scan output gate bypassed
reset-four-state-netlist-bad: $(ECO_DIR)/$(TOP).def | simulator-present
	@rm -rf build/reset_four_state_netlist_bad && mkdir -p build/reset_four_state_netlist_bad
	@test -s $(ECO_DIR)/$(TOP).v || { echo "reset-four-state-netlist-bad: $(ECO_DIR)/$(TOP).v missing"; exit 1; }
	@sed -f tests/cases/reset_four_state_scan_gate_bypassed.sed $(ECO_DIR)/$(TOP).v > build/reset_four_state_netlist_bad/$(TOP).v
	@! cmp -s $(ECO_DIR)/$(TOP).v build/reset_four_state_netlist_bad/$(TOP).v || \
	  { echo "reset-four-state-netlist-bad: the fault changed nothing"; exit 1; }
	@tclsh scripts/cell_models.tcl build/reset_four_state_netlist_bad/cells.v "$(GATE_MODEL_CELLS)" $(KIT_CELL_MODELS)
	$(call reset_four_state_run,$(SIM_GATE_OPTIONS) build/reset_four_state_netlist_bad/cells.v build/reset_four_state_netlist_bad/$(TOP).v,build/reset_four_state_netlist_bad)
	@for run in $(RESET_RUNS); do \
	  log=build/reset_four_state_netlist_bad/$${run%%:*}.log; \
	  test "$$(tail -1 $$log)" != "exit 0" || { echo "reset-four-state-netlist-bad: $$log passed, but it must fail"; exit 1; }; \
	  grep -q "core output unknown: .* scan_out [01]*x" $$log || \
	    { grep -v "warning" $$log | tail -10; echo "reset-four-state-netlist-bad: $$log failed, but not on an unknown scan output"; exit 1; }; \
	  echo "reset-four-state-netlist-bad: $$log fails: $$(grep -m1 -o "core output unknown: .*" $$log)"; \
	done

.PHONY: reset-four-state-netlist reset-four-state-netlist-bad

# Whole sign-off: the layouts of the frozen block and the kit update ECO from the committed files,
# the sign-off command on each, one at a time, and the project's own checks. Every check runs, and
# the target fails if one of them fails or a sign-off run does not print SIGNOFF PASS. After a change
# that moves the recorded figures, give SIGNOFF_FLAGS=--record and commit runs/signoff.csv.
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-modes-routed spare-census census hold-census base-digest clock-report clock-report-eco \
  scan-shift scan-shift-eco reset-four-state reset-four-state-netlist assertions directed macro-clock-check views-check
SIGNOFF_RUNS := frozen:$(SIGNOFF_CONFIG) eco:signoff/$(TOP)_eco.toml

signoff: $(FINAL_DIR)/$(TOP).gds $(ECO_FINAL_DIR)/$(TOP).gds
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -3 $(SIGNOFF_DIR)/$$check.log; \
	done; \
	for run in $(SIGNOFF_RUNS); do \
	  name=$${run%%:*}; config=$${run#*:}; \
	  echo "signoff: signoff run $$config"; \
	  signoff run $$config --out $(SIGNOFF_DIR)/$$name -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$$name.log 2>&1 || true; \
	  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(SIGNOFF_DIR)/$$name.log || tail -5 $(SIGNOFF_DIR)/$$name.log; \
	  tail -1 $(SIGNOFF_DIR)/$$name.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS, the two sign-off runs and every own check"

.PHONY: eco-final clock-report-eco scan-shift-eco signoff
