# Top floorplan and placement stages

# Fallbacks where tools/tools.mk leaves a name unset
THREADS ?= 4
PNR ?= openroad -threads $(THREADS) -no_splash -exit
PNR_LOG ?= -log
PNR_PYTHON ?= openroad -python -no_splash -exit
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LIBS_SLOW ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEFS LIBS_SLOW

# Inputs and folders. The stages of the data-flow floorplan build in build/mfe_top,
# beside the synthesized netlist.
TOP_FLOW_DIR := flow/mfe_top
TOP_STAGES := build/mfe_top
TOP_NETLIST ?= build/mfe_top/synth/mfe_top.v

SLICE_VIEWS ?= build/mfe_slice/views
TOP_SLICE_VIEWS_DIR ?= $(SLICE_VIEWS)
TOP_PLACE_SDC ?= constraints/mfe_top/flow.sdc
# The top's copy of the slice's abstract, open on TopMetal1 between the slice's straps
TOP_SLICE_LEF := $(TOP_STAGES)/slice_view/mfe_slice.lef
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS_DIR)/mfe_slice_slow.lib
# Scripts that the stages source by their own folder
TOP_SOURCED_SCRIPTS := $(addprefix $(TOP_FLOW_DIR)/,grid.tcl reset_tree.tcl session.tcl)
TOP_FLOW_COMMON := $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/libraries.tcl $(TOP_SLICE_VIEWS) tools/tools.mk \
                   $(wildcard flow/common/*.tcl) $(TOP_SOURCED_SCRIPTS)
TOP_FLOORPLAN := $(TOP_STAGES)/floorplan/mfe_top.odb
TOP_PLACE := $(TOP_STAGES)/place/mfe_top.odb
TOP_REPORTS := $(TOP_STAGES)/reports

$(TOP_SLICE_LEF): $(TOP_SLICE_VIEWS_DIR)/mfe_slice.lef $(TOP_FLOW_DIR)/slice_view.py
	@mkdir -p $(@D)
	python3 $(TOP_FLOW_DIR)/slice_view.py $< $@

# Rewrite a stage's digest only when the content of its inputs changes, so that the
# stage runs again on new content and not on a new file date
define top_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run a stage's script, with its log beside its database
define top_stage
	@mkdir -p $(@D)
	@echo "$(@F): log in $(@D)/$(1).log"
	@RESULTS_DIR=$(@D) TOP_NETLIST=$(TOP_NETLIST) SLICE_VIEWS=$(TOP_SLICE_VIEWS_DIR) SLICE_LEF=$(TOP_SLICE_LEF) FLOORPLAN_DB=$(TOP_FLOORPLAN) \
	TOP_SDC=$(TOP_PLACE_SDC) $(PNR) $(PNR_LOG) $(@D)/$(1).log $(TOP_FLOW_DIR)/$(1).tcl > /dev/null \
		|| { tail -20 $(@D)/$(1).log; exit 1; }
endef

# Floorplan, macros, pins and power grid
TOP_FLOORPLAN_INPUTS := $(TOP_FLOW_COMMON) $(TOP_FLOW_DIR)/floorplan.tcl $(TOP_FLOW_DIR)/grid.tcl $(TOP_NETLIST)

$(TOP_STAGES)/floorplan/inputs.sum: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call top_digest,$(TOP_FLOORPLAN_INPUTS),$(PNR))

$(TOP_FLOORPLAN): $(TOP_STAGES)/floorplan/inputs.sum
	$(call top_stage,floorplan)

# Placement, repair and placed timing at the slow corner
TOP_PLACE_INPUTS := $(TOP_FLOW_COMMON) $(TOP_FLOW_DIR)/place.tcl $(TOP_FLOORPLAN) $(TOP_PLACE_SDC) \
                    $(wildcard constraints/mfe_top/*.sdc)

$(TOP_STAGES)/place/inputs.sum: $(TOP_PLACE_INPUTS) FORCE
	$(call top_digest,$(TOP_PLACE_INPUTS),$(PNR) $(TOP_PLACE_SDC))

$(TOP_PLACE): $(TOP_STAGES)/place/inputs.sum
	$(call top_stage,place)

# Later stages, each in a session at the slow and fast corners on the database of the one
# before: $(call top_layout_stage,name,input)
TOP_SESSION_VIEWS := $(foreach corner,slow fast,$(TOP_SLICE_VIEWS_DIR)/mfe_slice_$(corner).lib)
define top_layout_stage
$(TOP_STAGES)/$(1)/inputs.sum: $(TOP_FLOW_COMMON) $(TOP_FLOW_DIR)/session.tcl $(TOP_FLOW_DIR)/$(1).tcl $(2) \
		$(TOP_SESSION_VIEWS) $(wildcard constraints/mfe_top/*.sdc) FORCE
	$$(call top_digest,$(TOP_FLOW_COMMON) $(TOP_FLOW_DIR)/session.tcl $(TOP_FLOW_DIR)/$(1).tcl $(2) \
		$(TOP_SESSION_VIEWS) $(wildcard constraints/mfe_top/*.sdc),$$(PNR))

$(TOP_STAGES)/$(1)/mfe_top.odb: $(TOP_STAGES)/$(1)/inputs.sum
	@mkdir -p $$(@D)
	@echo "$(1): log in $$(@D)/$(1).log"
	@STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ REPORTS_DIR=$(TOP_REPORTS) FLOW_SDC=constraints/mfe_top/flow.sdc \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS_DIR) SLICE_LEF=$(TOP_SLICE_LEF) $$(PNR) $$(PNR_LOG) $$(@D)/$(1).log $(TOP_FLOW_DIR)/$(1).tcl > /dev/null \
		|| { tail -20 $$(@D)/$(1).log; exit 1; }
endef

TOP_CTS := $(TOP_STAGES)/cts/mfe_top.odb
$(eval $(call top_layout_stage,cts,$(TOP_PLACE)))

# Timing of every mode after a stage, each mode in a session of its own with its own
# constraints alone: $(call top_mode,stage,prerequisite,database,mode,environment)
TOP_MODES := func sw_off shift mbist
define top_mode
$(TOP_REPORTS)/$(1)_$(4).mode: $(2) $(TOP_FLOW_DIR)/report_modes.tcl $(wildcard constraints/mfe_top/*.sdc)
	@mkdir -p $$(@D)
	@STAGE_INPUT=$(3) STAGE_NAME=$(1) MODE=$(4) $(5) REPORTS_DIR=$(TOP_REPORTS) FLOW_SDC=constraints/mfe_top/$(4).sdc \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS_DIR) SLICE_LEF=$(TOP_SLICE_LEF) $$(PNR) $$(PNR_LOG) $(TOP_REPORTS)/$(1)_$(4)_modes.log \
		$(TOP_FLOW_DIR)/report_modes.tcl > /dev/null || { tail -20 $(TOP_REPORTS)/$(1)_$(4)_modes.log; exit 1; }
endef

# The table of a stage's modes: $(call top_modes,stage,prerequisite,database,environment)
define top_modes
$(foreach mode,$(TOP_MODES),$(eval $(call top_mode,$(1),$(2),$(3),$(mode),$(4))))
$(TOP_REPORTS)/$(1)_modes.txt: $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/$(1)_$(mode).mode)
	@{ printf '%-8s %12s %12s %12s %12s\n' mode setup_slow tns_slow hold_slow hold_fast; cat $$^; } > $$@
endef
$(eval $(call top_modes,cts,$(TOP_CTS),$(TOP_CTS)))

TOP_GLOBAL_ROUTE := $(TOP_STAGES)/global_route/mfe_top.odb
$(eval $(call top_layout_stage,global_route,$(TOP_CTS)))
$(eval $(call top_modes,global_route,$(TOP_GLOBAL_ROUTE),$(TOP_GLOBAL_ROUTE)))

TOP_DETAIL_ROUTE := $(TOP_STAGES)/detail_route/mfe_top.odb
$(eval $(call top_layout_stage,detail_route,$(TOP_GLOBAL_ROUTE)))

# Last setup and hold misses, repaired on the routed database's own extraction
TOP_ECO := $(TOP_STAGES)/eco/mfe_top.odb
$(eval $(call top_layout_stage,eco,$(TOP_DETAIL_ROUTE)))

# Final database, DEF and netlist, and the GDS merged with the slice's and the kit's
TOP_FINAL := $(TOP_STAGES)/final
$(TOP_FINAL)/mfe_top.def: $(TOP_ECO) $(TOP_FLOW_DIR)/final.tcl
	@mkdir -p $(@D)
	@STAGE_INPUT=$(TOP_ECO) FINAL_DIR=$(TOP_FINAL) REPORTS_DIR=$(TOP_REPORTS) FLOW_SDC=constraints/mfe_top/flow.sdc \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS_DIR) SLICE_LEF=$(TOP_SLICE_LEF) $(PNR) $(PNR_LOG) $(TOP_FINAL)/final.log \
		$(TOP_FLOW_DIR)/final.tcl > /dev/null || { tail -20 $(TOP_FINAL)/final.log; exit 1; }

# Timing of every mode on the final parasitics
$(eval $(call top_modes,final,$(TOP_FINAL)/mfe_top.def,$(TOP_FINAL)/mfe_top.odb,SPEF_DIR=$(TOP_FINAL)))

SLICE_FINAL_GDS ?= build/mfe_slice/final/mfe_slice.gds
$(TOP_FINAL)/mfe_top.gds: $(TOP_FINAL)/mfe_top.def $(SLICE_FINAL_GDS) flow/common/def_to_gds.py
	$(KLAYOUT_PYTHON) flow/common/def_to_gds.py --def $< --lyt $(PLATFORM_DIR)/sg13g2.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TOP_SLICE_LEF)) $(addprefix --gds ,$(KIT_GDS)) \
		--block mfe_slice=$(SLICE_FINAL_GDS) --allow-empty '$(KIT_GDS_EMPTY)' --out $@.new > $(TOP_FINAL)/gds.log 2>&1 \
		|| { cat $(TOP_FINAL)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(TOP_FINAL)/gds.log

# Picture of the top for the run records, from the latest stage's DEF
TOP_PICTURE ?= runs/mfe_top_layout.png
TOP_PICTURE_DEF ?= $(TOP_STAGES)/cts/mfe_top.def

.PHONY: picture-top
picture-top: $(TOP_SLICE_LEF) $(TOP_FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_PICTURE_DEF) IMAGE_WIDTH=800 IMAGE_OUTPUT=$(TOP_PICTURE) \
	SLICE_LEF=$(TOP_SLICE_LEF) openroad -no_splash -exit $(TOP_FLOW_DIR)/picture.tcl > $(TOP_STAGES)/picture.log 2>&1 \
		|| { tail -5 $(TOP_STAGES)/picture.log; exit 1; }
	@ls -l $(TOP_PICTURE)

.PHONY: cts-top global-route-top detail-route-top eco-top final-top gds-top
detail-route-top: $(TOP_DETAIL_ROUTE)
	@grep -h "route:" $(TOP_STAGES)/detail_route/detail_route.log

eco-top: $(TOP_ECO)
	@grep -h "eco:" $(TOP_STAGES)/eco/eco.log

# The routed top's flow report gate, which fails on any fault that signoff/pending does
# not list
$(TOP_REPORTS)/gate_routed.txt: $(TOP_FINAL)/mfe_top.def scripts/check_flow_reports.py signoff/pending
	python3 scripts/check_flow_reports.py --level mfe_top --pending signoff/pending $(TOP_REPORTS)/final.checks \
		| tee $@.new
	@mv $@.new $@

final-top: $(TOP_FINAL)/mfe_top.def $(TOP_REPORTS)/final_modes.txt $(TOP_REPORTS)/gate_routed.txt
	@cat $(TOP_REPORTS)/final.summary $(TOP_REPORTS)/final_modes.txt

gds-top: $(TOP_FINAL)/mfe_top.gds final-top

global-route-top: $(TOP_GLOBAL_ROUTE) $(TOP_REPORTS)/global_route_modes.txt
	@cat $(TOP_REPORTS)/global_route.summary $(TOP_REPORTS)/global_route_modes.txt

cts-top: $(TOP_CTS) $(TOP_REPORTS)/cts_modes.txt
	@cat $(TOP_REPORTS)/cts.summary $(TOP_REPORTS)/cts_modes.txt

# Floorplan and scan targets of each level, held against the placed designs
FLOORPLAN_CHECK := scripts/check_floorplan.py
TOP_PLACED_DEF := $(TOP_STAGES)/place/mfe_top.def
TOP_CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TOP_SLICE_LEF)

$(TOP_STAGES)/checks/floorplan_top.pass: $(TOP_PLACE) $(FLOORPLAN_CHECK) signoff/pending
	@mkdir -p $(@D)
	$(PNR_PYTHON) $(FLOORPLAN_CHECK) --level mfe_top --def $(TOP_PLACED_DEF) --pending signoff/pending \
		--settings $(TOP_FLOW_DIR)/settings.tcl $(addprefix --lef ,$(TOP_CHECK_LEFS)) \
		--report $(@D)/floorplan_top.txt
	@touch $@

# The check must fail on each of its bad cases
$(TOP_STAGES)/checks/cases.txt: $(FLOORPLAN_CHECK) $(wildcard tests/cases/floorplan_*/*)
	@mkdir -p $(@D)
	PNR_PYTHON="$(PNR_PYTHON)" tests/cases/run_floorplan_cases.sh $(TOP_STAGES)/checks/cases | tee $@.new
	@mv $@.new $@

