# ============================================================================
# ddu_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/ddu_top.limits.toml", "flow/ddu_top/power_sources.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ddu_top/synth.v"
odb   = "build/ddu_top/final.odb"
gds   = "build/ddu_top/final.gds"

# Bank SRAM, with the bench's own model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Hardened slice
[[macro]]
name = "ddu_slice"
lef  = "build/ddu_slice/ddu_slice.lef"
gds  = "build/ddu_slice/final.gds"
lib  = { slow = "build/ddu_slice/ddu_slice_slow.lib", fast = "build/ddu_slice/ddu_slice_fast.lib", typical = "build/ddu_slice/ddu_slice_typical.lib" }
# the whole slice run of make signoff, which the levels check reads
report = "build/signoff-run/ddu_slice/report.json"

# Each 64-bit stream lane holds a 56-bit key in bits 55 to 0: bits 63 to 56
# of an input lane are ignored, and those of an output lane are zero
# (Distinct-key deduplicator interface, sections 2.2 and 2.3)
[[allow]]
what   = "unread_input"
names  = [
  "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]",
  "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]",
  "s_axis_tdata[184]", "s_axis_tdata[185]", "s_axis_tdata[186]", "s_axis_tdata[187]", "s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]",
  "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]",
]
reason = "bits 63 to 56 of each input lane lie above the 56-bit key and are ignored"

[[allow]]
what   = "constant_output"
names  = [
  "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]",
  "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]",
  "m_axis_tdata[184]", "m_axis_tdata[185]", "m_axis_tdata[186]", "m_axis_tdata[187]", "m_axis_tdata[188]", "m_axis_tdata[189]", "m_axis_tdata[190]", "m_axis_tdata[191]",
  "m_axis_tdata[248]", "m_axis_tdata[249]", "m_axis_tdata[250]", "m_axis_tdata[251]", "m_axis_tdata[252]", "m_axis_tdata[253]", "m_axis_tdata[254]", "m_axis_tdata[255]",
]
reason = "bits 63 to 56 of each output lane lie above the 56-bit key and are zero"

# Crossings between core_clk and cfg_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.u_sync.meta"]
reason = "the asynchronous core reset is released through a two-flop reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.u_sync.meta"]
reason = "the asynchronous ring reset is released through a two-flop reset synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_segment.acknowledge", "u_ring_segment.request", "u_ring_segment.resend_request"]
reason = "ring handshake, each bit through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_segment.transfer_data"]
to     = ["u_ring_segment.core_config"]
reason = "the configuration word is held from before the request rises until the acknowledge returns, and is taken only after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from   = ["busy"]
to     = ["u_ring_segment.g_status_sync[*].u_status_sync.meta"]
reason = "the top's busy status is a core_clk register, sampled by the status bit's own two-flop synchronizer"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ddu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddu_top.shift.sdc"]

# Scan is stitched after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement"

# Scan chains: 40% of the chain clock's period outside, both modes
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Stream ports keep their functional budgets in shift
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.555]

# Port drivers and loads of the SDC
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Power run: the sustained workload's windows after the clears. The bank
# SRAMs lie inside the slices, so each slice counts with its own run's
# power, which holds the SRAM figure of the specification (3 mW a bank;
# see the slice's configuration)
[power]
workload        = "test=workload"
from_ns         = "power_from_ns"
to_ns           = "power_to_ns"
