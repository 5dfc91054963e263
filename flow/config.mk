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
# ABC maps every path just inside the period it is given, which leaves
# nothing for wires, uncertainty and derate. It gets 600 ps of the
# 813.8 ps period so that placed paths keep about 200 ps for those.
export ABC_CLOCK_PERIOD_IN_PS = 600

# slang sees only the Liberty cells of ADDITIONAL_LIBS, so the ICG
# that cfr_clock_gate instantiates is named as a black box.
export SYNTH_BLACKBOXES   = ICGx1_ASAP7_75t_L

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

# LVT only: the RVT views stay loaded because the port constraints name
# BUFx4_ASAP7_75t_R as the driver, and the Makefile holds RVT cells as
# don't-use for synthesis. With SLVT as well, ABC mapped 26% to 40% of
# the cells to SLVT, over the 25% limit, so SLVT enters only through the
# Vt swaps of placement repair, on the paths that need it.
export ASAP7_USE_VT       = LVT RVT

# Keep every module, small ones too, so placement and reports can
# group cells by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock FAx1/HAxp5 adder map and the synth-internal ABC pass
# leave the multipliers about 160 ps short at this period. ABC runs
# once, after flop mapping, with the speed script. Multipliers are
# Booth encoded: the default array mapping left a 16 x 16 product
# 120 ps slower in the reciprocal square root.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc -booth
export ABC_AREA           = 0

export SYNTH_REPEATABLE_BUILD = 1
