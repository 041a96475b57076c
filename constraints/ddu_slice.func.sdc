# ============================================================================
# ddu_slice.func.sdc : slice constraints, functional mode
# ============================================================================

# Times in ps and capacitances in fF, as in the ASAP7 Liberty

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 1111
set cfg_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAM has only a typical view, so it carries twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan and test off. The flow reads this file without
# the sign-off mode variable and leaves both free, so that shift paths get
# hold repair together with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port loading
# ----------------------------------------------------------------------------

# The top drives every input, clocks included, from a buffer, and loads
# every output with a short spine wire and a register or buffer input.
# Ports are named, since the supply pins are ports too.
set inputs  [get_ports {core_clk core_rst_n in_valid in_is_key in_key in_bank in_row in_count in_ends out_release
                        cfg_clk cfg_rst_n cfg_si cfg_shift cfg_capture cfg_update scan_en test_mode scan_in}]
set outputs [get_ports {in_ready out_valid out_is_key out_key out_overflow out_ends cfg_so scan_out}]

# The timing views are written without the driver, because the model
# generator counts the clock port's driving cell into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $inputs
}
set_load 5 $outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Crossbar and merger side, core_clk. Every path through these ports runs
# between a top register and a slice register. The top needs about 180 ps of
# its own on the way in (clock to output, the ingress queue's head select,
# up to 150 um of spine and its buffers) and about 150 ps on the way out
# (spine wire, the output queue's write enable, setup). The slice needs about
# 120 ps behind in_* and out_* (port buffer, load enable, setup), and its
# credit update from out_release takes about 450 ps. Splitting the period at
# its middle covers the larger need on each side with margin, so the top's
# share, the input and output delay, is half the period.
set core_share [expr {0.50 * $core_period}]

set core_inputs [get_ports {core_rst_n in_valid in_is_key in_key in_bank in_row in_count in_ends out_release scan_in[0] scan_in[1]}]
set core_outputs [get_ports {in_ready out_valid out_is_key out_key out_overflow out_ends scan_out[0] scan_out[1]}]

set_input_delay  {*}$core_outside -max $core_share $core_inputs
set_input_delay  {*}$core_outside -min 0           $core_inputs
set_output_delay {*}$core_outside -max $core_share $core_outputs
set_output_delay {*}$core_outside -min 0           $core_outputs

# Configuration ring and its scan chain, cfg_clk, at 45% of the ring period
set cfg_share [expr {0.45 * $cfg_period}]

set cfg_inputs  [get_ports {cfg_rst_n cfg_si cfg_shift cfg_capture cfg_update scan_in[2]}]
set cfg_outputs [get_ports {cfg_so scan_out[2]}]

set_input_delay  {*}$cfg_outside -max $cfg_share $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0          $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_share $cfg_outputs
set_output_delay {*}$cfg_outside -min 0          $cfg_outputs

# scan_en also reaches the cfg_clk registers, where the crossing bound
# below holds it
set_input_delay {*}$core_outside -max $core_share [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0           [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing enters a two-flop synchronizer
# or is a configuration word held stable while its request is synchronized.
# One core_clk period keeps that word settled before the request leaves its
# synchronizer, and keeps the bits of a status word within one cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# No hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Acknowledge, resend request and status words, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# No hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
