# Flat timing across both levels

FLAT_BUILD := build/flat
FLAT_MODES := func sw_off shift mbist
FLAT_CORNERS := slow fast
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_SUMMARY := scripts/flat_timing_summary.py
FLAT_SLICE := build/mfe_slice/final
FLAT_TOP := $(TOP_STAGES)/final

# Each level's parasitics come from its own whole sign-off run, as sign-off extracted them
flat_spef = $(call signoff_spef,$(1),$(2))

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).txt))

# Two sessions at a time of four threads each keep the run to eight threads
FLAT_JOBS ?= 2
FLAT_THREADS ?= 4

flat_libs = $(if $(filter slow,$(1)),$(LIBS_SLOW),$(LIBS_FAST))

# One session: $(call flat_session,mode,corner)
define flat_session
$(FLAT_BUILD)/$(1)_$(2).txt: $(FLAT_BUILD)/$(1)_$(2).sum
	@rm -f $$@
	@echo "$$(@F): log in $(FLAT_BUILD)/$(1)_$(2).log"
	@MODE=$(1) CORNER=$(2) MODE_SDC=constraints/mfe_top/$(1).sdc FLAT_OUTPUT=$$@ \
	SLICE_NETLIST=$(FLAT_SLICE)/mfe_slice.v SLICE_SPEF=$(call flat_spef,$(SLICE),$(2)) \
	TOP_NETLIST=$(FLAT_TOP)/mfe_top.v TOP_SPEF=$(call flat_spef,$(TOP),$(2)) \
	$$(PNR) $$(PNR_LOG) $(FLAT_BUILD)/$(1)_$(2).log $(FLAT_SCRIPT) > /dev/null \
		|| { tail -20 $(FLAT_BUILD)/$(1)_$(2).log; exit 1; }

$(FLAT_BUILD)/$(1)_$(2).sum: FORCE
	$$(call inputs_sum,$(FLAT_SLICE)/mfe_slice.v $(call flat_spef,$(SLICE),$(2)) \
		$(FLAT_TOP)/mfe_top.v $(call flat_spef,$(TOP),$(2)) $(TOP_SDC_FILES) $(SIGNOFF_SDC_DIR)/sdc.tcl \
		$(call flat_libs,$(2)) $(FLAT_SCRIPT) tools/tools.mk,$$(PNR))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Run every session, even past a failed one, then gather them. The summary fails on a
# missing session, a missing or unreadable figure and on negative slack.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) THREADS=$(FLAT_THREADS) $(FLAT_SESSIONS) \
		|| echo "flat-timing: a session failed"; \
	echo "flat-timing: sessions took $$(($$(date +%s) - start)) s"
	python3 $(FLAT_SUMMARY) --top $(FLAT_TOP) --output $(FLAT_BUILD)/summary.txt $(FLAT_SESSIONS)

# Bad cases, each of which must make the check fail
FLAT_CASES := $(sort $(wildcard tests/cases/flat_timing_*/case.env))

.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p $(FLAT_BUILD)/cases
	PNR="$(PNR)" PNR_LOG="$(PNR_LOG)" THREADS=$(FLAT_THREADS) FLAT_SLICE=$(FLAT_SLICE) FLAT_TOP=$(FLAT_TOP) \
		tests/cases/flat_timing_cases.sh $(FLAT_BUILD)/cases $(dir $(FLAT_CASES)) | tee $(FLAT_BUILD)/cases.txt
