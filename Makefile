# Ayutthaya-MFE build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

SLICE := mfe_slice
TOP := mfe_top
SLICE_BUILD := build/$(SLICE)
TOP_BUILD := build/$(TOP)

# Design files, which signoff reads too
SLICE_DESIGN ?= designs/$(SLICE).json
TOP_DESIGN ?= designs/$(TOP).json
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get(sys.argv[2]) or []))' $(1) $(2))
design_resets = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(r["port"] for r in [d.get("reset")] + (d.get("more_resets") or []) if r))' $(1))

# A step runs again only when the content of its inputs changes: its .sum file is
# rewritten only then, and the step's output depends on that file alone.
define inputs_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# A layout step: $(call pnr_step,output,script,inputs,environment). The log and the
# .sum file stand beside the output.
define pnr_step
$(1): $(basename $(1)).sum
	@mkdir -p $$(@D)
	@echo "$$(@F): log in $(basename $(1)).log"
	@$(4) $$(PNR) $$(PNR_LOG) $(basename $(1)).log $(2) > /dev/null \
		|| { tail -20 $(basename $(1)).log; exit 1; }

$(basename $(1)).sum: $(3) FORCE
	$$(call inputs_sum,$(3) $(2) $$(FLOW_COMMON) tools/tools.mk,$$(PNR) $(4))
endef

