include = "signoff/lmu_inbound.limits.toml"
design = "designs/lmu_inbound.json"

# The build folder, which -D flow=... moves for a trial run
[vars]
flow = "build"

[files]
synth = "$flow/lmu_inbound/1_synth.v"
odb = "$flow/lmu_inbound/6_final.odb"
gds = "$flow/lmu_inbound/6_final.gds"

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

# Every request to a landing line is held, whatever its op, so the slices'
# request ops reach the partition with its other request pins but are not read.
[[allow]]
what = "unread_input"
names = ["req_op"]
reason = "a landing entry holds every request to its line, whatever the op (interface specification, Requests and responses)"

[[mode]]
name = "func"
sdc = ["constraints/lmu_inbound.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_inbound.shift.sdc"]

# Port budgets, derived from the top's: a top net is one flop-to-flop hop,
# so an input arrives 60% into the cycle and an output is needed by 40%.
# The reset leaves a flop of the top beside its pin and arrives at 25%.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rx_*", "ack_tx_*", "wr_*", "wdone_*", "chk_*", "req_*", "rel_*", "test_mode", "scan_*"]
input_pct = [0.0, 60.0]

# Landing entries are served in turn. The credits run must catch an answer
# pick that takes the lowest waiting entry (an answer passed over until its
# entry is late), and the mixed run a writer that takes the lowest ready one
# (a line written more than 1,000 cycles after its beat 1).
[[fault]]
patch = "tests/cases/answer_pick_lowest_first.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/writer_pick_lowest_first.patch"
fails = "bench"
