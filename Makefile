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

# Whole sign-off runs, and their parasitics by corner: $(call signoff_spef,level,corner)
SIGNOFF_BUILD := build/signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
signoff_spef = $(SIGNOFF_BUILD)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef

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

FLOW_COMMON := $(wildcard flow/common/*.tcl) $(PNR_HOOKS)

# Synthesis: $(call synth_step,level,design file,constraints,sdc files,black boxes). Its
# digest takes the design file's RTL, includes, defines and resets, and not its bench.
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
	$$(call inputs_sum,$$(call design_list,$(2),files) $(4) $$(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH) $$(SYNTH_DONT_USE) \
		$$(call design_list,$(2),inc) $$(call design_list,$(2),defines) $$(call design_resets,$(2)))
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

# Clock tree and repair at both corners, global and detailed routing, then the final
# database, DEF, netlist and SPEF with the routed checks and timing
SLICE_CTS := $(SLICE_BUILD)/cts/1_cts.odb
SLICE_ROUTE := $(SLICE_BUILD)/route
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_FINAL_ODB := $(SLICE_FINAL)/$(SLICE).odb

$(eval $(call slice_stage,$(SLICE_CTS),$(SLICE_FLOW)/cts.tcl,$(SLICE_PLACED)))
$(eval $(call slice_stage,$(SLICE_ROUTE)/1_global.odb,$(SLICE_FLOW)/global_route.tcl,$(SLICE_CTS)))
$(eval $(call slice_stage,$(SLICE_ROUTE)/2_detail.odb,$(SLICE_FLOW)/detail_route.tcl,$(SLICE_ROUTE)/1_global.odb))
$(eval $(call pnr_step,$(SLICE_FINAL_ODB),$(SLICE_FLOW)/final.tcl,$(SLICE_ROUTE)/2_detail.odb $(SLICE_SDC_FILES),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_ROUTE)/2_detail.odb FINAL_DIR=$(SLICE_FINAL)))

# The final stage writes the SPEF of each corner beside the database. Without this rule a
# parallel or dry make from a clean checkout stops at the SPEF before the stage has run.
$(SLICE_FINAL)/$(SLICE)_%.spef: $(SLICE_FINAL_ODB)
	@test -f $@ || { echo "$@: not written by the final stage"; exit 1; }

# Constraint checks and setup slack of each mode, placed and routed:
# $(call slice_mode_checks,stage,database,clock tree built,SPEF)
SLICE_MODES := func shift mbist
define slice_mode_checks
$(foreach mode,$(SLICE_MODES),$(eval $(call pnr_step,$(SLICE_REPORTS)/modes_$(1)_$(mode).checks,flow/common/mode_checks.tcl,\
	$(2) $(4) $(SLICE_SDC_FILES),\
	$(SLICE_ENV) STAGE_INPUT=$(2) MODE=$(mode) MODE_SDC=constraints/$(SLICE)/$(mode).sdc CHECK_NAME=modes_$(1)_$(mode) \
	CLOCK_TREE_BUILT=$(3) STAGE_SPEF=$(4))))
endef
$(call slice_mode_checks,place,$(SLICE_PLACED),0,)
$(call slice_mode_checks,final,$(SLICE_FINAL_ODB),1,$(SLICE_FINAL)/$(SLICE)_slow.spef)

# The flow's report gate: no unconstrained end, unmatched name, illegal macro, loose
# supply pin, unrouted net, router violation or negative slack beyond signoff/pending
FLOW_REPORT_CHECK := scripts/check_flow_reports.py
SLICE_PLACED_CHECKS := $(SLICE_REPORTS)/place.checks $(SLICE_REPORTS)/cts.checks \
	$(foreach mode,$(SLICE_MODES),$(SLICE_REPORTS)/modes_place_$(mode).checks)
SLICE_ROUTED_CHECKS := $(SLICE_REPORTS)/global_route.checks $(SLICE_REPORTS)/final.checks \
	$(foreach mode,$(SLICE_MODES),$(SLICE_REPORTS)/modes_final_$(mode).checks)

$(SLICE_REPORTS)/place.checks $(SLICE_REPORTS)/cts.checks: $(SLICE_CTS)
$(SLICE_REPORTS)/global_route.checks: $(SLICE_ROUTE)/1_global.odb
$(SLICE_REPORTS)/final.checks: $(SLICE_FINAL_ODB)

$(SLICE_REPORTS)/gate_%.txt: $(FLOW_REPORT_CHECK) signoff/pending FORCE
	@mkdir -p $(@D)
	python3 $(FLOW_REPORT_CHECK) --level $(SLICE) --pending signoff/pending \
		$(if $(filter gate_placed.txt,$(@F)),$(SLICE_PLACED_CHECKS),$(SLICE_ROUTED_CHECKS)) | tee $@.new
	@mv $@.new $@

$(SLICE_REPORTS)/gate_placed.txt: $(SLICE_PLACED_CHECKS)
$(SLICE_REPORTS)/gate_routed.txt: $(SLICE_ROUTED_CHECKS)

# The gate must fail on each of its bad cases
$(SLICE_REPORTS)/gate_cases.txt: $(FLOW_REPORT_CHECK) $(wildcard tests/cases/flow_reports_*/*) \
		tests/cases/run_flow_report_cases.sh
	@mkdir -p $(@D)
	tests/cases/run_flow_report_cases.sh $(SLICE_BUILD)/checks/cases | tee $@.new
	@mv $@.new $@