FLOW_COMMON := $(wildcard flow/common/*.tcl)

# Synthesis: $(call synth_step,level,design file,constraints,sdc files,black boxes)
define synth_step
build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sum
	@echo "$(1).v: log in build/$(1)/synth/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=build/$(1)/synth SYNTH_FILES="$$(call design_list,$(2),files)" \
	SYNTH_INCLUDE_DIRS="$$(call design_list,$(2),inc)" SYNTH_DEFINES="$$(call design_list,$(2),defines)" \
	SYNTH_RESETS="$$(call design_resets,$(2))" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_LIBS="$$(LIBS_SLOW)" SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEF)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(3) SYNTH_SDC_DIR=$$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$$(THREADS) \
	$$(SYNTH) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }

build/$(1)/synth/inputs.sum: FORCE
	$$(call inputs_sum,$(2) $$(call design_list,$(2),files) $(4) $$(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH) $$(SYNTH_DONT_USE))
endef

SLICE_SDC := constraints/$(SLICE)/flow.sdc
SLICE_SDC_FILES := $(wildcard constraints/$(SLICE)/*.sdc)
TOP_SYNTH_SDC ?= constraints/$(TOP)/func.sdc
TOP_SDC_FILES := $(wildcard constraints/$(TOP)/*.sdc)

$(eval $(call synth_step,$(SLICE),$(SLICE_DESIGN),$(SLICE_SDC),$(SLICE_SDC_FILES),))
$(eval $(call synth_step,$(TOP),$(TOP_DESIGN),$(TOP_SYNTH_SDC),$(TOP_SDC_FILES) $(TOP_SYNTH_SDC),$(SLICE)))

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_BUILD)/synth/$(SLICE).v
	@cat $(SLICE_BUILD)/synth/cell_count.txt

synth-top: $(TOP_BUILD)/synth/$(TOP).v
	@cat $(TOP_BUILD)/synth/cell_count.txt

# Slice layout. Each step reads the database of the one before and writes its own.
# SLICE_DIE_WIDTH, in um, replaces the width that the floorplan derives from the cells.
SLICE_FLOW := flow/$(SLICE)
SLICE_NETLIST := $(SLICE_BUILD)/synth/$(SLICE).v
SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan
SLICE_PLACE := $(SLICE_BUILD)/place
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_PLACED := $(SLICE_PLACE)/2_detail.odb
SLICE_DIE_WIDTH ?=
SLICE_ENV = LEVEL=$(SLICE) NETLIST=$(SLICE_NETLIST) ROUTING_LAYERS=Metal2-Metal5 \
	FLOW_SDC=$(SLICE_SDC) REPORTS_DIR=$(SLICE_REPORTS) SLICE_DIE_WIDTH=$(SLICE_DIE_WIDTH)

# $(call slice_stage,output,script,input)
slice_stage = $(call pnr_step,$(1),$(2),$(3) $(SLICE_SDC_FILES),$(SLICE_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$(1))

$(eval $(call slice_stage,$(SLICE_FLOORPLAN)/1_outline.odb,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_NETLIST)))
$(eval $(call slice_stage,$(SLICE_FLOORPLAN)/2_macros.odb,$(SLICE_FLOW)/macros.tcl,$(SLICE_FLOORPLAN)/1_outline.odb))
$(eval $(call slice_stage,$(SLICE_FLOORPLAN)/3_pins.odb,$(SLICE_FLOW)/pins.tcl,$(SLICE_FLOORPLAN)/2_macros.odb))
$(eval $(call slice_stage,$(SLICE_FLOORPLAN)/4_scan.odb,$(SLICE_FLOW)/scan.tcl,$(SLICE_FLOORPLAN)/3_pins.odb))
$(eval $(call slice_stage,$(SLICE_FLOORPLAN)/5_grid.odb,$(SLICE_FLOW)/grid.tcl,$(SLICE_FLOORPLAN)/4_scan.odb))
$(eval $(call slice_stage,$(SLICE_PLACE)/1_global.odb,$(SLICE_FLOW)/global_place.tcl,$(SLICE_FLOORPLAN)/5_grid.odb))
$(eval $(call slice_stage,$(SLICE_PLACED),$(SLICE_FLOW)/detail_place.tcl,$(SLICE_PLACE)/1_global.odb))

# Placed timing in functional mode at the slow corner, test inputs held
$(eval $(call pnr_step,$(SLICE_REPORTS)/place_func.summary,flow/common/report_timing.tcl,\
	$(SLICE_PLACED) $(SLICE_SDC_FILES),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_PLACED) MODE=func MODE_SDC=constraints/$(SLICE)/func.sdc))

.PHONY: floorplan-slice place-slice
floorplan-slice: $(SLICE_FLOORPLAN)/5_grid.odb

place-slice: $(SLICE_PLACED) $(SLICE_REPORTS)/place_func.summary
	@cat $(SLICE_REPORTS)/place_func.summary
	@head -6 $(SLICE_REPORTS)/place_func.paths

# Views of the placed slice for the top: an abstract LEF, and Liberty at each corner in a
# session of its own. Their constraints are the flow's as read, without the top's port
# drivers, which a timing model would count into every arc.
VIEW_CORNERS := slow fast typ
SLICE_VIEWS_SDC := $(SLICE_VIEWS)/$(SLICE).sdc

$(eval $(call pnr_step,$(SLICE_VIEWS)/flow_as_read.sdc,flow/common/views_sdc.tcl,$(SLICE_PLACED) $(SLICE_SDC_FILES),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_PLACED) VIEWS_OUTPUT=$(SLICE_VIEWS)/flow_as_read.sdc))

$(SLICE_VIEWS_SDC): $(SLICE_VIEWS)/flow_as_read.sdc
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call pnr_step,$(SLICE_VIEWS)/$(SLICE)_$(corner).lib,flow/common/timing_view.tcl,\
	$(SLICE_PLACED) $(SLICE_VIEWS_SDC),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_PLACED) CORNER=$(corner) VIEWS_SDC=$(SLICE_VIEWS_SDC) VIEWS_OUTPUT=$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)))

$(eval $(call pnr_step,$(SLICE_VIEWS)/$(SLICE).lef,flow/common/abstract.tcl,$(SLICE_PLACED),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_PLACED) VIEWS_OUTPUT=$(SLICE_VIEWS)/$(SLICE).lef))

.PHONY: abstract-slice
abstract-slice: $(SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)
	@ls -l $^

# The top's floorplan and placement steps, which add their targets to TOP_CI_TARGETS
TOP_CI_TARGETS :=
-include flow/mfe_top/stages.mk

# Everything that CI runs of the flow, as far as the levels go
.PHONY: ci-flow
ci-flow: place-slice abstract-slice synth-top $(TOP_CI_TARGETS)
