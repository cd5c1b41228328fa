# Tools, kit and platform

THREADS ?= 4

# Synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)

# Place and route; the flow's scripts keep to OpenROAD's commands
LAYPNR ?= laypnr
PNR = $(LAYPNR) -threads $(THREADS) -no_splash -exit
PNR_LOG = -log

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
KIT_CELLS := $(KIT_DIR)/libs.ref/sg13g2_stdcell
KIT_SRAM := $(KIT_DIR)/libs.ref/sg13g2_sram
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

SRAM_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

TECH_LEF := $(KIT_CELLS)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_CELLS)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(macro).lef)

# Liberty by corner, standard cells first and macros last
LIBS_SLOW := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
LIBS_FAST := $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
LIBS_TYP := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

# Cells that synthesis leaves alone: probe, hold and clock-gate cells, and the scan flops
# that layout swaps in
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_dlygate*

# Folder of the sign-off helper that the SDC files source
SIGNOFF_SDC_DIR ?= /opt/signoff

export PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEFS LIBS_SLOW LIBS_FAST LIBS_TYP