# GDS: the DEF streamed with the kit's layer map and merged with the kit's cell and SRAM
# layouts. The SRAMs' bit-cell kit holds a few empty cells.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
KIT_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
SLICE_GDS := $(SLICE_FINAL)/$(SLICE).gds

$(SLICE_GDS): $(SLICE_FINAL_ODB) flow/common/def_to_gds.py
	$(KLAYOUT_PYTHON) flow/common/def_to_gds.py --def $(SLICE_FINAL)/$(SLICE).def --lyt $(PLATFORM_DIR)/sg13g2.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
		--allow-empty '$(KIT_GDS_EMPTY)' --out $@.new > $(SLICE_FINAL)/gds.log 2>&1 \
		|| { cat $(SLICE_FINAL)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(SLICE_FINAL)/gds.log

.PHONY: cts-slice route-slice final-slice gds-slice check-slice-placed check-slice-routed test-check-flow-reports
cts-slice: $(SLICE_CTS)
	@cat $(SLICE_REPORTS)/cts.summary

route-slice: $(SLICE_ROUTE)/2_detail.odb

final-slice: $(SLICE_REPORTS)/gate_routed.txt
	@cat $(SLICE_REPORTS)/final.summary

gds-slice: $(SLICE_GDS) final-slice

check-slice-placed: $(SLICE_REPORTS)/gate_placed.txt

check-slice-routed: $(SLICE_REPORTS)/gate_routed.txt

test-check-flow-reports: $(SLICE_REPORTS)/gate_cases.txt

# Picture of the routed slice, for the run records
SLICE_PICTURE ?= runs/mfe_slice_layout.png
LAYOUT_VIEWER ?= openroad -no_splash -exit

.PHONY: picture-slice
picture-slice: $(SLICE_FINAL_ODB) flow/common/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_FINAL)/$(SLICE).def IMAGE_WIDTH=900 IMAGE_OUTPUT=$(SLICE_PICTURE) \
		$(LAYOUT_VIEWER) flow/common/layout_image.tcl > $(SLICE_FINAL)/picture.log 2>&1 \
		|| { tail -5 $(SLICE_FINAL)/picture.log; exit 1; }
	@ls -l $(SLICE_PICTURE)

