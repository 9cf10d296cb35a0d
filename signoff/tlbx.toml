# ============================================================================
# tlbx.toml  Sign-off configuration of the tlbx level
# ============================================================================

include  = "signoff/tlbx.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/synth/tlbx.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/tlbx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tlbx_shift.sdc"]

# ---- Ports outside the locked prefixes -------------------------------------

# The lite phase is launched by a core_clk flop and sampled by the AXI4-Lite
# master on core_clk, so it carries a core_clk budget like the west edge.
[[timing.port]]
name      = "core_lite_phase"
modes     = ["func"]
output_ns = [0.0, 0.44]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---- Macros -----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched on the placed database, and scan_out is tied low in the RTL until then"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the lite_clk tree to the core_clk tree"

# ---- Crossings --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_lite_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own synchronizer"
