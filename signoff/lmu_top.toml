include = ["signoff/lmu_top.limits.toml", "signoff/lmu_top.bumps.toml"]
design = "designs/lmu_top.json"

# The top reads both partitions' layouts flat, with four copies of the lane,
# so its tools get three times the usual time.
patience = 3

# The build folder, which -D flow=... moves for a trial run
[vars]
flow = "build"

[files]
synth = "$flow/lmu_top/1_synth.v"
odb = "$flow/lmu_top/6_final.odb"
gds = "$flow/lmu_top/6_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/lmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_top.shift.sdc"]

# The partitions as hardened blocks: views written by flow/top_abstract.tcl,
# one session per corner
[[macro]]
name = "lmu_out_lane"
lef = "build/abstracts/lmu_out_lane.lef"
gds = "build/lmu_out_lane/6_final.gds"
lib = { slow = "build/abstracts/lmu_out_lane_SS.lib", typical = "build/abstracts/lmu_out_lane_TT.lib", fast = "build/abstracts/lmu_out_lane_FF.lib" }

[[macro]]
name = "lmu_inbound"
lef = "build/abstracts/lmu_inbound.lef"
gds = "build/lmu_inbound/6_final.gds"
lib = { slow = "build/abstracts/lmu_inbound_SS.lib", typical = "build/abstracts/lmu_inbound_TT.lib", fast = "build/abstracts/lmu_inbound_FF.lib" }

# Constant and unread header bits, as the interface specification's adapter
# header formats give them (Interface, die-to-die adapter)
[[allow]]
what = "constant_output"
names = ["d2d_tx_header[61]", "d2d_tx_header[62]", "d2d_tx_header[63]"]
reason = "header bits 63:61 are zero in every flit type the LMU sends (install beat 0 zeroes 63:60, beat 1 and ack flits 63:61)"

[[allow]]
what = "unread_input"
names = ["d2d_rx_header[2]", "d2d_rx_header[3]", "d2d_rx_header[4]", "d2d_rx_header[61]", "d2d_rx_header[62]", "d2d_rx_header[63]"]
reason = "bits 4:2 are the destination die, which the adapter routes by and the receiving LMU need not read; bits 63:61 are zero in every flit type"

# Clock-domain crossings, all in the top's register block and ring node
# behind lmu_sync (Architecture, clocks and resets)
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_reg"]
reason = "core_rst_n is asynchronous at the pin and is synchronized in the core domain, then used as a synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta_reg"]
reason = "ring_rst_n is asynchronous at the pin and is synchronized in the ring domain, then used as a synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_core_sync.meta_reg"]
reason = "ring_rst_n is also synchronized in the core domain, where it joins the core reset as the power-up reset of the lanes' answer records"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.busy_reg", "u_registers.cfg_ack_reg", "u_registers.read_ack_reg", "core_up_reg"]
reason = "core-domain handshake acknowledges, busy and the registered held core reset into the ring node, each through a two-flop lmu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.epoch_gray[*]_reg"]
reason = "the two-bit epoch into the ring node for its status register as a Gray count, through a two-flop lmu_sync per bit; exactly one bit changes per core reset, successive steps are at least two core cycles apart and the SDC bounds every core-to-ring path to one core period, so a ring read sees the epoch before or after a step and never a value it did not take"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.busy_resets_gray[*]_reg"]
reason = "the three-bit count of busy core resets into the ring node as a Gray count, through a two-flop lmu_sync per bit; one bit changes per busy reset, busy resets start at least four core cycles apart and the SDC bounds every core-to-ring path to one core period, so each sample is a value the count took, and the ring adds the difference between samples (at most three per ring cycle, against the count's eight values)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_reg", "u_ring.read_req_reg"]
reason = "ring-domain configuration and read requests into the core domain, each through a two-flop lmu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.die_id[*]_reg", "u_ring.nack_limit[*]_reg", "u_ring.ack_timeout[*]_reg", "u_ring.cfg_select[*]_reg"]
to = ["u_registers.cfg_die_id[*]_reg", "u_registers.cfg_nack_limit[*]_reg", "u_registers.cfg_ack_timeout[*]_reg"]
reason = "configuration and the select of the register written, held in the ring node while cfg_req is high; the core side loads the selected register on the synchronized cfg_req's rising edge and acknowledges. It also loads all three in every cycle of core reset, without the request. The ring node changes a value only in the ring cycle that raises cfg_req for it, or at a ring reset, after which software writes all three again, so only a write that meets the last cycle of a core reset can be sampled torn, and its own handshake loads that register again within three core cycles. Nothing is sent in those cycles; the only use is the own-die check of a command taken in the first cycle after a core_rst_n pulse of one or two cycles, which a torn DIE_ID can misjudge (a good command refused with BAD_COMMAND, or one for this die taken)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_index[*]_reg"]
to = ["u_registers.read_data[*]_reg"]
reason = "the counter index held in the ring node while read_req is high; the core side samples the selected counter on the synchronized read_req's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data[*]_reg"]
to = ["u_ring.read_value[*]_reg"]
reason = "read data held in the core domain while read_ack is high; the ring node takes it when the synchronized read_ack meets its pending read_req"

[[crossing]]
scheme = "static"
from = ["u_lane*.slc_cmd_op[1]", "u_lane*.slc_cmd_entry[4]"]
reason = "the lanes drive these bits from tie cells (the out-lane configuration allows them as constant outputs: field widths shared with the inbound side), so they carry no clock"

# The bench's request-to-response bound (a pass or hold by cycle t+3) must
# catch a response queue that puts decisions behind waiting releases.
[[fault]]
patch = "tests/cases/response_behind_releases.patch"
fails = "bench"

# The epoch_reads run must catch a top that leaves a short core reset before
# the partitions, and busy resets merged within one ring cycle.
[[fault]]
patch = "tests/cases/core_reset_unheld.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/busy_resets_merged.patch"
fails = "bench"

# The nack_timeout run must catch a STALE_ACKS sum that drops or negates one
# lane's stale answers: it sends answers of another epoch to every lane.
[[fault]]
patch = "tests/cases/stale_sum_lane2_subtracted.patch"
fails = "bench"

# The errors run with +upsets must catch a CORRECTED sum that negates one
# lane's corrections: it upsets words in every lane's buffer.
[[fault]]
patch = "tests/cases/corrected_sum_lane1_subtracted.patch"
fails = "bench"
