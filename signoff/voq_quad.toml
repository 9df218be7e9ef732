include = ["signoff/voq_quad.limits.toml", "signoff/voq_quad.bumps.toml"]
design = "designs/voq_quad.json"

# Time limits
# A fault's build of the whole quad's testbench takes 7 to 14 minutes on one
# core, and the DR-11 fault builds it twice at DESTS = 32. At the default
# limits that fault was stopped beside the other faults' builds.
patience = 2

# Build folder, which make can move with BUILD
[vars]
build = "build"

[files]
synth = "$build/voq_quad/synth/voq_quad.v"
def = "$build/voq_quad/final.def"
gds = "$build/voq_quad/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/voq_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/voq_quad.shift.sdc"]

# The partition, hardened and placed four times
[[macro]]
name = "voq_port"
lef = "$build/voq_port/views/voq_port.lef"
gds = "$build/voq_port/final.gds"
lib = { slow = "$build/voq_port/views/voq_port_SS.lib", typical = "$build/voq_port/views/voq_port_TT.lib", fast = "$build/voq_port/views/voq_port_FF.lib" }
report = "$build/signoff/voq_port/report.json"

# Each partition's power in the top's drop analysis. Its own whole runs read
# 163.2 mW on the workload. The figure is given here, rounded up, so that the
# top's run does not depend on the partition's run having finished first.
[power]
macro_mw.voq_port = 165.0

# Memories, with behavioural models of our own because the shipped register
# file model has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Register port crossing
# A four-phase handshake: the request level enters clk_core, and the done and
# core ready levels enter clk_reg, each through a two-flop synchronizer. The
# access and its result are held by the handshake and are loaded only under a
# synchronized level.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.request"]
reason = "request level of the register port handshake, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done", "u_regs.core_ready"]
reason = "done and core ready levels of the register port, into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.request_write", "u_regs.u_front.request_address", "u_regs.u_front.request_wdata"]
reason = "the access, held while the request is up and copied by the core on the rising synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_err", "u_regs.result_rdata"]
reason = "the result, held while done is up and taken by the front end on the rising synchronized done"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each taken only by the two-flop synchronizer of its own clock"

# Port budgets in the shift mode, which the specification leaves to us
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Register port bits beyond every field
# No register field reaches above bit 8 on a write or bit 15 on a read, and the
# interface defines those bits as ignored on writes and read as 0.
[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
         "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
         "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register write data above bit 8, which no register field uses and the interface ignores"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]",
         "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]",
         "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "register read data above bit 15, which no register field reaches and the interface reads as 0"

# Scan inputs of the partitions' chains
# They run straight from the top's pins to the partitions' scan inputs, which
# the partitions sample only in shift, when scan_en is high. In the functional
# mode every scan flop takes its functional input, so nothing takes the pin's
# value, and the shift mode times these paths.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan inputs of the partitions' chains, sampled only in shift and timed in the shift mode"

# Faults of the design review and of the resets
# Each patch puts one failing case of the review, or one broken reset rule,
# back into a copy of the RTL, and the run it names must then fail.
[[fault]]
patch = "tests/faults/dr14_pulses_in_one_cycle.patch"
fails = "bench:run/test=protocol"

[[fault]]
patch = "tests/faults/dr15_two_requests_in_flight.patch"
fails = "bench:run/test=line_rate"

[[fault]]
patch = "tests/faults/reset_partition_register_skipped.patch"
fails = "bench:run/test=resets"

# Shared queues exist only below 64 destinations, which the sign-off bench
# does not build, so the DESTS runs stand in for it.
[[fault]]
patch = "tests/faults/dr11_shared_release_early.patch"
command = "bash tests/run_dests.sh 32"
says = "DESTS=32 protocol: FAIL"

[[fault]]
patch = "tests/faults/dr10_no_fair_slot.patch"
fails = "bench:run/test=fairness"

[[fault]]
patch = "tests/faults/fw1_no_reservation.patch"
fails = "bench:run/test=window_order,reserve_channels"

[[fault]]
patch = "tests/faults/wish_never_made.patch"
fails = "bench:run/test=window_order,reserve_channels"

[[fault]]
patch = "tests/faults/dr12_limits_not_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/dr13_waiting_access_kept.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_core_sync_one_flop.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_reg_sync_one_flop.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_access_taken_in_core_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_zero_return_wraps.patch"
fails = "bench:run/test=errors"

# A queue whose credit is there must not wait for another destination's credit
# that the central stage keeps.
[[fault]]
patch = "tests/faults/turn_never_asked.patch"
fails = "bench:run/test=link_dequeue,credit_held"

# The partitions must tag the window in which the allocator ranks them first.
# The allocator watch of the bench scripts compares the two.
[[fault]]
patch = "tests/faults/first_channel_frozen.patch"
command = "env BENCH_RUNS=window_order bash tests/run_bench.sh"
says = "window_order   FAIL"
