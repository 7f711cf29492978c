# ============================================================================
# ssp_bank.toml  --  Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/ssp_bank.limits.toml"
design = "designs/ssp_bank.json"

[files]
synth = "build/ssp_bank/results/asap7/ssp_bank/base/1_2_yosys.v"
odb   = "build/ssp_bank/results/asap7/ssp_bank/wire/6_final.odb"
gds   = "build/ssp_bank/results/asap7/ssp_bank/wire/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/ssp_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ssp_bank.sdc"]

# ---------------------------------------------------------------- macros
# The kit's register file model has other ports than its LEF, so both
# SRAMs are simulated from the project's own models.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

# ---------------------------------------------------------------- port budgets
# Budgets of the partition's ports, derived in the constraints from the
# acknowledge path's edge table.
[[timing.port]]
name = "req*"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "wake"
input_ns = [0.3, 1.07]
against = "pin"

[[timing.port]]
name = "snp_in*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "dat_in*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "llc_rd*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*_ready"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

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
what   = "constant_output"
names  = ["llc_req[39]"]
reason = "the upper bit of the LLC request's opcode, whose only codes are 0 (Read) and 1 (Write) (Stork-LLC Interface Specification, section 3, LLC array port)"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no reset synchronizer for scan_mode to bypass; the port is kept so that every level has the same scan ports"
