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

# ---- Bench runs beyond the twelve of design.json ----------------------------

[[extra_bench]]
top       = "tlbx_tb"
files     = [
  "tb/tlbx_tb_pkg.sv", "tb/tlbx_tb_lite.sv", "tb/tlbx_tb_memory.sv",
  "tb/tlbx_tb_mmu.sv", "tb/tlbx_tb_reference.sv", "tb/tlbx_tb.sv",
]
timescale = "1ns/1ps"
plusargs  = ["+test=stall", "+test=capture_order", "+test=capture_full",
             "+test=barrier_kind", "+test=rate_kind", "+test=stop_withdraw",
             "+test=capture_lane", "+test=cap_high_word +verilator+rand+reset+2 +verilator+seed+6",
             "+test=expiry_bound", "+test=scrub_load", "+test=lite_cut",
             "+test=slot_expiry", "+test=barrier_rate", "+test=barrier_latency",
             "+test=timeout_queue", "+test=stray_burst", "+test=stray_train",
             "+test=stop_lone", "+test=barrier_timeout", "+test=update_turn"]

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

# ---- Constant outputs and unread inputs ---------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
]
reason = "a page table entry is an 8-byte word at PT_BASE + 8*page, so the low three address bits are 0 (TLBX Interface, 2.5 AXI4 Write Master)"

[[allow]]
what   = "constant_output"
names  = [
  "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast",
]
reason = "every write is one INCR beat of 8 bytes: awlen 0, awsize 3, awburst 1 and wlast 1 (TLBX Interface, 2.5 AXI4 Write Master)"

[[allow]]
what   = "constant_output"
names  = [
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wdata[32]", "axi_wdata[33]",
  "axi_wdata[34]", "axi_wdata[35]", "axi_wdata[36]", "axi_wdata[37]", "axi_wdata[38]", "axi_wdata[39]",
  "axi_wdata[40]", "axi_wdata[41]", "axi_wdata[42]", "axi_wdata[43]", "axi_wdata[44]", "axi_wdata[45]",
  "axi_wdata[46]", "axi_wdata[47]", "axi_wdata[48]", "axi_wdata[49]", "axi_wdata[50]", "axi_wdata[51]",
  "axi_wdata[52]", "axi_wdata[53]", "axi_wdata[54]", "axi_wdata[55]", "axi_wdata[56]", "axi_wdata[57]",
  "axi_wdata[58]", "axi_wdata[59]", "axi_wdata[60]", "axi_wdata[61]", "axi_wdata[62]", "axi_wdata[63]",
  "axi_wdata[92]", "axi_wdata[93]", "axi_wdata[94]", "axi_wdata[95]", "axi_wdata[96]", "axi_wdata[97]",
  "axi_wdata[98]", "axi_wdata[99]", "axi_wdata[100]", "axi_wdata[101]", "axi_wdata[102]", "axi_wdata[103]",
  "axi_wdata[104]", "axi_wdata[105]", "axi_wdata[106]", "axi_wdata[107]", "axi_wdata[108]", "axi_wdata[109]",
  "axi_wdata[110]", "axi_wdata[111]", "axi_wdata[112]", "axi_wdata[113]", "axi_wdata[114]", "axi_wdata[115]",
  "axi_wdata[116]", "axi_wdata[117]", "axi_wdata[118]", "axi_wdata[119]", "axi_wdata[120]", "axi_wdata[121]",
  "axi_wdata[122]", "axi_wdata[123]", "axi_wdata[124]", "axi_wdata[125]", "axi_wdata[126]", "axi_wdata[127]",
]
reason = "the entry stands in both halves of wdata, and bits 63:28 of a page table entry are zero (TLBX Interface, 3.4 Entry and Page Table Entry)"

[[allow]]
what   = "constant_output"
names  = [
  "lite_bresp", "lite_rresp",
]
reason = "the AXI4-Lite slave always answers OKAY (TLBX Interface, 2.6 AXI4-Lite Slave)"

[[allow]]
what   = "constant_output"
names  = [
  "mmu_inv_data[54]", "mmu_inv_data[55]", "mmu_inv_data[56]", "mmu_inv_data[57]", "mmu_inv_data[58]", "mmu_inv_data[59]",
  "mmu_inv_data[60]", "mmu_inv_data[61]", "mmu_inv_data[62]", "mmu_inv_data[63]",
]
reason = "bits 63:54 of a shootdown are the zero field (TLBX Interface, 3.3 Shootdown and Completion)"

[[allow]]
what   = "constant_output"
names  = [
  "mmu_req0_data[70]", "mmu_req0_data[71]", "mmu_req0_data[72]", "mmu_req0_data[73]", "mmu_req0_data[74]", "mmu_req0_data[75]",
  "mmu_req0_data[76]", "mmu_req0_data[77]", "mmu_req0_data[78]", "mmu_req0_data[79]", "mmu_req0_data[80]", "mmu_req0_data[81]",
  "mmu_req0_data[82]", "mmu_req0_data[83]", "mmu_req0_data[84]", "mmu_req0_data[85]", "mmu_req0_data[86]", "mmu_req0_data[87]",
  "mmu_req0_data[88]", "mmu_req0_data[89]", "mmu_req0_data[90]", "mmu_req0_data[91]", "mmu_req0_data[92]", "mmu_req0_data[93]",
  "mmu_req0_data[94]", "mmu_req0_data[95]", "mmu_req1_data[70]", "mmu_req1_data[71]", "mmu_req1_data[72]", "mmu_req1_data[73]",
  "mmu_req1_data[74]", "mmu_req1_data[75]", "mmu_req1_data[76]", "mmu_req1_data[77]", "mmu_req1_data[78]", "mmu_req1_data[79]",
  "mmu_req1_data[80]", "mmu_req1_data[81]", "mmu_req1_data[82]", "mmu_req1_data[83]", "mmu_req1_data[84]", "mmu_req1_data[85]",
  "mmu_req1_data[86]", "mmu_req1_data[87]", "mmu_req1_data[88]", "mmu_req1_data[89]", "mmu_req1_data[90]", "mmu_req1_data[91]",
  "mmu_req1_data[92]", "mmu_req1_data[93]", "mmu_req1_data[94]", "mmu_req1_data[95]",
]
reason = "bits 95:70 of a request are the zero field (TLBX Interface, 3.1 Request)"

