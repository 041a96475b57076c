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
