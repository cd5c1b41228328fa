# Hand-off views of both levels

# The views are built from the levels' final layouts and their whole sign-off runs as they
# stand. No layout file is a prerequisite, so that the hand-off never starts the layout
# flow. Their content is hashed into one digest, and when it changes they are copied into
# the work folder and every view is written again from the copies.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
HANDOFF_SUM := $(HANDOFF_WORK)/inputs.sum
HANDOFF_COPY := $(HANDOFF_WORK)/copy
HANDOFF_COPIED := $(HANDOFF_COPY)/copied
HANDOFF_LEVELS := $(SLICE) $(TOP)
HANDOFF_CORNERS := slow typ fast
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Each level's final layout and whole sign-off run, where the flow leaves them and as copied
HANDOFF_SOURCE_FINAL_$(SLICE) := $(SLICE_FINAL)
HANDOFF_SOURCE_FINAL_$(TOP) := $(TOP_STAGES)/final
HANDOFF_SOURCE_RUN_$(SLICE) := $(SIGNOFF_BUILD)/$(SLICE)
HANDOFF_SOURCE_RUN_$(TOP) := $(SIGNOFF_BUILD)/$(TOP)
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_FINAL_$(level) := $(HANDOFF_COPY)/$(HANDOFF_SOURCE_FINAL_$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_RUN_$(level) := $(HANDOFF_COPY)/$(HANDOFF_SOURCE_RUN_$(level))))
HANDOFF_SLICE_VIEWS := $(HANDOFF_COPY)/$(SLICE_VIEWS)

# Modes, rails, supplies and routing layers of each level
HANDOFF_MODES_$(SLICE) := func shift mbist
HANDOFF_MODES_$(TOP) := func sw_off shift mbist
HANDOFF_RAILS_$(SLICE) := VDD_SW,VSS
HANDOFF_RAILS_$(TOP) := VDD_AON,VDD_SW,VSS
HANDOFF_SUPPLIES_$(SLICE) := VDD_SW,VSS
HANDOFF_SUPPLIES_$(TOP) := VDD_AON,VDD_SW,VSS
HANDOFF_ROUTING_$(TOP) := Metal2-TopMetal1

