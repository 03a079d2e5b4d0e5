# ondatra_chest build

TOP := ondatra_chest
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

# Kit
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

# Design
RTL_FILES ?= $(shell tclsh scripts/rtl_files.tcl)
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/$(TOP)_common.sdc
FLOW_DIR := flow/$(TOP)
FLOW_SETTINGS := $(FLOW_DIR)/setup.tcl

# Build folders
SYNTH_DIR := build/synth
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
EQUIV_DIR := build/equivalence
STAMP_DIR := build/stamps

export TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS RTL_FILES FUNC_SDC SHIFT_SDC
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR EQUIV_DIR FLOW_DIR
export SYNTH_LIBS := $(SLOW_LIBS)
export PNR_LIBS := $(SLOW_LIBS)
export SYNTH_SDC := $(FUNC_SDC)
export DONT_USE_FILE := $(SYNTH_DIR)/dont_use.txt

# Rewrite a stamp only when the content of its inputs or its settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) inputs changed"; fi
endef

.PHONY: all synth floorplan place picture equivalence equivalence-bad early check-floorplan check-floorplan-bad check-flow-bad clean FORCE
all: place

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk scripts/dont_use.tcl \
  $(SYNTH_LIBS) $(ALL_SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PLATFORM_DIR)/config.mk

$(STAMP_DIR)/synth: FORCE | tools-present
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(THREADS) $(RTL_FILES))

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@echo "synth: deriving the dont-use list"
	@tclsh scripts/dont_use.tcl $(PLATFORM_DIR)/config.mk $(DONT_USE_FILE) $(ALL_SLOW_LIBS) > $(SYNTH_DIR)/dont_use.log
	@echo "synth: mapping $(TOP) at $(THREADS) threads"
	@time $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/area.rpt

synth: $(SYNTH_DIR)/$(TOP).v

# Floorplan, power grid, pins and scan swap
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/dont_use.txt $(SDC_FILES) $(wildcard $(FLOW_DIR)/*.tcl) \
  tools/tools.mk $(PNR_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/floorplan: $(SYNTH_DIR)/$(TOP).v FORCE | tools-present
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(THREADS))

$(FLOORPLAN_DIR)/$(TOP).odb: $(STAMP_DIR)/floorplan
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	@echo "floorplan: $(TOP)"
	@time $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep "^floorplan:" $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# Global placement, scan stitch and detailed placement
PLACE_INPUTS := $(FLOORPLAN_DIR)/$(TOP).odb $(SYNTH_DIR)/dont_use.txt $(SDC_FILES) $(wildcard $(FLOW_DIR)/*.tcl) \
  tools/tools.mk $(PNR_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/place: $(FLOORPLAN_DIR)/$(TOP).odb FORCE | tools-present
	$(call stamp,$(PLACE_INPUTS),$(PNR_VERSION) $(THREADS))

$(PLACE_DIR)/$(TOP).def: $(STAMP_DIR)/place
	@rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	@echo "place: $(TOP) at $(THREADS) threads"
	@time $(PNR_RUN) $(FLOW_DIR)/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep "^place:" $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(TOP).def

# Layout picture
$(STAMP_DIR)/picture: $(PLACE_DIR)/$(TOP).def FORCE
	$(call stamp,$(PLACE_DIR)/$(TOP).def $(FLOW_DIR)/picture.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),)

$(PLACE_DIR)/$(TOP).png: $(STAMP_DIR)/picture
	@QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@test -s $@ && echo "picture: $@"

picture: $(PLACE_DIR)/$(TOP).png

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

# Show the flow stopping on each known fault of its inputs: a constraint that matches nothing,
# an unconstrained endpoint, overlapping SRAMs and an unconnected supply
check-flow-bad: $(SYNTH_DIR)/$(TOP).v
	@for fault in tests/cases/flow_*; do \
	  case $$fault in \
	    *.sdc) setting="FUNC_SDC=$$fault" ;; \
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

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(STAMP_DIR) build/flow_bad build/equivalence_bad build/signoff_early

FORCE:
