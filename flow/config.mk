# ------------------------------------------------------------------
# config.mk : ORFS synthesis settings for cfr
# ------------------------------------------------------------------

export CFR_ROOT         ?= $(realpath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME       = cfr
export DESIGN_NICKNAME   = cfr
export PLATFORM          = asap7

# ==================================================================
# Sources
# ==================================================================

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(CFR_ROOT)/rtl/*.sv))
export SDC_FILE           = $(CFR_ROOT)/constraints/cfr_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# slang sees only the Liberty cells of ADDITIONAL_LIBS, so the ICG
# that cfr_clock_gate instantiates is named as a black box.
export SYNTH_BLACKBOXES   = ICGx1_ASAP7_75t_R

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ==================================================================
# Synthesis
# ==================================================================

# Map at the SS corner. The platform default is FF, which sizes
# every path for the wrong corner.
export CORNER             = WC

# LVT comes first, so flops and clock buffers are LVT. SLVT is left
# out here because the first synthesis with it mapped 26% of the cells
# to SLVT, over the 25% limit. Placement repair may still swap to it.
export ASAP7_USE_VT       = LVT RVT

# Keep every module, small ones too, so placement and reports can
# group cells by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock FAx1/HAxp5 adder map and the synth-internal ABC pass
# leave the multipliers about 160 ps short at this period. ABC runs
# once, after flop mapping, with the speed script.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

export SYNTH_REPEATABLE_BUILD = 1