# The top reads the slice's delivered Liberty of the same corner: $(call handoff_block_libs,level,corner)
handoff_block_libs = $(if $(filter $(TOP),$(1)),$(HANDOFF)/$(SLICE)_$(2).lib)
handoff_run_spef = $(HANDOFF_RUN_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef

# The model must agree with the routed level within this margin at every port, well under
# the 0.05 ns hold uncertainty that the constraints give each port. The asynchronous ports
# are held by set_max_delay -ignore_clock_latency, which a Liberty model cannot carry: the
# model times them against the block's clock tree, so they are shown and not judged.
HANDOFF_MODEL_MARGIN := 0.02
HANDOFF_ASYNC_$(SLICE) :=
HANDOFF_ASYNC_$(TOP) := rst_n trst_n pwr_ok pwr_en
HANDOFF_ASYNC_REASON := held by set_max_delay -ignore_clock_latency, which a model cannot carry

# The top's layer that carries supplies only
HANDOFF_SUPPLY_LAYER := TopMetal2

# Hash everything that the hand-off reads from the layout builds and the sign-off runs
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_SOURCE_FINAL_$(level))/$(level),.odb .def .gds) \
	$(HANDOFF_SOURCE_RUN_$(level))/report.json $(wildcard $(HANDOFF_SOURCE_RUN_$(level))/parasitics/*.spef) \
	$(wildcard $(HANDOFF_SOURCE_RUN_$(level))/ir/*.log $(HANDOFF_SOURCE_RUN_$(level))/ir/*.voltage.csv)) \
	$(SLICE_VIEWS)/$(SLICE).lef $(SLICE_VIEWS_SDC) $(wildcard $(SLICE_VIEWS)/$(SLICE)_*.lib)

$(HANDOFF_SUM): FORCE
	@for file in $(HANDOFF_INPUTS); do [ -f $$file ] || { echo "handoff: $$file is missing; build the layouts and their sign-off runs first"; exit 1; }; done
	$(call inputs_sum,$(HANDOFF_INPUTS) $(SIGNOFF_SDC_DIR)/sdc.tcl upf/$(TOP).upf $(TOP_SDC_FILES) $(SLICE_SDC_FILES) tools/tools.mk \
		flow/common/views_sdc.tcl flow/common/timing_view.tcl flow/common/routing.tcl flow/common/stage.tcl,$(PNR) $(TOP_STAGES))

# Copy them, and stop if one changed since it was hashed: other builds share the folder
$(HANDOFF_COPIED): $(HANDOFF_SUM)
	@rm -rf $(HANDOFF_COPY)
	@echo "handoff: copying the layouts and sign-off results into $(HANDOFF_COPY)"
	@for file in $(HANDOFF_INPUTS); do mkdir -p $(HANDOFF_COPY)/$$(dirname $$file) && cp $$file $(HANDOFF_COPY)/$$file || exit 1; done
	@grep -E '^[0-9a-f]{64}  build/' $< | (cd $(HANDOFF_COPY) && sha256sum --check --quiet) \
		|| { echo "handoff: a file changed while it was copied; run make handoff again"; exit 1; }
	@touch $@

# Write the netlists of both levels, and the top's abstract with its supply shapes
define handoff_layout
$(HANDOFF_WORK)/layout_$(1).done: $(HANDOFF_COPIED) scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: netlists of $(1), log in $(HANDOFF_WORK)/layout_$(1).log"
	@LEVEL=$(1) HANDOFF_DIR=$(HANDOFF) STAGE_INPUT=$(HANDOFF_FINAL_$(1))/$(1).odb \
	$(if $(filter $(TOP),$(1)),LEF_OUTPUT=$(HANDOFF_WORK)/$(1)_raw.lef SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) SUPPLY_SHAPES=$(HANDOFF_WORK)/$(1)_supply.txt) \
	$(PNR) $(PNR_LOG) $(HANDOFF_WORK)/layout_$(1).log scripts/handoff_layout.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/layout_$(1).log; exit 1; }
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout,$(level))))

$(HANDOFF)/$(TOP).lef: $(HANDOFF_WORK)/layout_$(TOP).done scripts/handoff_lef.py
	python3 scripts/handoff_lef.py $(HANDOFF_WORK)/$(TOP)_raw.lef $(HANDOFF_WORK)/$(TOP)_supply.txt $(HANDOFF_SUPPLY_LAYER) $@

# Copy the slice's abstract and each level's GDS, which its gds stage merged
$(HANDOFF)/$(SLICE).lef: $(HANDOFF_COPIED)
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_VIEWS)/$(SLICE).lef $@

$(HANDOFF)/%.gds: $(HANDOFF_COPIED)
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL_$*)/$*.gds $@

$(HANDOFF)/$(TOP).upf: upf/$(TOP).upf
	@mkdir -p $(@D)
	cp $< $@

# Copy the parasitics that sign-off extracted, at each corner
define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_COPIED)
	@mkdir -p $$(@D)
	cp $(call handoff_run_spef,$(1),$(2)) $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Write the slice's Liberty views, each corner in a session of its own, from sign-off's
# parasitics. The flow's views come from its own extraction and put up to 50 ps more or
# less on 19 ports at the slow corner than the routed slice has with sign-off's.
define handoff_slice_lib
$(HANDOFF)/$(SLICE)_$(1).lib: $(HANDOFF_COPIED) $(HANDOFF)/$(SLICE)_$(1).spef
	@mkdir -p $$(@D)
	@echo "handoff: writing $(SLICE)_$(1).lib, log in $(HANDOFF_WORK)/$(SLICE)_$(1)_lib.log"
	@LEVEL=$(SLICE) CORNER=$(1) STAGE_INPUT=$(HANDOFF_FINAL_$(SLICE))/$(SLICE).odb VIEWS_SDC=$(HANDOFF_COPY)/$(SLICE_VIEWS_SDC) ROUTING_LAYERS=Metal2-Metal5 \
	VIEWS_SPEF=$(HANDOFF)/$(SLICE)_$(1).spef VIEWS_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $(HANDOFF_WORK)/$(SLICE)_$(1)_lib.log flow/common/timing_view.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/$(SLICE)_$(1)_lib.log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_lib,$(corner))))

# Write the top's Liberty views: its flow constraints as read, without the board's drivers,
# which a model would count into every arc, then each corner in a session of its own on
# the slice's view and sign-off's parasitics of that corner
$(HANDOFF_WORK)/$(TOP)_views.sdc: $(HANDOFF_COPIED) $(HANDOFF)/$(SLICE)_slow.lib
	@mkdir -p $(@D)
	@LIBS_SLOW="$(LIBS_SLOW) $(HANDOFF)/$(SLICE)_slow.lib" STAGE_INPUT=$(HANDOFF_FINAL_$(TOP))/$(TOP).odb \
	FLOW_SDC=constraints/$(TOP)/flow.sdc VIEWS_OUTPUT=$(HANDOFF_WORK)/$(TOP)_as_read.sdc \
	$(PNR) $(PNR_LOG) $(HANDOFF_WORK)/$(TOP)_as_read.log flow/common/views_sdc.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/$(TOP)_as_read.log; exit 1; }
	grep -v '^set_driving_cell' $(HANDOFF_WORK)/$(TOP)_as_read.sdc > $@

define handoff_top_lib
$(HANDOFF)/$(TOP)_$(1).lib: $(HANDOFF_WORK)/$(TOP)_views.sdc $(HANDOFF)/$(SLICE)_$(1).lib $(HANDOFF)/$(TOP)_$(1).spef
	@echo "handoff: $(TOP) $(1) view, log in $(HANDOFF_WORK)/$(TOP)_$(1)_lib.log"
	@LEVEL=$(TOP) CORNER=$(1) LIBS_$(call uppercase,$(1))="$(LIBS_$(call uppercase,$(1))) $(HANDOFF)/$(SLICE)_$(1).lib" \
	STAGE_INPUT=$(HANDOFF_FINAL_$(TOP))/$(TOP).odb VIEWS_SDC=$(HANDOFF_WORK)/$(TOP)_views.sdc \
	ROUTING_LAYERS=$(HANDOFF_ROUTING_$(TOP)) VIEWS_SPEF=$(HANDOFF)/$(TOP)_$(1).spef VIEWS_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $(HANDOFF_WORK)/$(TOP)_$(1)_lib.log flow/common/timing_view.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/$(TOP)_$(1)_lib.log; exit 1; }
endef
uppercase = $(shell echo $(1) | tr a-z A-Z)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib,$(corner))))

# Time the same port constraints on the routed database with sign-off's parasitics and on
# a wrapper around the model, and compare them port by port
HANDOFF_VIEWS_SDC_$(SLICE) := $(HANDOFF_WORK)/$(SLICE)_views.sdc
HANDOFF_VIEWS_SDC_$(TOP) := $(HANDOFF_WORK)/$(TOP)_views.sdc

# Keep the slice's constraints as its views were written from them
$(HANDOFF_WORK)/$(SLICE)_views.sdc: $(HANDOFF_COPIED)
	cp $(HANDOFF_COPY)/$(SLICE_VIEWS_SDC) $@

define handoff_model_wrapper
$(HANDOFF_WORK)/$(1)_model.v: $(HANDOFF_WORK)/layout_$(1).done $(HANDOFF_VIEWS_SDC_$(1)) scripts/handoff_model_wrapper.py
	python3 scripts/handoff_model_wrapper.py $(HANDOFF)/$(1).v $(1) $$@ $(HANDOFF_VIEWS_SDC_$(1)) $(HANDOFF_WORK)/$(1)_model.sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_model_wrapper,$(level))))

define handoff_model_check
$(HANDOFF_WORK)/ports/$(1)_$(2)_routed.txt: $(HANDOFF_WORK)/$(1)_model.v $(HANDOFF)/$(1)_$(2).spef \
		$(call handoff_block_libs,$(1),$(2)) scripts/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	@CORNER=$(2) BLOCK_LIBS="$(call handoff_block_libs,$(1),$(2))" STAGE_INPUT=$(HANDOFF_FINAL_$(1))/$(1).odb \
	SPEF=$(HANDOFF)/$(1)_$(2).spef PORT_SDC=$(HANDOFF_WORK)/$(1)_model.sdc PORTS_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $$(basename $$@).log scripts/handoff_port_timing.tcl > /dev/null \
		|| { tail -20 $$(basename $$@).log; exit 1; }

$(HANDOFF_WORK)/ports/$(1)_$(2)_model.txt: $(HANDOFF_WORK)/$(1)_model.v $(HANDOFF)/$(1)_$(2).lib scripts/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	@CORNER=$(2) LIBS_$(call uppercase,$(2))= BLOCK_LIBS=$(HANDOFF)/$(1)_$(2).lib PORT_NETLIST=$(HANDOFF_WORK)/$(1)_model.v \
	PORT_TOP=$(1)_model PORT_SDC=$(HANDOFF_WORK)/$(1)_model.sdc PORTS_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $$(basename $$@).log scripts/handoff_port_timing.tcl > /dev/null \
		|| { tail -20 $$(basename $$@).log; exit 1; }

$(HANDOFF_CHECKS)/model_$(1)_$(2).txt: $(HANDOFF_WORK)/ports/$(1)_$(2)_routed.txt $(HANDOFF_WORK)/ports/$(1)_$(2)_model.txt \
		scripts/handoff_check_model.py scripts/handoff_common.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_check_model.py --routed $$(word 1,$$^) --model $$(word 2,$$^) --margin $(HANDOFF_MODEL_MARGIN) \
		--label "$(1) $(2)" $(if $(HANDOFF_ASYNC_$(1)),--uncompared $(HANDOFF_ASYNC_$(1)) \
		--reason "$(HANDOFF_ASYNC_REASON)") > $$@.new 2>&1; mv $$@.new $$@
	@tail -3 $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_check,$(level),$(corner)))))

# Write the plain constraints of each mode at each corner from the clock arrivals on the
# routed level, then judge them in three sessions: the mode's own SDC and the plain one on
# the routed database, and the plain one alone on the delivered netlist
define handoff_sdc
$(HANDOFF_WORK)/arrivals/$(1)_$(2)_$(3).txt: $(HANDOFF)/$(1)_$(3).spef $(call handoff_block_libs,$(1),$(3)) \
		scripts/handoff_clock_arrival.tcl
	@mkdir -p $$(@D)
	@LEVEL=$(1) CORNER=$(3) MODE_SDC=constraints/$(1)/$(2).sdc BLOCK_LIBS="$(call handoff_block_libs,$(1),$(3))" \
	STAGE_INPUT=$(HANDOFF_FINAL_$(1))/$(1).odb SPEF=$(HANDOFF)/$(1)_$(3).spef ARRIVAL_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $$(basename $$@).log scripts/handoff_clock_arrival.tcl > /dev/null \
		|| { tail -20 $$(basename $$@).log; exit 1; }

$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/arrivals/$(1)_$(2)_$(3).txt scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl constraints/$(1)/$(2).sdc $$< $$@ "$(HANDOFF_SOURCE_FINAL_$(1))"

$(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_own.txt: $(HANDOFF)/$(1)_$(3).spef $(call handoff_block_libs,$(1),$(3)) \
		scripts/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	@CORNER=$(3) BLOCK_LIBS="$(call handoff_block_libs,$(1),$(3))" STAGE_INPUT=$(HANDOFF_FINAL_$(1))/$(1).odb \
	SPEF=$(HANDOFF)/$(1)_$(3).spef PORT_SDC=constraints/$(1)/$(2).sdc CLOCK_TREE_BUILT=1 PORTS_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $$(basename $$@).log scripts/handoff_port_timing.tcl > /dev/null \
		|| { tail -20 $$(basename $$@).log; exit 1; }

$(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_plain.txt: $(HANDOFF)/$(1)_$(2)_$(3).sdc scripts/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	@CORNER=$(3) BLOCK_LIBS="$(call handoff_block_libs,$(1),$(3))" STAGE_INPUT=$(HANDOFF_FINAL_$(1))/$(1).odb \
	SPEF=$(HANDOFF)/$(1)_$(3).spef PORT_SDC=$$< PORTS_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $$(basename $$@).log scripts/handoff_port_timing.tcl > /dev/null \
		|| { tail -20 $$(basename $$@).log; exit 1; }

$(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_alone.txt: $(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/layout_$(1).done \
		scripts/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	@CORNER=$(3) BLOCK_LIBS="$(call handoff_block_libs,$(1),$(3))" PORT_NETLIST=$(HANDOFF)/$(1).v PORT_TOP=$(1) \
	SPEF=$(HANDOFF)/$(1)_$(3).spef PORT_SDC=$$< PORTS_OUTPUT=$$@ \
	$(PNR) $(PNR_LOG) $$(basename $$@).log scripts/handoff_port_timing.tcl > /dev/null \
		|| { tail -20 $$(basename $$@).log; exit 1; }

$(HANDOFF_CHECKS)/sdc_$(1)_$(2)_$(3).txt: $(HANDOFF)/$(1)_$(2)_$(3).sdc \
		$(addprefix $(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_,own.txt plain.txt alone.txt) scripts/handoff_check_sdc.py scripts/handoff_common.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_check_sdc.py --sdc $$< --alone $(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_alone.txt \
		--alone-log $(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_alone.log --original $(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_own.txt \
		--plain $(HANDOFF_WORK)/ports/$(1)_$(2)_$(3)_plain.txt --label "$(1) $(2) $(3)" > $$@.new 2>&1; mv $$@.new $$@
	@tail -2 $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Check each level's layout views and the sign-off run that the parasitics and the IR
# results come from, then summarize the run's IR drop
HANDOFF_MAP := $(PLATFORM_DIR)/sg13g2.map

define handoff_level_checks
$(HANDOFF_CHECKS)/gds_$(1).txt: $(HANDOFF)/$(1).gds $(if $(filter $(TOP),$(1)),$(HANDOFF)/$(SLICE).gds) scripts/handoff_check_gds.py scripts/handoff_common.py
	@mkdir -p $$(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_check_gds.py --gds $(HANDOFF)/$(1).gds --top $(1) --def $(HANDOFF_FINAL_$(1))/$(1).def \
		$(if $(filter $(TOP),$(1)),--block $(SLICE)=$(HANDOFF)/$(SLICE).gds) --allow-empty '$(KIT_GDS_EMPTY)' > $$@.new 2>&1; mv $$@.new $$@
	@tail -1 $$@

$(HANDOFF_CHECKS)/lef_$(1).txt: $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).gds scripts/handoff_check_lef.py scripts/handoff_common.py
	@mkdir -p $$(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_check_lef.py --lef $(HANDOFF)/$(1).lef --gds $(HANDOFF)/$(1).gds --map $(HANDOFF_MAP) > $$@.new 2>&1; mv $$@.new $$@
	@tail -1 $$@

$(HANDOFF_CHECKS)/netlists_$(1).txt: $(HANDOFF_WORK)/layout_$(1).done scripts/handoff_check_netlists.py scripts/handoff_common.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_check_netlists.py --netlist $(HANDOFF)/$(1).v --lvs $(HANDOFF)/$(1)_lvs.v \
		--def $(HANDOFF_FINAL_$(1))/$(1).def $(addprefix --lef ,$(CELL_LEF)) --top $(1) --supplies $(HANDOFF_SUPPLIES_$(1)) > $$@.new 2>&1; mv $$@.new $$@
	@tail -1 $$@

$(HANDOFF_CHECKS)/run_$(1).txt: $(HANDOFF_COPIED) scripts/handoff_check_run.py scripts/handoff_common.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_check_run.py --run $(HANDOFF_RUN_$(1)) \
		$(foreach kind,.def .gds,--file $(HANDOFF_SOURCE_FINAL_$(1))/$(1)$(kind)=$(HANDOFF_FINAL_$(1))/$(1)$(kind)) \
		--keep parasitics --keep ir > $$@.new 2>&1; mv $$@.new $$@
	@tail -1 $$@

$(HANDOFF)/ir/$(1)_ir.tsv: $(HANDOFF_CHECKS)/run_$(1).txt scripts/handoff_ir.py scripts/handoff_common.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_ir.py --run $(HANDOFF_RUN_$(1)) --source $(HANDOFF_SOURCE_RUN_$(1)) --rails $(HANDOFF_RAILS_$(1)) --volts 1.2 --limit 0.8 \
		$(if $(filter $(TOP),$(1)),--def $(HANDOFF_FINAL_$(1))/$(1).def --block-run $(SLICE)=$(HANDOFF_RUN_$(SLICE)) --pictures $$(@D)) \
		--output $$@ > $(HANDOFF_CHECKS)/ir_$(1).txt || { cat $(HANDOFF_CHECKS)/ir_$(1).txt; exit 1; }
	@cat $(HANDOFF_CHECKS)/ir_$(1).txt
	@for rail in $(subst $(comma), ,$(HANDOFF_RAILS_$(1))); do cp $(HANDOFF_RUN_$(1))/ir/$$$$rail.voltage.csv $$(@D)/$(1)_$$$$rail.voltage.csv; done
endef
comma := ,
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_checks,$(level))))

# List each delivered file with its source and its check
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))

define handoff_entries
$(1).gds	gds stage of $(HANDOFF_SOURCE_FINAL_$(1)) (kit's cells$(if $(filter $(TOP),$(1)), and the slices from $(SLICE).gds) merged); judged by sign-off run $(HANDOFF_SOURCE_RUN_$(1))	$(HANDOFF_CHECKS)/gds_$(1).txt
$(1).lef	$(if $(filter $(TOP),$(1)),scripts/handoff_layout.tcl and scripts/handoff_lef.py on $(HANDOFF_SOURCE_FINAL_$(1))/$(1).odb,abstract-slice ($(SLICE_VIEWS)/$(SLICE).lef))	$(HANDOFF_CHECKS)/lef_$(1).txt
$(1).v	scripts/handoff_layout.tcl on $(HANDOFF_SOURCE_FINAL_$(1))/$(1).odb, physical cells left out	$(HANDOFF_CHECKS)/netlists_$(1).txt
$(1)_lvs.v	scripts/handoff_layout.tcl on $(HANDOFF_SOURCE_FINAL_$(1))/$(1).odb, every cell and the supplies	$(HANDOFF_CHECKS)/netlists_$(1).txt
$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib	flow/common/timing_view.tcl in a session at $(corner) on $(HANDOFF_SOURCE_FINAL_$(1))/$(1).odb with sign-off's parasitics	$(HANDOFF_CHECKS)/model_$(1)_$(corner).txt
$(1)_$(corner).spef	sign-off run $(HANDOFF_SOURCE_RUN_$(1)): parasitics/$(SIGNOFF_CORNER_$(corner)).spef	$(HANDOFF_CHECKS)/run_$(1).txt
)$(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc	scripts/handoff_sdc.tcl from constraints/$(1)/$(mode).sdc and the arrivals at $(corner)	$(HANDOFF_CHECKS)/sdc_$(1)_$(mode)_$(corner).txt
))ir/$(1)_ir.tsv	scripts/handoff_ir.py on sign-off run $(HANDOFF_SOURCE_RUN_$(1)): ir/	$(HANDOFF_CHECKS)/run_$(1).txt
$(foreach rail,$(subst $(comma), ,$(HANDOFF_RAILS_$(1))),ir/$(1)_$(rail).voltage.csv	sign-off run $(HANDOFF_SOURCE_RUN_$(1)): ir/$(rail).voltage.csv	$(HANDOFF_CHECKS)/run_$(1).txt
$(if $(filter $(TOP),$(1)),ir/$(1)_$(rail)_drop.png	scripts/handoff_ir.py on sign-off run $(HANDOFF_SOURCE_RUN_$(1)): ir/$(rail).voltage.csv	$(HANDOFF_CHECKS)/run_$(1).txt
))
endef

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .lef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))) \
	$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/,$(call handoff_sdc_files,$(level))) $(HANDOFF)/ir/$(level)_ir.tsv) \
	$(HANDOFF)/$(TOP).upf
HANDOFF_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_CHECKS)/,gds_$(level).txt lef_$(level).txt \
	netlists_$(level).txt run_$(level).txt $(foreach corner,$(HANDOFF_CORNERS),model_$(level)_$(corner).txt) \
	$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),sdc_$(level)_$(mode)_$(corner).txt))))

$(HANDOFF_CHECKS)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_REPORTS) scripts/handoff_manifest.py scripts/handoff_common.py
	$(file >$(HANDOFF_WORK)/entries.tsv,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_entries,$(level)))$(TOP).upf	upf/$(TOP).upf, committed	-)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --entries $(HANDOFF_WORK)/entries.tsv \
		--output $(HANDOFF)/manifest.tsv > $@.new; status=$$?; mv $@.new $@; grep -v '^manifest: [^FP]' $@; exit $$status

.PHONY: handoff
handoff: $(HANDOFF_CHECKS)/manifest.txt
	@grep -h 'model check: .*worst\|sdc check: .*outputs' $(HANDOFF_CHECKS)/model_*.txt $(HANDOFF_CHECKS)/sdc_*.txt | sort | head -60
	@cat $(HANDOFF)/ir/*_ir.tsv | grep -v '^#'
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/manifest.tsv) - 2)) files in $(HANDOFF), listed in $(HANDOFF)/manifest.tsv"

# Bad cases, each of which must make its check fail. The case of the plain constraints
# times the delivered top, so it needs a finished hand-off.
.PHONY: test-handoff
test-handoff:
	@mkdir -p $(HANDOFF_WORK)
	PNR="$(PNR)" PNR_LOG="$(PNR_LOG)" KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) HANDOFF=$(HANDOFF) \
		tests/cases/handoff_cases.sh $(HANDOFF_WORK)/cases | tee $(HANDOFF_WORK)/cases.txt

# Copy the top's drop maps for the run record
.PHONY: handoff-pictures
handoff-pictures: $(HANDOFF)/ir/$(TOP)_ir.tsv
	for rail in $(subst $(comma), ,$(HANDOFF_RAILS_$(TOP))); do cp $(HANDOFF)/ir/$(TOP)_$${rail}_drop.png runs/handoff_$(TOP)_$${rail}_drop.png; done
	@ls -l runs/handoff_$(TOP)_*_drop.png
