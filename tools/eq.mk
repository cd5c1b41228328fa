# Equivalence of each level's last netlist with its RTL, and the tools that CI needs

EQ_BUILD := build/eq
EQ_PROVE := python3 tools/eq/prove.py

# Netlists and databases of each level, latest flow stage first; the first one that
# exists and is no older than the stages before it is proved
EQ_SLICE_NETLISTS ?= $(SLICE_FINAL)/$(SLICE).v $(SLICE_ROUTE)/2_detail.odb $(SLICE_CTS) \
                     $(SLICE_PLACED) $(SLICE_NETLIST)
EQ_TOP_NETLISTS ?= $(TOP_STAGES)/final/$(TOP).v $(TOP_PLACE) $(TOP_NETLIST)

# A bad case patches the netlist copy and works in a folder of its own
EQ_PATCH ?=
EQ_CASE ?=

# $(call eq_prove,level,netlists,black boxes)
eq_prove = $(EQ_PROVE) --level $(1) --design designs/$(1).json --job tools/eq/$(1).yaml \
	--work $(EQ_BUILD)/$(1)$(if $(EQ_CASE),_$(EQ_CASE)) --netlists $(2) \
	--stages build/$(1)/synth/stages --libs $(LIBS_SLOW) $(addprefix --blackbox ,$(3)) \
	--drop-port scan_out --pnr "$(PNR)" --threads $(THREADS) $(if $(EQ_PATCH),--patch '$(EQ_PATCH)')

.PHONY: eq-slice eq-top test-eq
eq-slice:
	@$(call eq_prove,mfe_slice,$(EQ_SLICE_NETLISTS),)

eq-top:
	@$(call eq_prove,mfe_top,$(EQ_TOP_NETLISTS),mfe_slice)

# Each bad case must fail the proof
test-eq:
	@tests/cases/run_eq_cases.sh

# Tools that CI takes from the machine image, with the kit and the platform
CI_TOOLS ?= $(GATESYN) $(LAYPNR) eqcheck signoff openroad verilator yosys klayout
CI_KIT_FOLDERS ?= $(PDK_ROOT)/ihp-sg13g2 $(PLATFORM_DIR)

.PHONY: check-tools
check-tools:
	@missing=""; \
	for tool in $(CI_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	for folder in $(CI_KIT_FOLDERS); do [ -d $$folder ] || missing="$$missing $$folder"; done; \
	if [ -n "$$missing" ]; then echo "missing from the machine image:$$missing"; exit 1; fi; \
	echo "tools: $(words $(CI_TOOLS)) tools and $(words $(CI_KIT_FOLDERS)) kit folders found"
