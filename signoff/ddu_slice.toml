# ============================================================================
# ddu_slice.toml : sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/ddu_slice.limits.toml"
design  = "designs/ddu_slice.json"

[files]
synth = "build/ddu_slice/synth.v"
odb   = "build/ddu_slice/final.odb"
gds   = "build/ddu_slice/final.gds"

# Bank SRAM, with the bench's own model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ddu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddu_slice.shift.sdc"]

# Scan is stitched after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after global placement"

# Ring and scan ports: 45% of their clock's period outside; drivers and loads of the SDC
[[timing.port]]
name       = "*"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 5

# Ports that face the top's registers: half the core period on each side
[[timing.port]]
name       = ["core_rst_n", "in_*", "out_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Crossings between core_clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.done", "u_bist.fail", "u_control.busy", "u_ring_segment.acknowledge", "u_ring_segment.request", "u_ring_segment.resend_request"]
reason = "ring handshake and status bits, each through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_segment.transfer_data"]
to     = ["u_ring_segment.core_config"]
reason = "the configuration word is held from before the request rises until the acknowledge returns, and is taken only after the synchronized request rises"

# Power run: the sustained workload's windows after the clears, and the
# SRAM figure of the specification (3 mW a bank at the peak workload, of
# which the Liberty already gives about 2.55 mW at a free-running clock)
[power]
workload        = "test=workload"
from_ns         = "power_from_ns"
to_ns           = "power_to_ns"
macro_mw.fakeram_256x128 = 0.45
