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

# The layout's calls of the tool's own commands
PNR_HOOKS := tools/layout_hooks.tcl

# OpenROAD's Python, for scripts that read layouts as DEF
PNR_PYTHON = openroad -python -no_splash -exit

# Kit views as the ihp-sg13g2 platform holds them, which sign-off reads too
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

SRAM_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Liberty by corner, standard cells first and macros last. The SRAMs' Liberty comes from
# the PDK's folder: the platform's copies give A_DOUT a max_capacitance of 6.4e-14 pF, a
# unit slip that no load meets, and agree with the PDK's in everything else.
KIT_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LIBS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)
LIBS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)
LIBS_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib)

# Cells that synthesis leaves alone: probe, hold and clock-gate cells, and the scan flops
# that layout swaps in
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_dlygate*

# Folder of the sign-off helper that the SDC files source
SIGNOFF_SDC_DIR ?= /opt/signoff

export PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEFS LIBS_SLOW LIBS_FAST LIBS_TYP PNR_HOOKS
