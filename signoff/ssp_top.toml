# ============================================================================
# ssp_top.toml  --  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/ssp_top.limits.toml"
design   = "designs/ssp_top.json"
patience = 3

[files]
synth = "build/ssp_top/results/asap7/ssp_top/base/1_2_yosys.v"
odb   = "build/ssp_top/results/asap7/ssp_top/base/6_final.odb"
gds   = "build/ssp_top/results/asap7/ssp_top/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/ssp_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ssp_top.sdc"]

# ---------------------------------------------------------------- hardened partitions
[[macro]]
name = "ssp_bank"
lef  = "build/ssp_bank/results/asap7/ssp_bank/vt/ssp_bank.lef"
gds  = "build/ssp_bank/results/asap7/ssp_bank/vt/6_final.gds"
lib  = { slow = "build/ssp_bank/results/asap7/ssp_bank/vt/ssp_bank_slow.lib", typical = "build/ssp_bank/results/asap7/ssp_bank/vt/ssp_bank_typ.lib", fast = "build/ssp_bank/results/asap7/ssp_bank/vt/ssp_bank_fast.lib" }

[[macro]]
name = "ssp_ring_stop"
lef  = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/vt/ssp_ring_stop.lef"
gds  = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/vt/6_final.gds"
lib  = { slow = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/vt/ssp_ring_stop_slow.lib", typical = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/vt/ssp_ring_stop_typ.lib", fast = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/vt/ssp_ring_stop_fast.lib" }

# ---------------------------------------------------------------- sensor (black box)
[[macro]]
name  = "ssp_tsensor"
lef   = "views/ssp_tsensor.lef"
lib   = { slow = "views/ssp_tsensor_ss.lib", typical = "views/ssp_tsensor_tt.lib", fast = "views/ssp_tsensor_ff.lib" }
model = ["models/ssp_tsensor.v"]

# ---------------------------------------------------------------- SRAMs inside the banks
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chained by placement after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock branch to another"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only (Stork-LLC Interface Specification, section 1.3, AXI4-Lite)"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[1]", "axi_wstrb[2]",
          "axi_wstrb[3]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
          "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]",
          "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
          "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
          "axi_wdata[31]"]
reason = "the register port decodes word addresses and ignores address bits [1:0], and only byte 0 of a register carries fields (Stork-LLC Interface Specification, section 4.1, Access)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clocking.u_core_reset_sync.stage1_n", "u_clocking.u_core_reset_sync.stage2_n",
          "u_clocking.u_divider_reset_sync.stage1_n", "u_clocking.u_divider_reset_sync.stage2_n",
          "u_clocking.u_sensor_reset_sync.stage1_n", "u_clocking.u_sensor_reset_sync.stage2_n"]
reason = "the asynchronous core reset enters through its two-stage synchronizers in the clock block (Stork-LLC Interface Specification, section 1.4)"

[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["u_clocking.u_axi_reset_sync.stage1_n", "u_clocking.u_axi_reset_sync.stage2_n",
          "u_clocking.u_divider_reset_sync.stage1_n", "u_clocking.u_divider_reset_sync.stage2_n"]
reason = "the asynchronous register reset enters through its two-stage synchronizers in the clock block (Stork-LLC Interface Specification, section 1.4)"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "the chain inputs carry data only in shift mode; in the functional mode scan_en is 0 and the scan flops capture their functional inputs (Stork-LLC Interface Specification, section 1.4)"

[[crossing]]
scheme = "static"
from   = ["u_bank*.llc_req[39]"]
reason = "the upper bit of the LLC request's opcode is constant 0, since the opcode's only codes are 0 (Read) and 1 (Write), so the bank's timing view gives it no clock arc (Stork-LLC Interface Specification, section 3)"

# ---------------------------------------------------------------- power
# Feed points on the M9 straps under each supply bump (7 x 4 bumps, 50 um
# pitch, VDD and VSS alternating), as flow/floorplan/top_bumps.py writes them
# from the power grid of the floorplan. They move with the die size.
[power]
mode = "func"
sources.VDD = [
  ["M9", 31.080, 44.070], ["M9", 39.080, 44.070], ["M9", 31.080, 144.070], ["M9", 39.080, 144.070],
  ["M9", 79.080, 94.070], ["M9", 87.080, 94.070], ["M9", 79.080, 194.070], ["M9", 87.080, 194.070],
  ["M9", 127.080, 44.070], ["M9", 135.080, 44.070], ["M9", 127.080, 144.070], ["M9", 135.080, 144.070],
  ["M9", 183.080, 94.070], ["M9", 191.080, 94.070], ["M9", 183.080, 194.070], ["M9", 191.080, 194.070],
  ["M9", 231.080, 44.070], ["M9", 239.080, 44.070], ["M9", 231.080, 144.070], ["M9", 239.080, 144.070],
  ["M9", 279.080, 94.070], ["M9", 287.080, 94.070], ["M9", 279.080, 194.070], ["M9", 287.080, 194.070],
  ["M9", 327.080, 44.070], ["M9", 335.080, 44.070], ["M9", 327.080, 144.070], ["M9", 335.080, 144.070],
]
sources.VSS = [
  ["M9", 27.080, 94.070], ["M9", 35.080, 94.070], ["M9", 27.080, 194.070], ["M9", 35.080, 194.070],
  ["M9", 83.080, 44.070], ["M9", 91.080, 44.070], ["M9", 83.080, 144.070], ["M9", 91.080, 144.070],
  ["M9", 131.080, 94.070], ["M9", 139.080, 94.070], ["M9", 131.080, 194.070], ["M9", 139.080, 194.070],
  ["M9", 179.080, 44.070], ["M9", 187.080, 44.070], ["M9", 179.080, 144.070], ["M9", 187.080, 144.070],
  ["M9", 227.080, 94.070], ["M9", 235.080, 94.070], ["M9", 227.080, 194.070], ["M9", 235.080, 194.070],
  ["M9", 283.080, 44.070], ["M9", 291.080, 44.070], ["M9", 283.080, 144.070], ["M9", 291.080, 144.070],
  ["M9", 331.080, 94.070], ["M9", 339.080, 94.070], ["M9", 331.080, 194.070], ["M9", 339.080, 194.070],
]

# ---------------------------------------------------------------- shift-mode port budgets
# The functional ports keep their func-mode budgets while the scan clock runs at
# 100 MHz, so every port has a delay and a bound in both modes.
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "llc_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "ssp_ack_merge"
text   = ["total_count > 4'd2 + 4'(QUEUE_DEPTH)"]
reason = "the decision queue never overflows, because a held request takes no lane in the cycle in which it is held and two lanes a cycle then leave at most one decision waiting"
