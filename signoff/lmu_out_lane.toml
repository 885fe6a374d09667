include = "signoff/lmu_out_lane.limits.toml"
design = "designs/lmu_out_lane.json"

# The build folder, which -D flow=... moves for a trial run
[vars]
flow = "build"

[files]
synth = "$flow/lmu_out_lane/1_synth.v"
odb = "$flow/lmu_out_lane/6_final.odb"
gds = "$flow/lmu_out_lane/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan chains are stitched after placement. The RTL declares the scan ports
# and ties scan_out low, so the netlist is compared with scan_en held at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# The slice command port carries the inbound side's writes too, so its op and
# entry fields are sized for them. A lane issues only reads and invalidations
# (op 0 and 1) from its 16 entries, so those two bits are always 0.
[[allow]]
what = "constant_output"
names = ["slc_cmd_op[1]", "slc_cmd_entry[4]"]
reason = "field widths shared with the inbound side's writes and its 32 landing entries"

[[mode]]
name = "func"
sdc = ["constraints/lmu_out_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_out_lane.shift.sdc"]

# Port budgets, derived from the top's: a top net is one flop-to-flop hop,
# so an input arrives 60% into the cycle and an output is needed by 40%.
# Pins whose driving flop in the top stands beside them arrive at 25%
# (the reset, the invalidation report and the landing check).
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["slc_cmd_ready", "slc_rd_*", "slc_req_*", "slc_rel_ready", "dcmd_*", "done_ready", "tx_ready", "ack_*", "cfg_*", "test_mode", "scan_*"]
input_pct = [0.0, 60.0]

# The move_back run's landing checks one bit away from a line in flight must
# catch a stuck bit in either copy of the registered check address, whether
# it lets a returning line through early or holds back a line it should not.
[[fault]]
patch = "tests/cases/landing_check_bit_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/landing_check_bit_ignored.patch"
fails = "bench"
