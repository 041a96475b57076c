# ============================================================================
# config.mk : ORFS synthesis settings of the top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = ddu_top
export DESIGN_NICKNAME = ddu_top
export PLATFORM        = asap7

# The slice's sources give its ports only: the slice is a hardened macro
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         ddu_pkg.sv            \
                         ddu_sync.sv           \
                         ddu_clock_gate.sv     \
                         ddu_sram_bank.sv      \
                         ddu_ring_segment.sv   \
                         ddu_bist.sv           \
                         ddu_front_table.sv    \
                         ddu_tracker.sv        \
                         ddu_promotion.sv      \
                         ddu_bucket_update.sv  \
                         ddu_bank_port.sv      \
                         ddu_bank_pipeline.sv  \
                         ddu_skid_buffer.sv    \
                         ddu_input_stage.sv    \
                         ddu_slice_control.sv  \
                         ddu_slice.sv          \
                         ddu_reset_sync.sv     \
                         ddu_hash.sv           \
                         ddu_beat_merge.sv     \
                         ddu_ingress.sv        \
                         ddu_ingress_queue.sv  \
                         ddu_crossbar.sv       \
                         ddu_output_queue.sv   \
                         ddu_merger.sv         \
                         ddu_top.sv)

export SDC_FILE           = $(PROJECT_ROOT)/constraints/ddu_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Each ddu_slice stays an empty cell. Its LEF and Liberty join at the
# floorplan, so the top's netlist does not depend on the slice's run.
export SYNTH_BLACKBOXES       = ddu_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ddu_top/synth_canonicalize.tcl

# The slice's sources name the bank SRAM, whose Liberty lets them parse
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner; the platform's default is the fast one
export CORNER = WC

# LVT first, so flops and buffers are LVT; ABC may pick SLVT on critical paths
export ASAP7_USE_VT = LVT SLVT

# The stock adder map and the internal ABC pass give slow logic at this
# clock, so adders go through the speed script as gates
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# Functional core clock
export ABC_CLOCK_PERIOD_IN_PS = 1111

export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS is given on make's command line, because the platform
# overwrites it here. It adds DFFHQx4, which has no scan twin.