# Placed timing in functional mode at the slow corner, with the slice's view
TOP_PLACE_FUNC := $(TOP_REPORTS)/place_func.summary

$(TOP_PLACE_FUNC): $(TOP_PLACE) constraints/mfe_top/func.sdc constraints/mfe_top/interfaces.sdc
	@mkdir -p $(@D)
	@STAGE_INPUT=$(TOP_PLACE) MODE=func MODE_SDC=constraints/mfe_top/func.sdc REPORTS_DIR=$(TOP_REPORTS) \
	ROUTING_LAYERS=Metal2-TopMetal1 LIBS_SLOW="$(LIBS_SLOW) $(TOP_SLICE_VIEWS_DIR)/mfe_slice_slow.lib" \
	$(PNR) $(PNR_LOG) $(TOP_REPORTS)/place_func.log flow/common/report_timing.tcl > /dev/null \
		|| { tail -20 $(TOP_REPORTS)/place_func.log; exit 1; }

.PHONY: floorplan-top place-top check-floorplan-top test-check-floorplan
floorplan-top: $(TOP_FLOORPLAN)

place-top: $(TOP_PLACE) $(TOP_PLACE_FUNC)
	@cat $(TOP_STAGES)/place/timing.txt $(TOP_PLACE_FUNC)
	@head -6 $(TOP_REPORTS)/place_func.paths

check-floorplan-top: $(TOP_STAGES)/checks/floorplan_top.pass

test-check-floorplan: $(TOP_STAGES)/checks/cases.txt

TOP_CI_TARGETS += test-check-floorplan place-top check-floorplan-top final-top