[[allow]]
what   = "constant_output"
names  = [
  "mmu_req0_data[11]", "mmu_req1_data[11]",
]
reason = "request lane r serves the agents whose number has bit 0 equal to r, so agent bit 0 is r (TLBX Specification, 7.1 Outstanding-Access Table; the arbiter in tlbx_req_arb). Tag bit 0 is r as well, but the port register that holds a withdrawn request's tag has no reset, so the netlist does not make it a constant"

[[allow]]
what   = "unread_input"
names  = [
  "lite_araddr[0]", "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]",
]
reason = "AXI4-Lite byte address bits 1:0 are ignored: every register is a 32-bit word (TLBX Interface, 2.6 AXI4-Lite Slave)"

[[allow]]
what   = "unread_input"
names  = [
  "mmu_rsp0_data[41]", "mmu_rsp0_data[42]", "mmu_rsp0_data[43]", "mmu_rsp0_data[44]", "mmu_rsp0_data[45]", "mmu_rsp0_data[46]",
  "mmu_rsp0_data[47]", "mmu_rsp0_data[48]", "mmu_rsp0_data[49]", "mmu_rsp0_data[50]", "mmu_rsp0_data[51]", "mmu_rsp0_data[52]",
  "mmu_rsp0_data[53]", "mmu_rsp0_data[54]", "mmu_rsp0_data[55]", "mmu_rsp0_data[56]", "mmu_rsp0_data[57]", "mmu_rsp0_data[58]",
  "mmu_rsp0_data[59]", "mmu_rsp0_data[60]", "mmu_rsp0_data[61]", "mmu_rsp0_data[62]", "mmu_rsp0_data[63]", "mmu_rsp0_data[64]",
  "mmu_rsp0_data[65]", "mmu_rsp0_data[66]", "mmu_rsp0_data[67]", "mmu_rsp0_data[68]", "mmu_rsp0_data[69]", "mmu_rsp0_data[70]",
  "mmu_rsp0_data[71]", "mmu_rsp0_data[72]", "mmu_rsp0_data[73]", "mmu_rsp0_data[74]", "mmu_rsp0_data[75]", "mmu_rsp0_data[76]",
  "mmu_rsp0_data[77]", "mmu_rsp0_data[78]", "mmu_rsp0_data[79]", "mmu_rsp1_data[41]", "mmu_rsp1_data[42]", "mmu_rsp1_data[43]",
  "mmu_rsp1_data[44]", "mmu_rsp1_data[45]", "mmu_rsp1_data[46]", "mmu_rsp1_data[47]", "mmu_rsp1_data[48]", "mmu_rsp1_data[49]",
  "mmu_rsp1_data[50]", "mmu_rsp1_data[51]", "mmu_rsp1_data[52]", "mmu_rsp1_data[53]", "mmu_rsp1_data[54]", "mmu_rsp1_data[55]",
  "mmu_rsp1_data[56]", "mmu_rsp1_data[57]", "mmu_rsp1_data[58]", "mmu_rsp1_data[59]", "mmu_rsp1_data[60]", "mmu_rsp1_data[61]",
  "mmu_rsp1_data[62]", "mmu_rsp1_data[63]", "mmu_rsp1_data[64]", "mmu_rsp1_data[65]", "mmu_rsp1_data[66]", "mmu_rsp1_data[67]",
  "mmu_rsp1_data[68]", "mmu_rsp1_data[69]", "mmu_rsp1_data[70]", "mmu_rsp1_data[71]", "mmu_rsp1_data[72]", "mmu_rsp1_data[73]",
  "mmu_rsp1_data[74]", "mmu_rsp1_data[75]", "mmu_rsp1_data[76]", "mmu_rsp1_data[77]", "mmu_rsp1_data[78]", "mmu_rsp1_data[79]",
]
reason = "bits 79:41 of a return are the ignored field (TLBX Interface, 3.2 Return)"

# ---- Crossings --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_lite_n"]
modes  = ["func"]
reason = "asynchronous reset inputs. In assertion each pin reaches only the asynchronous set and reset pins of its synchronizers, which gate the ready and valid outputs at once, and rst_lite_n also the D pin of the first stage of u_clocks.u_lite_core_sync, so the core_clk side sees it only through those two stages, two core_clk edges later. In release each passes the stages of its synchronizers, the AXI4-Lite synchronizer is held by the core-side one, and that one is held after rst_n until the lite_clk divider is cleared (TLBX Specification, 15.1)"

# Committed hand-off views against the ones just built

[[rebuilt]]
committed = "views/tlbx.lef"
built = "build/views/tlbx.lef"

[[rebuilt]]
committed = "views/tlbx_*.lib"
built = "build/views/tlbx_*.lib"
