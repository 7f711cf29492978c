# ============================================================================
# ssp_ring_stop.toml  --  Sign-off configuration of the ring stop partition
# ============================================================================

include = "signoff/ssp_ring_stop.limits.toml"
design = "designs/ssp_ring_stop.json"

[files]
synth = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/base/1_2_yosys.v"
odb   = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/vt/6_final.odb"
gds   = "build/ssp_ring_stop/results/asap7/ssp_ring_stop/vt/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/ssp_ring_stop.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ssp_ring_stop.sdc"]

# ---------------------------------------------------------------- port budgets
# Budgets of the partition's ports, derived in the constraints from the
# acknowledge path's edge table and the slice's ring budget.
[[timing.port]]
name = "ring_*_i_*"
input_ns = [0.0, 0.67]

[[timing.port]]
name = "ring_*_o_*"
output_ns = [0.0, 0.67]

[[timing.port]]
name = "lane_*"
output_ns = [0.0, 1.03]

[[timing.port]]
name = "ack_lane*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "dat_inj_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "snp_inj*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "dat_ej_*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "snp_ej*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 1.03]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added after floorplan and global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, transparent while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no reset synchronizer for scan_mode to bypass; the port is kept so that every level has the same scan ports"