# Views of the slice for the top: an abstract LEF, Liberty at each corner in a session of
# its own and SPEF at each corner, from the routed database, which a make call that needs
# them routes first. SLICE_VIEWS_FROM=placed takes them from the placed database instead,
# for a quick look at the top. Their constraints are the flow's as read, without the top's
# port drivers, which a timing model would count into every arc.
SLICE_VIEWS_FROM ?= routed
SLICE_VIEW_DB := $(if $(filter routed,$(SLICE_VIEWS_FROM)),$(SLICE_FINAL_ODB),$(SLICE_PLACED))
view_spef = $(if $(filter routed,$(SLICE_VIEWS_FROM)),$(SLICE_FINAL)/$(SLICE)_$(1).spef)
VIEW_CORNERS := slow fast typ
SLICE_VIEWS_SDC := $(SLICE_VIEWS)/$(SLICE).sdc

$(eval $(call pnr_step,$(SLICE_VIEWS)/flow_as_read.sdc,flow/common/views_sdc.tcl,$(SLICE_VIEW_DB) $(SLICE_SDC_FILES),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_VIEW_DB) VIEWS_OUTPUT=$(SLICE_VIEWS)/flow_as_read.sdc))

$(SLICE_VIEWS_SDC): $(SLICE_VIEWS)/flow_as_read.sdc
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call pnr_step,$(SLICE_VIEWS)/$(SLICE)_$(corner).lib,flow/common/timing_view.tcl,\
	$(SLICE_VIEW_DB) $(SLICE_VIEWS_SDC) $(call view_spef,$(corner)),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_VIEW_DB) CORNER=$(corner) VIEWS_SDC=$(SLICE_VIEWS_SDC) \
	VIEWS_SPEF=$(call view_spef,$(corner)) VIEWS_OUTPUT=$(SLICE_VIEWS)/$(SLICE)_$(corner).lib)))

$(eval $(call pnr_step,$(SLICE_VIEWS)/$(SLICE).lef,flow/common/abstract.tcl,$(SLICE_VIEW_DB),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_VIEW_DB) VIEWS_OUTPUT=$(SLICE_VIEWS)/$(SLICE).lef))

$(SLICE_VIEWS)/$(SLICE)_%.spef: $(SLICE_FINAL)/$(SLICE)_%.spef
	cp $< $@

SLICE_VIEW_FILES := $(SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib \
	$(if $(call view_spef,$(corner)),$(SLICE_VIEWS)/$(SLICE)_$(corner).spef))

.PHONY: abstract-slice
abstract-slice: $(SLICE_VIEW_FILES)
	@echo "views from the $(SLICE_VIEWS_FROM) database"
	@ls -l $^

# The top's floorplan and placement steps, which add their targets to TOP_CI_TARGETS
TOP_CI_TARGETS :=
-include flow/mfe_top/stages.mk

# Everything that CI runs of the flow, as far as the levels go
.PHONY: ci-flow
ci-flow: place-slice cts-slice check-slice-placed test-check-flow-reports final-slice gds-slice abstract-slice synth-top $(TOP_CI_TARGETS) \
	test-check-tm2 test-check-antenna

# Checks across both levels' final layouts: flat timing, TopMetal2 spacing
-include flow/flat_timing.mk
-include flow/layout_checks.mk

# Equivalence of each level's last netlist with the RTL
include tools/eq.mk

# Gate-level checks of the netlists
include tools/gate.mk

# Continuous integration. Every step runs, each with its log in build/ci, and the run
# fails at the end if any step failed. Steps run two at a time on half the threads each,
# the longest first, so a step's thread count and results do not depend on which other
# step runs beside it. A level's early sign-off reads its placed DEF, or its synthesized
# netlist where placement did not finish.
CI_BUILD := build/ci
CI_STEPS := top-function slice-function model bench-cases flow slice-early top-early eq-slice eq-top eq-cases
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_JOBS := 2
CI_STEP_THREADS = $(shell threads=$$(( $(THREADS) / $(CI_JOBS) )); echo $$(( threads > 0 ? threads : 1 )))
CI_SLICE_PLACED_DEF := $(SLICE_PLACE)/$(SLICE).def
CI_TOP_PLACED_DEF := $(TOP_PLACED_DEF)

