# Layout checks on the final GDS of each level

LAYOUT_CHECKS := build/layout_checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TM2_CHECK := scripts/check_tm2_spacing.py
TM2_TOP_GDS := $(TOP_STAGES)/final/mfe_top.gds
TM2_SLICE_GDS := build/mfe_slice/final/mfe_slice.gds

# TopMetal2 spacing (TM2.bR) on the top. The GDS is hashed and not made a prerequisite,
# so the check never starts the layout flow and reruns only when the content changes.
$(LAYOUT_CHECKS)/tm2_top.sum: $(TM2_CHECK) FORCE
	$(call inputs_sum,$(TM2_TOP_GDS) $(TM2_CHECK),$(KLAYOUT_PYTHON))

$(LAYOUT_CHECKS)/tm2_top.pass: $(LAYOUT_CHECKS)/tm2_top.sum
	@rm -f $@
	$(KLAYOUT_PYTHON) $(TM2_CHECK) $(TM2_TOP_GDS) --top mfe_top --report $(LAYOUT_CHECKS)/tm2_top.txt
	@touch $@

# The slice carries no TopMetal2, so an empty layer passes there
$(LAYOUT_CHECKS)/tm2_slice.sum: $(TM2_CHECK) FORCE
	$(call inputs_sum,$(TM2_SLICE_GDS) $(TM2_CHECK),$(KLAYOUT_PYTHON))

$(LAYOUT_CHECKS)/tm2_slice.pass: $(LAYOUT_CHECKS)/tm2_slice.sum
	@rm -f $@
	$(KLAYOUT_PYTHON) $(TM2_CHECK) $(TM2_SLICE_GDS) --top mfe_slice --allow-empty \
		--report $(LAYOUT_CHECKS)/tm2_slice.txt
	@touch $@

# Cases written at test time, each of which must end as expected
TM2_CASES := $(wildcard tests/cases/tm2_spacing/*)

$(LAYOUT_CHECKS)/tm2_cases.txt: $(TM2_CHECK) $(TM2_CASES)
	@mkdir -p $(@D)
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/cases/tm2_spacing/run_cases.sh $(LAYOUT_CHECKS)/tm2_cases | tee $@.new
	@mv $@.new $@

.PHONY: check-tm2-top check-tm2-slice test-check-tm2
check-tm2-top: $(LAYOUT_CHECKS)/tm2_top.pass
	@tail -1 $(LAYOUT_CHECKS)/tm2_top.txt

check-tm2-slice: $(LAYOUT_CHECKS)/tm2_slice.pass
	@tail -1 $(LAYOUT_CHECKS)/tm2_slice.txt

test-check-tm2: $(LAYOUT_CHECKS)/tm2_cases.txt

# Antennas across the slices' edges, with the kit's deck counting diodes per layer. The
# router sees the slice only through its abstract, which has no antenna values, and
# sign-off's deck takes a diode joined by any layer as protection.
ANTENNA_CHECK := scripts/check_antenna.py

define antenna_check
$(LAYOUT_CHECKS)/antenna_$(1).sum: $(ANTENNA_CHECK) FORCE
	$$(call inputs_sum,$(2) $(ANTENNA_CHECK),$(KLAYOUT_PYTHON) $(3))

$(LAYOUT_CHECKS)/antenna_$(1).pass: $(LAYOUT_CHECKS)/antenna_$(1).sum
	@rm -f $$@
	$(KLAYOUT_PYTHON) $(ANTENNA_CHECK) $(2) --top $(3) --threads $(THREADS) \
		--work $(LAYOUT_CHECKS)/antenna_$(1) --report $(LAYOUT_CHECKS)/antenna_$(1).txt
	@touch $$@

.PHONY: check-antenna-$(1)
check-antenna-$(1): $(LAYOUT_CHECKS)/antenna_$(1).pass
	@tail -1 $(LAYOUT_CHECKS)/antenna_$(1).txt
endef

$(eval $(call antenna_check,top,$(TM2_TOP_GDS),mfe_top))
$(eval $(call antenna_check,slice,$(TM2_SLICE_GDS),mfe_slice))

ANTENNA_CASES := $(wildcard tests/cases/antenna/*)

$(LAYOUT_CHECKS)/antenna_cases.txt: $(ANTENNA_CHECK) $(ANTENNA_CASES)
	@mkdir -p $(@D)
	PYTHON_EXE=$(KLAYOUT_PYTHON) tests/cases/antenna/run_cases.sh $(LAYOUT_CHECKS)/antenna_cases | tee $@.new
	@mv $@.new $@

.PHONY: test-check-antenna
test-check-antenna: $(LAYOUT_CHECKS)/antenna_cases.txt
