# ============================================================================
# config.mk : ORFS synthesis settings of the slice
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = ddu_slice
export DESIGN_NICKNAME = ddu_slice
export PLATFORM        = asap7

# The slice's own units, from its instantiation tree; the top's units stay out
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         ddu_pkg.sv            \
                         ddu_sync.sv           \
                         ddu_clock_gate.sv     \
                         ddu_sram_bank.sv      \
                         ddu_ring_segment.sv   \
                         ddu_bist.sv           \
                         ddu_skid_buffer.sv    \
                         ddu_input_stage.sv    \
                         ddu_front_table.sv    \
                         ddu_promotion.sv      \
                         ddu_tracker.sv        \
                         ddu_bucket_update.sv  \
                         ddu_bank_port.sv      \
                         ddu_bank_pipeline.sv  \
                         ddu_slice_control.sv  \
                         ddu_slice.sv)

export SDC_FILE           = $(PROJECT_ROOT)/constraints/ddu_slice.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Bank SRAM
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner; the platform's default is the fast one
export CORNER = WC

# LVT first, so flops and buffers are LVT; ABC may pick SLVT on critical paths
export ASAP7_USE_VT = LVT SLVT

# The stock adder map (FAx1, HAxp5) and the internal ABC pass both gave
# slow logic at this clock, so adders go through the speed script as gates
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# The SDC sets its period through a variable, which the flow's own parser misses
export ABC_CLOCK_PERIOD_IN_PS = 1111

# One flat netlist; cell names keep the instance path of their register
export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS is given on make's command line, because the platform
# overwrites it here. It adds DFFHQx4, which has no scan twin.