# A step's own make calls run serially. Drop the parent's job slots from MAKEFLAGS, or
# the flow would start its stages in parallel on the slots that other steps leave free.
CI_STEP_MAKEFLAGS = $(filter-out -j% --jobserver%,$(MAKEFLAGS))

# $(call ci_step,name,command). Each line of a step goes to its log and, with the step's
# name in front, to the console. Its row in steps.tsv holds its start, its seconds and the
# machine's load average as it ended.
define ci_step
	@echo "ci: $(1) started on $(THREADS) threads, log in $(CI_BUILD)/$(1).log"; start=$$(date +%s); \
	if ( export MAKEFLAGS='$(CI_STEP_MAKEFLAGS)'; $(2) ) 2>&1 | tee $(CI_BUILD)/$(1).log | sed -u 's/^/$(1): /'; \
	then result=pass; else result=fail; fi; \
	seconds=$$(($$(date +%s) - start)); load=$$(cut -d ' ' -f 1 /proc/loadavg 2>/dev/null); \
	printf '%s\t%s\t%s\t%s\t%s\n' $(1) $$result $$start $$seconds "$$load" >> $(CI_BUILD)/steps.tsv; \
	echo "ci: $(1) $$result in $$seconds s, load average $$load"
endef

# $(call ci_early,level,placed DEF)
ci_early = input=$$(ls $(2) 2>/dev/null || echo build/$(1)/synth/$(1).v); echo "early input: $$input"; \
	signoff run signoff/$(1).toml --early $$input --out $(CI_BUILD)/$(1)_early -j $(THREADS)

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_BUILD) && rm -f $(CI_BUILD)/steps.tsv; started=$$(date +%s); \
	echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time on $(CI_STEP_THREADS) threads each"; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) THREADS=$(CI_STEP_THREADS) $(addprefix ci-step-,$(CI_STEPS)) \
		|| echo "ci: a step broke off, and the steps not yet started were left out"; \
	python3 scripts/ci_summary.py --started $$started $(CI_BUILD)/steps.tsv $(CI_STEPS)

# Function checks of each level, which need only the sources
ci-step-top-function:
	$(call ci_step,top-function,signoff run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_BUILD)/top_function -j $(THREADS))

ci-step-slice-function:
	$(call ci_step,slice-function,signoff run signoff/$(SLICE).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_BUILD)/slice_function -j $(THREADS))

ci-step-model:
	$(call ci_step,model,python3 model/test_mfe_model.py)

ci-step-bench-cases:
	$(call ci_step,bench-cases,$(MAKE) --no-print-directory test-slice-ports test-slice-bench)

# The flow, then the checks that read its databases and netlists
ci-step-flow:
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow)

ci-step-slice-early: ci-step-flow
	$(call ci_step,slice-early,$(call ci_early,$(SLICE),$(CI_SLICE_PLACED_DEF)))

ci-step-top-early: ci-step-flow
	$(call ci_step,top-early,$(call ci_early,$(TOP),$(CI_TOP_PLACED_DEF)))

ci-step-eq-slice: ci-step-flow
	$(call ci_step,eq-slice,$(MAKE) --no-print-directory eq-slice)

ci-step-eq-top: ci-step-flow
	$(call ci_step,eq-top,$(MAKE) --no-print-directory eq-top)

ci-step-eq-cases: ci-step-flow
	$(call ci_step,eq-cases,$(MAKE) --no-print-directory test-eq)

# Testbench runs on RTL
include tools/sim.mk

