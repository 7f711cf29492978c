# ============================================================================
# ssp_top.toml  --  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/ssp_top.limits.toml"
design   = "designs/ssp_top.json"
patience = 3

# The final variant of the top (flow/variants.mk): base, eco after the
# post-route repair round, swap after the threshold swaps in place that
# follow it, fix after the nets at the round's last router markers are
# routed again, reset after the core reset synchronizer's second-stage
# copies are merged, reset_swap after the threshold swaps that follow the
# merge, or grid after the ground straps over the south banks are added.
[vars]
variant = "grid"

[files]
synth = "build/ssp_top/results/asap7/ssp_top/base/1_2_yosys.v"
odb   = "build/ssp_top/results/asap7/ssp_top/$variant/6_final.odb"
gds   = "build/ssp_top/results/asap7/ssp_top/$variant/6_final.gds"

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
lef  = "build/ssp_bank/results/asap7/ssp_bank/wire/ssp_bank.lef"
gds  = "build/ssp_bank/results/asap7/ssp_bank/wire/6_final.gds"
lib  = { slow = "build/ssp_bank/results/asap7/ssp_bank/wire/ssp_bank_slow.lib", typical = "build/ssp_bank/results/asap7/ssp_bank/wire/ssp_bank_typ.lib", fast = "build/ssp_bank/results/asap7/ssp_bank/wire/ssp_bank_fast.lib" }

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
reason = "the asynchronous core reset enters through its two-stage synchronizers in the clock block; the core synchronizer's second stage drives the top's own reset and each partition's (Stork-LLC Interface Specification, section 1.4)"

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
# Feed points on the M9 straps under each supply bump (50 um pitch, VDD and
# VSS alternating). They move with the die, so make top-power-sources writes
# them from the floorplan, and make top-signoff stops when they differ.
[power]
mode = "func"
# generated by flow/floorplan/power_sources.py from the floorplan's bumps.toml: begin
# Written by flow/floorplan/top_bumps.py: 8 x 5 bumps, 50 um pitch, first at (26.640, 26.520)
sources.VDD = [["M9", 24.080, 19.520], ["M9", 24.080, 21.520], ["M9", 24.080, 23.520], ["M9", 24.080, 25.520], ["M9", 24.080, 27.520], ["M9", 24.080, 29.520], ["M9", 24.080, 31.520], ["M9", 24.080, 33.520], ["M9", 30.080, 19.520], ["M9", 30.080, 21.520], ["M9", 30.080, 23.520], ["M9", 30.080, 25.520], ["M9", 30.080, 27.520], ["M9", 30.080, 29.520], ["M9", 30.080, 31.520], ["M9", 30.080, 33.520], ["M9", 24.080, 119.520], ["M9", 24.080, 121.520], ["M9", 24.080, 123.520], ["M9", 24.080, 125.520], ["M9", 24.080, 127.520], ["M9", 24.080, 129.520], ["M9", 24.080, 131.520], ["M9", 24.080, 133.520], ["M9", 30.080, 119.520], ["M9", 30.080, 121.520], ["M9", 30.080, 123.520], ["M9", 30.080, 125.520], ["M9", 30.080, 127.520], ["M9", 30.080, 129.520], ["M9", 30.080, 131.520], ["M9", 30.080, 133.520], ["M9", 24.080, 219.520], ["M9", 24.080, 221.520], ["M9", 24.080, 223.520], ["M9", 24.080, 225.520], ["M9", 24.080, 227.520], ["M9", 24.080, 229.520], ["M9", 24.080, 231.520], ["M9", 24.080, 233.520], ["M9", 30.080, 219.520], ["M9", 30.080, 221.520], ["M9", 30.080, 223.520], ["M9", 30.080, 225.520], ["M9", 30.080, 227.520], ["M9", 30.080, 229.520], ["M9", 30.080, 231.520], ["M9", 30.080, 233.520], ["M9", 72.080, 69.520], ["M9", 72.080, 71.520], ["M9", 72.080, 73.520], ["M9", 72.080, 75.520], ["M9", 72.080, 77.520], ["M9", 72.080, 79.520], ["M9", 72.080, 81.520], ["M9", 72.080, 83.520], ["M9", 78.080, 69.520], ["M9", 78.080, 71.520], ["M9", 78.080, 73.520], ["M9", 78.080, 75.520], ["M9", 78.080, 77.520], ["M9", 78.080, 79.520], ["M9", 78.080, 81.520], ["M9", 78.080, 83.520], ["M9", 84.080, 69.520], ["M9", 84.080, 71.520], ["M9", 84.080, 73.520], ["M9", 84.080, 75.520], ["M9", 84.080, 77.520], ["M9", 84.080, 79.520], ["M9", 84.080, 81.520], ["M9", 84.080, 83.520], ["M9", 72.080, 169.520], ["M9", 72.080, 171.520], ["M9", 72.080, 173.520], ["M9", 72.080, 175.520], ["M9", 72.080, 177.520], ["M9", 72.080, 179.520], ["M9", 72.080, 181.520], ["M9", 72.080, 183.520], ["M9", 78.080, 169.520], ["M9", 78.080, 171.520], ["M9", 78.080, 173.520], ["M9", 78.080, 175.520], ["M9", 78.080, 177.520], ["M9", 78.080, 179.520], ["M9", 78.080, 181.520], ["M9", 78.080, 183.520], ["M9", 84.080, 169.520], ["M9", 84.080, 171.520], ["M9", 84.080, 173.520], ["M9", 84.080, 175.520], ["M9", 84.080, 177.520], ["M9", 84.080, 179.520], ["M9", 84.080, 181.520], ["M9", 84.080, 183.520], ["M9", 120.080, 19.520], ["M9", 120.080, 21.520], ["M9", 120.080, 23.520], ["M9", 120.080, 25.520], ["M9", 120.080, 27.520], ["M9", 120.080, 29.520], ["M9", 120.080, 31.520], ["M9", 120.080, 33.520], ["M9", 126.080, 19.520], ["M9", 126.080, 21.520], ["M9", 126.080, 23.520], ["M9", 126.080, 25.520], ["M9", 126.080, 27.520], ["M9", 126.080, 29.520], ["M9", 126.080, 31.520], ["M9", 126.080, 33.520], ["M9", 132.080, 19.520], ["M9", 132.080, 21.520], ["M9", 132.080, 23.520], ["M9", 132.080, 25.520], ["M9", 132.080, 27.520], ["M9", 132.080, 29.520], ["M9", 132.080, 31.520], ["M9", 132.080, 33.520], ["M9", 120.080, 119.520], ["M9", 120.080, 121.520], ["M9", 120.080, 123.520], ["M9", 120.080, 125.520], ["M9", 120.080, 127.520], ["M9", 120.080, 129.520], ["M9", 120.080, 131.520], ["M9", 120.080, 133.520], ["M9", 126.080, 119.520], ["M9", 126.080, 121.520], ["M9", 126.080, 123.520], ["M9", 126.080, 125.520], ["M9", 126.080, 127.520], ["M9", 126.080, 129.520], ["M9", 126.080, 131.520], ["M9", 126.080, 133.520], ["M9", 132.080, 119.520], ["M9", 132.080, 121.520], ["M9", 132.080, 123.520], ["M9", 132.080, 125.520], ["M9", 132.080, 127.520], ["M9", 132.080, 129.520], ["M9", 132.080, 131.520], ["M9", 132.080, 133.520], ["M9", 120.080, 219.520], ["M9", 120.080, 221.520], ["M9", 120.080, 223.520], ["M9", 120.080, 225.520], ["M9", 120.080, 227.520], ["M9", 120.080, 229.520], ["M9", 120.080, 231.520], ["M9", 120.080, 233.520], ["M9", 126.080, 219.520], ["M9", 126.080, 221.520], ["M9", 126.080, 223.520], ["M9", 126.080, 225.520], ["M9", 126.080, 227.520], ["M9", 126.080, 229.520], ["M9", 126.080, 231.520], ["M9", 126.080, 233.520], ["M9", 132.080, 219.520], ["M9", 132.080, 221.520], ["M9", 132.080, 223.520], ["M9", 132.080, 225.520], ["M9", 132.080, 227.520], ["M9", 132.080, 229.520], ["M9", 132.080, 231.520], ["M9", 132.080, 233.520], ["M9", 174.080, 69.520], ["M9", 174.080, 71.520], ["M9", 174.080, 73.520], ["M9", 174.080, 75.520], ["M9", 174.080, 77.520], ["M9", 174.080, 79.520], ["M9", 174.080, 81.520], ["M9", 174.080, 83.520], ["M9", 180.080, 69.520], ["M9", 180.080, 71.520], ["M9", 180.080, 73.520], ["M9", 180.080, 75.520], ["M9", 180.080, 77.520], ["M9", 180.080, 79.520], ["M9", 180.080, 81.520], ["M9", 180.080, 83.520], ["M9", 174.080, 169.520], ["M9", 174.080, 171.520], ["M9", 174.080, 173.520], ["M9", 174.080, 175.520], ["M9", 174.080, 177.520], ["M9", 174.080, 179.520], ["M9", 174.080, 181.520], ["M9", 174.080, 183.520], ["M9", 180.080, 169.520], ["M9", 180.080, 171.520], ["M9", 180.080, 173.520], ["M9", 180.080, 175.520], ["M9", 180.080, 177.520], ["M9", 180.080, 179.520], ["M9", 180.080, 181.520], ["M9", 180.080, 183.520], ["M9", 222.080, 19.520], ["M9", 222.080, 21.520], ["M9", 222.080, 23.520], ["M9", 222.080, 25.520], ["M9", 222.080, 27.520], ["M9", 222.080, 29.520], ["M9", 222.080, 31.520], ["M9", 222.080, 33.520], ["M9", 228.080, 19.520], ["M9", 228.080, 21.520], ["M9", 228.080, 23.520], ["M9", 228.080, 25.520], ["M9", 228.080, 27.520], ["M9", 228.080, 29.520], ["M9", 228.080, 31.520], ["M9", 228.080, 33.520], ["M9", 234.080, 19.520], ["M9", 234.080, 21.520], ["M9", 234.080, 23.520], ["M9", 234.080, 25.520], ["M9", 234.080, 27.520], ["M9", 234.080, 29.520], ["M9", 234.080, 31.520], ["M9", 234.080, 33.520], ["M9", 222.080, 119.520], ["M9", 222.080, 121.520], ["M9", 222.080, 123.520], ["M9", 222.080, 125.520], ["M9", 222.080, 127.520], ["M9", 222.080, 129.520], ["M9", 222.080, 131.520], ["M9", 222.080, 133.520], ["M9", 228.080, 119.520], ["M9", 228.080, 121.520], ["M9", 228.080, 123.520], ["M9", 228.080, 125.520], ["M9", 228.080, 127.520], ["M9", 228.080, 129.520], ["M9", 228.080, 131.520], ["M9", 228.080, 133.520], ["M9", 234.080, 119.520], ["M9", 234.080, 121.520], ["M9", 234.080, 123.520], ["M9", 234.080, 125.520], ["M9", 234.080, 127.520], ["M9", 234.080, 129.520], ["M9", 234.080, 131.520], ["M9", 234.080, 133.520], ["M9", 222.080, 219.520], ["M9", 222.080, 221.520], ["M9", 222.080, 223.520], ["M9", 222.080, 225.520], ["M9", 222.080, 227.520], ["M9", 222.080, 229.520], ["M9", 222.080, 231.520], ["M9", 222.080, 233.520], ["M9", 228.080, 219.520], ["M9", 228.080, 221.520], ["M9", 228.080, 223.520], ["M9", 228.080, 225.520], ["M9", 228.080, 227.520], ["M9", 228.080, 229.520], ["M9", 228.080, 231.520], ["M9", 228.080, 233.520], ["M9", 234.080, 219.520], ["M9", 234.080, 221.520], ["M9", 234.080, 223.520], ["M9", 234.080, 225.520], ["M9", 234.080, 227.520], ["M9", 234.080, 229.520], ["M9", 234.080, 231.520], ["M9", 234.080, 233.520], ["M9", 270.080, 69.520], ["M9", 270.080, 71.520], ["M9", 270.080, 73.520], ["M9", 270.080, 75.520], ["M9", 270.080, 77.520], ["M9", 270.080, 79.520], ["M9", 270.080, 81.520], ["M9", 270.080, 83.520], ["M9", 276.080, 69.520], ["M9", 276.080, 71.520], ["M9", 276.080, 73.520], ["M9", 276.080, 75.520], ["M9", 276.080, 77.520], ["M9", 276.080, 79.520], ["M9", 276.080, 81.520], ["M9", 276.080, 83.520], ["M9", 282.080, 69.520], ["M9", 282.080, 71.520], ["M9", 282.080, 73.520], ["M9", 282.080, 75.520], ["M9", 282.080, 77.520], ["M9", 282.080, 79.520], ["M9", 282.080, 81.520], ["M9", 282.080, 83.520], ["M9", 270.080, 169.520], ["M9", 270.080, 171.520], ["M9", 270.080, 173.520], ["M9", 270.080, 175.520], ["M9", 270.080, 177.520], ["M9", 270.080, 179.520], ["M9", 270.080, 181.520], ["M9", 270.080, 183.520], ["M9", 276.080, 169.520], ["M9", 276.080, 171.520], ["M9", 276.080, 173.520], ["M9", 276.080, 175.520], ["M9", 276.080, 177.520], ["M9", 276.080, 179.520], ["M9", 276.080, 181.520], ["M9", 276.080, 183.520], ["M9", 282.080, 169.520], ["M9", 282.080, 171.520], ["M9", 282.080, 173.520], ["M9", 282.080, 175.520], ["M9", 282.080, 177.520], ["M9", 282.080, 179.520], ["M9", 282.080, 181.520], ["M9", 282.080, 183.520], ["M9", 324.080, 19.520], ["M9", 324.080, 21.520], ["M9", 324.080, 23.520], ["M9", 324.080, 25.520], ["M9", 324.080, 27.520], ["M9", 324.080, 29.520], ["M9", 324.080, 31.520], ["M9", 324.080, 33.520], ["M9", 330.080, 19.520], ["M9", 330.080, 21.520], ["M9", 330.080, 23.520], ["M9", 330.080, 25.520], ["M9", 330.080, 27.520], ["M9", 330.080, 29.520], ["M9", 330.080, 31.520], ["M9", 330.080, 33.520], ["M9", 324.080, 119.520], ["M9", 324.080, 121.520], ["M9", 324.080, 123.520], ["M9", 324.080, 125.520], ["M9", 324.080, 127.520], ["M9", 324.080, 129.520], ["M9", 324.080, 131.520], ["M9", 324.080, 133.520], ["M9", 330.080, 119.520], ["M9", 330.080, 121.520], ["M9", 330.080, 123.520], ["M9", 330.080, 125.520], ["M9", 330.080, 127.520], ["M9", 330.080, 129.520], ["M9", 330.080, 131.520], ["M9", 330.080, 133.520], ["M9", 324.080, 219.520], ["M9", 324.080, 221.520], ["M9", 324.080, 223.520], ["M9", 324.080, 225.520], ["M9", 324.080, 227.520], ["M9", 324.080, 229.520], ["M9", 324.080, 231.520], ["M9", 324.080, 233.520], ["M9", 330.080, 219.520], ["M9", 330.080, 221.520], ["M9", 330.080, 223.520], ["M9", 330.080, 225.520], ["M9", 330.080, 227.520], ["M9", 330.080, 229.520], ["M9", 330.080, 231.520], ["M9", 330.080, 233.520], ["M9", 372.080, 69.520], ["M9", 372.080, 71.520], ["M9", 372.080, 73.520], ["M9", 372.080, 75.520], ["M9", 372.080, 77.520], ["M9", 372.080, 79.520], ["M9", 372.080, 81.520], ["M9", 372.080, 83.520], ["M9", 378.080, 69.520], ["M9", 378.080, 71.520], ["M9", 378.080, 73.520], ["M9", 378.080, 75.520], ["M9", 378.080, 77.520], ["M9", 378.080, 79.520], ["M9", 378.080, 81.520], ["M9", 378.080, 83.520], ["M9", 384.080, 69.520], ["M9", 384.080, 71.520], ["M9", 384.080, 73.520], ["M9", 384.080, 75.520], ["M9", 384.080, 77.520], ["M9", 384.080, 79.520], ["M9", 384.080, 81.520], ["M9", 384.080, 83.520], ["M9", 372.080, 169.520], ["M9", 372.080, 171.520], ["M9", 372.080, 173.520], ["M9", 372.080, 175.520], ["M9", 372.080, 177.520], ["M9", 372.080, 179.520], ["M9", 372.080, 181.520], ["M9", 372.080, 183.520], ["M9", 378.080, 169.520], ["M9", 378.080, 171.520], ["M9", 378.080, 173.520], ["M9", 378.080, 175.520], ["M9", 378.080, 177.520], ["M9", 378.080, 179.520], ["M9", 378.080, 181.520], ["M9", 378.080, 183.520], ["M9", 384.080, 169.520], ["M9", 384.080, 171.520], ["M9", 384.080, 173.520], ["M9", 384.080, 175.520], ["M9", 384.080, 177.520], ["M9", 384.080, 179.520], ["M9", 384.080, 181.520], ["M9", 384.080, 183.520]]
sources.VSS = [["M9", 21.080, 69.520], ["M9", 21.080, 71.520], ["M9", 21.080, 73.520], ["M9", 21.080, 75.520], ["M9", 21.080, 77.520], ["M9", 21.080, 79.520], ["M9", 21.080, 81.520], ["M9", 21.080, 83.520], ["M9", 27.080, 69.520], ["M9", 27.080, 71.520], ["M9", 27.080, 73.520], ["M9", 27.080, 75.520], ["M9", 27.080, 77.520], ["M9", 27.080, 79.520], ["M9", 27.080, 81.520], ["M9", 27.080, 83.520], ["M9", 33.080, 69.520], ["M9", 33.080, 71.520], ["M9", 33.080, 73.520], ["M9", 33.080, 75.520], ["M9", 33.080, 77.520], ["M9", 33.080, 79.520], ["M9", 33.080, 81.520], ["M9", 33.080, 83.520], ["M9", 21.080, 169.520], ["M9", 21.080, 171.520], ["M9", 21.080, 173.520], ["M9", 21.080, 175.520], ["M9", 21.080, 177.520], ["M9", 21.080, 179.520], ["M9", 21.080, 181.520], ["M9", 21.080, 183.520], ["M9", 27.080, 169.520], ["M9", 27.080, 171.520], ["M9", 27.080, 173.520], ["M9", 27.080, 175.520], ["M9", 27.080, 177.520], ["M9", 27.080, 179.520], ["M9", 27.080, 181.520], ["M9", 27.080, 183.520], ["M9", 33.080, 169.520], ["M9", 33.080, 171.520], ["M9", 33.080, 173.520], ["M9", 33.080, 175.520], ["M9", 33.080, 177.520], ["M9", 33.080, 179.520], ["M9", 33.080, 181.520], ["M9", 33.080, 183.520], ["M9", 69.080, 19.520], ["M9", 69.080, 21.520], ["M9", 69.080, 23.520], ["M9", 69.080, 25.520], ["M9", 69.080, 27.520], ["M9", 69.080, 29.520], ["M9", 69.080, 31.520], ["M9", 69.080, 33.520], ["M9", 75.080, 19.520], ["M9", 75.080, 21.520], ["M9", 75.080, 23.520], ["M9", 75.080, 25.520], ["M9", 75.080, 27.520], ["M9", 75.080, 29.520], ["M9", 75.080, 31.520], ["M9", 75.080, 33.520], ["M9", 81.080, 19.520], ["M9", 81.080, 21.520], ["M9", 81.080, 23.520], ["M9", 81.080, 25.520], ["M9", 81.080, 27.520], ["M9", 81.080, 29.520], ["M9", 81.080, 31.520], ["M9", 81.080, 33.520], ["M9", 69.080, 119.520], ["M9", 69.080, 121.520], ["M9", 69.080, 123.520], ["M9", 69.080, 125.520], ["M9", 69.080, 127.520], ["M9", 69.080, 129.520], ["M9", 69.080, 131.520], ["M9", 69.080, 133.520], ["M9", 75.080, 119.520], ["M9", 75.080, 121.520], ["M9", 75.080, 123.520], ["M9", 75.080, 125.520], ["M9", 75.080, 127.520], ["M9", 75.080, 129.520], ["M9", 75.080, 131.520], ["M9", 75.080, 133.520], ["M9", 81.080, 119.520], ["M9", 81.080, 121.520], ["M9", 81.080, 123.520], ["M9", 81.080, 125.520], ["M9", 81.080, 127.520], ["M9", 81.080, 129.520], ["M9", 81.080, 131.520], ["M9", 81.080, 133.520], ["M9", 69.080, 219.650], ["M9", 69.080, 221.910], ["M9", 69.080, 224.170], ["M9", 69.080, 226.430], ["M9", 69.080, 228.690], ["M9", 69.080, 230.950], ["M9", 75.080, 219.650], ["M9", 75.080, 221.910], ["M9", 75.080, 224.170], ["M9", 75.080, 226.430], ["M9", 75.080, 228.690], ["M9", 75.080, 230.950], ["M9", 81.080, 219.650], ["M9", 81.080, 221.910], ["M9", 81.080, 224.170], ["M9", 81.080, 226.430], ["M9", 81.080, 228.690], ["M9", 81.080, 230.950], ["M9", 123.080, 69.520], ["M9", 123.080, 71.520], ["M9", 123.080, 73.520], ["M9", 123.080, 75.520], ["M9", 123.080, 77.520], ["M9", 123.080, 79.520], ["M9", 123.080, 81.520], ["M9", 123.080, 83.520], ["M9", 129.080, 69.520], ["M9", 129.080, 71.520], ["M9", 129.080, 73.520], ["M9", 129.080, 75.520], ["M9", 129.080, 77.520], ["M9", 129.080, 79.520], ["M9", 129.080, 81.520], ["M9", 129.080, 83.520], ["M9", 123.080, 169.520], ["M9", 123.080, 171.520], ["M9", 123.080, 173.520], ["M9", 123.080, 175.520], ["M9", 123.080, 177.520], ["M9", 123.080, 179.520], ["M9", 123.080, 181.520], ["M9", 123.080, 183.520], ["M9", 129.080, 169.520], ["M9", 129.080, 171.520], ["M9", 129.080, 173.520], ["M9", 129.080, 175.520], ["M9", 129.080, 177.520], ["M9", 129.080, 179.520], ["M9", 129.080, 181.520], ["M9", 129.080, 183.520], ["M9", 171.080, 19.520], ["M9", 171.080, 21.520], ["M9", 171.080, 23.520], ["M9", 171.080, 25.520], ["M9", 171.080, 27.520], ["M9", 171.080, 29.520], ["M9", 171.080, 31.520], ["M9", 171.080, 33.520], ["M9", 177.080, 19.520], ["M9", 177.080, 21.520], ["M9", 177.080, 23.520], ["M9", 177.080, 25.520], ["M9", 177.080, 27.520], ["M9", 177.080, 29.520], ["M9", 177.080, 31.520], ["M9", 177.080, 33.520], ["M9", 183.080, 19.520], ["M9", 183.080, 21.520], ["M9", 183.080, 23.520], ["M9", 183.080, 25.520], ["M9", 183.080, 27.520], ["M9", 183.080, 29.520], ["M9", 183.080, 31.520], ["M9", 183.080, 33.520], ["M9", 171.080, 119.520], ["M9", 171.080, 121.520], ["M9", 171.080, 123.520], ["M9", 171.080, 125.520], ["M9", 171.080, 127.520], ["M9", 171.080, 129.520], ["M9", 171.080, 131.520], ["M9", 171.080, 133.520], ["M9", 177.080, 119.520], ["M9", 177.080, 121.520], ["M9", 177.080, 123.520], ["M9", 177.080, 125.520], ["M9", 177.080, 127.520], ["M9", 177.080, 129.520], ["M9", 177.080, 131.520], ["M9", 177.080, 133.520], ["M9", 183.080, 119.520], ["M9", 183.080, 121.520], ["M9", 183.080, 123.520], ["M9", 183.080, 125.520], ["M9", 183.080, 127.520], ["M9", 183.080, 129.520], ["M9", 183.080, 131.520], ["M9", 183.080, 133.520], ["M9", 171.080, 219.650], ["M9", 171.080, 221.910], ["M9", 171.080, 224.170], ["M9", 171.080, 226.430], ["M9", 171.080, 228.690], ["M9", 171.080, 230.950], ["M9", 177.080, 219.650], ["M9", 177.080, 221.910], ["M9", 177.080, 224.170], ["M9", 177.080, 226.430], ["M9", 177.080, 228.690], ["M9", 177.080, 230.950], ["M9", 183.080, 219.650], ["M9", 183.080, 221.910], ["M9", 183.080, 224.170], ["M9", 183.080, 226.430], ["M9", 183.080, 228.690], ["M9", 183.080, 230.950], ["M9", 219.080, 69.520], ["M9", 219.080, 71.520], ["M9", 219.080, 73.520], ["M9", 219.080, 75.520], ["M9", 219.080, 77.520], ["M9", 219.080, 79.520], ["M9", 219.080, 81.520], ["M9", 219.080, 83.520], ["M9", 225.080, 69.520], ["M9", 225.080, 71.520], ["M9", 225.080, 73.520], ["M9", 225.080, 75.520], ["M9", 225.080, 77.520], ["M9", 225.080, 79.520], ["M9", 225.080, 81.520], ["M9", 225.080, 83.520], ["M9", 231.080, 69.520], ["M9", 231.080, 71.520], ["M9", 231.080, 73.520], ["M9", 231.080, 75.520], ["M9", 231.080, 77.520], ["M9", 231.080, 79.520], ["M9", 231.080, 81.520], ["M9", 231.080, 83.520], ["M9", 219.080, 169.520], ["M9", 219.080, 171.520], ["M9", 219.080, 173.520], ["M9", 219.080, 175.520], ["M9", 219.080, 177.520], ["M9", 219.080, 179.520], ["M9", 219.080, 181.520], ["M9", 219.080, 183.520], ["M9", 225.080, 169.520], ["M9", 225.080, 171.520], ["M9", 225.080, 173.520], ["M9", 225.080, 175.520], ["M9", 225.080, 177.520], ["M9", 225.080, 179.520], ["M9", 225.080, 181.520], ["M9", 225.080, 183.520], ["M9", 231.080, 169.520], ["M9", 231.080, 171.520], ["M9", 231.080, 173.520], ["M9", 231.080, 175.520], ["M9", 231.080, 177.520], ["M9", 231.080, 179.520], ["M9", 231.080, 181.520], ["M9", 231.080, 183.520], ["M9", 273.080, 19.520], ["M9", 273.080, 21.520], ["M9", 273.080, 23.520], ["M9", 273.080, 25.520], ["M9", 273.080, 27.520], ["M9", 273.080, 29.520], ["M9", 273.080, 31.520], ["M9", 273.080, 33.520], ["M9", 279.080, 19.520], ["M9", 279.080, 21.520], ["M9", 279.080, 23.520], ["M9", 279.080, 25.520], ["M9", 279.080, 27.520], ["M9", 279.080, 29.520], ["M9", 279.080, 31.520], ["M9", 279.080, 33.520], ["M9", 273.080, 119.520], ["M9", 273.080, 121.520], ["M9", 273.080, 123.520], ["M9", 273.080, 125.520], ["M9", 273.080, 127.520], ["M9", 273.080, 129.520], ["M9", 273.080, 131.520], ["M9", 273.080, 133.520], ["M9", 279.080, 119.520], ["M9", 279.080, 121.520], ["M9", 279.080, 123.520], ["M9", 279.080, 125.520], ["M9", 279.080, 127.520], ["M9", 279.080, 129.520], ["M9", 279.080, 131.520], ["M9", 279.080, 133.520], ["M9", 273.080, 219.650], ["M9", 273.080, 221.910], ["M9", 273.080, 224.170], ["M9", 273.080, 226.430], ["M9", 273.080, 228.690], ["M9", 273.080, 230.950], ["M9", 279.080, 219.650], ["M9", 279.080, 221.910], ["M9", 279.080, 224.170], ["M9", 279.080, 226.430], ["M9", 279.080, 228.690], ["M9", 279.080, 230.950], ["M9", 321.080, 69.520], ["M9", 321.080, 71.520], ["M9", 321.080, 73.520], ["M9", 321.080, 75.520], ["M9", 321.080, 77.520], ["M9", 321.080, 79.520], ["M9", 321.080, 81.520], ["M9", 321.080, 83.520], ["M9", 327.080, 69.520], ["M9", 327.080, 71.520], ["M9", 327.080, 73.520], ["M9", 327.080, 75.520], ["M9", 327.080, 77.520], ["M9", 327.080, 79.520], ["M9", 327.080, 81.520], ["M9", 327.080, 83.520], ["M9", 333.080, 69.520], ["M9", 333.080, 71.520], ["M9", 333.080, 73.520], ["M9", 333.080, 75.520], ["M9", 333.080, 77.520], ["M9", 333.080, 79.520], ["M9", 333.080, 81.520], ["M9", 333.080, 83.520], ["M9", 321.080, 169.520], ["M9", 321.080, 171.520], ["M9", 321.080, 173.520], ["M9", 321.080, 175.520], ["M9", 321.080, 177.520], ["M9", 321.080, 179.520], ["M9", 321.080, 181.520], ["M9", 321.080, 183.520], ["M9", 327.080, 169.520], ["M9", 327.080, 171.520], ["M9", 327.080, 173.520], ["M9", 327.080, 175.520], ["M9", 327.080, 177.520], ["M9", 327.080, 179.520], ["M9", 327.080, 181.520], ["M9", 327.080, 183.520], ["M9", 333.080, 169.520], ["M9", 333.080, 171.520], ["M9", 333.080, 173.520], ["M9", 333.080, 175.520], ["M9", 333.080, 177.520], ["M9", 333.080, 179.520], ["M9", 333.080, 181.520], ["M9", 333.080, 183.520], ["M9", 369.080, 19.520], ["M9", 369.080, 21.520], ["M9", 369.080, 23.520], ["M9", 369.080, 25.520], ["M9", 369.080, 27.520], ["M9", 369.080, 29.520], ["M9", 369.080, 31.520], ["M9", 369.080, 33.520], ["M9", 375.080, 19.520], ["M9", 375.080, 21.520], ["M9", 375.080, 23.520], ["M9", 375.080, 25.520], ["M9", 375.080, 27.520], ["M9", 375.080, 29.520], ["M9", 375.080, 31.520], ["M9", 375.080, 33.520], ["M9", 381.080, 19.520], ["M9", 381.080, 21.520], ["M9", 381.080, 23.520], ["M9", 381.080, 25.520], ["M9", 381.080, 27.520], ["M9", 381.080, 29.520], ["M9", 381.080, 31.520], ["M9", 381.080, 33.520], ["M9", 369.080, 119.520], ["M9", 369.080, 121.520], ["M9", 369.080, 123.520], ["M9", 369.080, 125.520], ["M9", 369.080, 127.520], ["M9", 369.080, 129.520], ["M9", 369.080, 131.520], ["M9", 369.080, 133.520], ["M9", 375.080, 119.520], ["M9", 375.080, 121.520], ["M9", 375.080, 123.520], ["M9", 375.080, 125.520], ["M9", 375.080, 127.520], ["M9", 375.080, 129.520], ["M9", 375.080, 131.520], ["M9", 375.080, 133.520], ["M9", 381.080, 119.520], ["M9", 381.080, 121.520], ["M9", 381.080, 123.520], ["M9", 381.080, 125.520], ["M9", 381.080, 127.520], ["M9", 381.080, 129.520], ["M9", 381.080, 131.520], ["M9", 381.080, 133.520], ["M9", 369.080, 219.650], ["M9", 369.080, 221.910], ["M9", 369.080, 224.170], ["M9", 369.080, 226.430], ["M9", 369.080, 228.690], ["M9", 369.080, 230.950], ["M9", 375.080, 219.650], ["M9", 375.080, 221.910], ["M9", 375.080, 224.170], ["M9", 375.080, 226.430], ["M9", 375.080, 228.690], ["M9", 375.080, 230.950], ["M9", 381.080, 219.650], ["M9", 381.080, 221.910], ["M9", 381.080, 224.170], ["M9", 381.080, 226.430], ["M9", 381.080, 228.690], ["M9", 381.080, 230.950]]
# generated by flow/floorplan/power_sources.py: end

# ---------------------------------------------------------------- shift-mode divided clocks
# While the chains shift, every clock gate is open and aclk and sclk are clk
# itself at their gates' outputs (Stork-LLC Interface Specification, section
# 1.4), so they take clk's shift-mode limits.
[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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
