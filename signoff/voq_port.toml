include = "signoff/voq_port.limits.toml"
design = "designs/voq_port.json"

# Time limits
# A fault's build of the whole quad's testbench takes 7 to 14 minutes on one
# core, and the DR-11 fault builds it twice at DESTS = 32. At the default
# limits that fault was stopped beside the other faults' builds.
patience = 2

# Build folder, which make can move with BUILD
[vars]
build = "build"

[files]
synth = "$build/voq_port/synth/voq_port.v"
def = "$build/voq_port/final.def"
gds = "$build/voq_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/voq_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/voq_port.shift.sdc"]

# Memories, with behavioural models of our own because the shipped register
# file model has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The route SRAMs sit in the top, which the bench around the partition contains
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Port budgets, counted from the mean clock arrival
# They follow from the top's budgets and the stage table, and the first entry
# that matches a port binds.
[[timing.port]]
name = ["rx_valid", "rx_sop", "rx_vc*", "rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rx_credit*"]
modes = ["func"]
output_ns = [0.0, 0.325]

# The route response comes from the top's route SRAM, whose clock-to-output
# alone is 196 ps, so it never arrives before 60 ps, in either mode.
[[timing.port]]
name = ["rt_rsp_*"]
modes = ["func"]
input_ns = [0.060, 0.500]

[[timing.port]]
name = ["rt_rsp_*"]
modes = ["shift"]
input_ns = [0.060, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The partition's own testbench
# The class bit of a request in a fair window shows at no pin of the quad,
# because the allocator ignores the class there. This bench drives one
# partition alone and checks al_req slot by slot. As an extra bench it counts
# in the mutants and coverage checks, but not at a release.
[[extra_bench]]
top = "voq_port_tb"
files = ["tb/voq_model_pkg.sv", "tb/voq_port_tb.sv"]
plusargs = ["+test=requests"]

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

# The buffer checks of DR-4 are bound in by the bench scripts only, since the
# sign-off bench's mutant and gate-level builds replace the partition's nets.
[[fault]]
patch = "tests/faults/dr4_write_into_read_bank.patch"
command = "env BENCH_RUNS=fill bash tests/run_bench.sh"
says = "written and read in one cycle"

# A window target must be asked for without credit, or a cell that select asks
# for only in windows never becomes a wish. The partition's own bench sees it.
[[fault]]
patch = "tests/faults/target_needs_credit.patch"
command = "env BENCH_RUNS=requests bash tests/run_bench.sh"
says = "requests       FAIL"

# A turn refused in its first window must give way, or a queue whose credit is
# there waits behind one whose credit is not.
[[fault]]
patch = "tests/faults/turn_kept_on_refusal.patch"
command = "env BENCH_RUNS=requests bash tests/run_bench.sh"
says = "requests       FAIL"