# Cases of the slice port checks: the clean one passes, and each other case must fail
# the check with its own line
.PHONY: test-slice-ports test-slice-bench
test-slice-ports:
	$(MAKE) --no-print-directory bench SIM_DESIGN=tests/cases/slice_ports/cases.json SIM_BUILD=build/slice_ports_cases

# Cases of the slice's own testbench: it passes on the model's files, and fails on a copy
# with one bit flipped in each case
test-slice-bench:
	tests/cases/run_slice_bench_cases.sh build/slice_bench_cases

# Proofs behind the reasons given for surviving mutants (runs/function_mutants.rst): the
# border engine's beat count (slice survivor 19) and the collector's independence of vector
# words offered without a valid (top survivor 11). The collector's bad task lets the words
# differ in every cycle and must fail.
.PHONY: prove-survivors
prove-survivors:
	sby -f -d build/formal/edge_beat tb/formal/edge_beat.sby
	sby -f -d build/formal/collector_valid tb/formal/collector_valid.sby prove
	bash -c 'source tests/cases/cases.sh; \
	  sby -f -d build/formal/collector_valid_bad tb/formal/collector_valid.sby bad > build/formal/collector_valid_bad.log 2>&1; \
	  judge collector_valid_bad $$? build/formal/collector_valid_bad.log tests/cases/formal/collector_valid_bad.expect part nonzero; finish'

# Sign-off of every level from a clean checkout: the slice to GDS and its whole run,
# then the top on the slice's views, then the project's own netlist checks. The top's
# run needs the slice's to have passed, which its levels check reads.

.PHONY: signoff signoff-slice signoff-top
signoff-slice: gds-slice abstract-slice
	signoff run signoff/$(SLICE).toml --out $(SIGNOFF_BUILD)/$(SLICE) -j $(THREADS)

# Slice views for the top's sign-off, each corner in a session of its own, from the routed
# slice and its own sign-off run's parasitics. The flow's views, which the top's layout
# keeps, come from the flow's extraction and are up to 50 ps off at the slow corner.
SLICE_SIGNOFF_VIEWS := $(SLICE_BUILD)/signoff_views
SLICE_SIGNOFF_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(SLICE_SIGNOFF_VIEWS)/$(SLICE)_$(corner).lib)

slice_signoff_spef = $(call signoff_spef,$(SLICE),$(1))

# The slice's run writes the parasitics, so they wait for it. Add -o signoff-slice to write
# the views from the run as it stands without running it again.
$(SIGNOFF_BUILD)/$(SLICE)/parasitics/%.spef: signoff-slice
	@test -f $@ || { echo "$@: not written by the slice's sign-off run"; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(eval $(call pnr_step,$(SLICE_SIGNOFF_VIEWS)/$(SLICE)_$(corner).lib,flow/common/timing_view.tcl,\
	$(SLICE_FINAL_ODB) $(SLICE_VIEWS_SDC) $(call slice_signoff_spef,$(corner)),\
	$(SLICE_ENV) STAGE_INPUT=$(SLICE_FINAL_ODB) CORNER=$(corner) VIEWS_SDC=$(SLICE_VIEWS_SDC) \
	VIEWS_SPEF=$(call slice_signoff_spef,$(corner)) VIEWS_OUTPUT=$(SLICE_SIGNOFF_VIEWS)/$(SLICE)_$(corner).lib)))

signoff-top: signoff-slice gds-top $(SLICE_SIGNOFF_VIEW_FILES)
	signoff run signoff/$(TOP).toml -D top_build=$(TOP_STAGES) --out $(SIGNOFF_BUILD)/$(TOP) -j $(THREADS)

# The netlist and layout checks read the final layouts, so they start once both exist
signoff: signoff-top
	$(MAKE) --no-print-directory gate-checks check-tm2-top check-tm2-slice check-antenna-top check-antenna-slice flat-timing

# Hand-off views of both levels in build/handoff, from the final layouts and the whole
# sign-off runs as they stand.
include flow/handoff.mk
