# Simulation of the top-level testbench

PDK_ROOT ?= /opt/pdk
THREADS ?= 4
SIM_BUILD := build/tb
SIM_DESIGN ?= designs/mfe_top.json

# Kit models of the library cells and SRAM macros that the RTL instantiates
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(foreach macro,$(SIM_MACROS),$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v)

# RUNS picks runs by name, for example RUNS=test=power
RUNS ?=
sim_bench = python3 tools/sim/bench.py $(SIM_DESIGN) --simulator $(1) --build $(SIM_BUILD) \
            --threads $(THREADS) --jobs $(2) --models $(SIM_MODELS) $(addprefix --only ,$(RUNS))

# Verilator runs one after another, so that their times add up to the bench's budget
.PHONY: bench bench-verilator
bench:
	$(call sim_bench,poppy,$(THREADS))

bench-verilator:
	$(call sim_bench,verilator,1)
