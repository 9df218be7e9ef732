#!/usr/bin/env bash
# Builds the quad's and the partition's testbenches and runs each of their runs; exits non-zero when a run fails.
set -u
cd "$(dirname "$0")/.."

# BENCH_OUT and BENCH_RTL move the build and take the RTL from another tree,
# such as a copy with a fault put in by hand. BENCH_RUNS picks runs, and
# requests is the partition testbench's only run. starvation sweeps every
# phase of the lone cell cases, which the sign-off bench leaves out.
# scarce_loops repeats scarce at credit loops of 64, 66 and 128 cycles.
# scarce_mixed repeats it with the lone cell's port sending to another
# destination in either class, at east limits of 2 to 8, with three
# contending ports, with two streams to one other destination and with a
# limit written to 0, adds a closed VC ahead of another VC's cell, and needs
# the allocator watch. BENCH_JOBS sets the build's threads.
# credit_held: with one destination's east credit kept out, a queue with credit leaves within the select bound.
# held_return: when a cell held at an east limit of 1 leaves after its credit returns, at every window phase.
out=${BENCH_OUT:-build/bench}
rtl=${BENCH_RTL:-rtl}
jobs=${BENCH_JOBS:-4}
mkdir -p "$out"
runs=(${BENCH_RUNS:-workload latency errors registers resets reset_transfer link_dequeue line_rate fill fairness protocol window_order reserve_channels credit_held held_return starvation scarce scarce_loops scarce_mixed requests})
period=0.7111

quad_runs=()
port_runs=()
for run in "${runs[@]}"; do
    if [ "$run" = requests ]; then
        port_runs+=("$run")
    else
        quad_runs+=("$run")
    fi
done

# The buffer checks are bound into every partition here and in the DESTS
# runs, not in the sign-off bench, whose mutant and gate-level builds replace
# the partition's modules and nets. The allocator watch is bound the same way.
# BENCH_UPSETS lets the testbench flip bits in the SRAM models, and their
# package goes ahead of them.
# The watch reports through the model's package, so the package comes first.
quad_sources=(tb/voq_upset_pkg.sv tb/voq_model_pkg.sv models/*.v "$rtl"/common/*.v "$rtl"/port/*.v "$rtl"/quad/*.v
              tb/voq_port_checks.sv tb/voq_alloc_watch.sv tb/voq_agents_pkg.sv tb/voq_quad_harness.sv tb/voq_quad_tb.sv)
port_sources=(models/*.v "$rtl"/common/*.v "$rtl"/port/*.v tb/voq_model_pkg.sv tb/voq_port_tb.sv)

# build TOP OPTIONS_AND_SOURCES...
build() {
    local top=$1
    shift
    echo "building $top in $out/$top"
    if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal --top-module "$top" \
           -Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1; then
        tail -30 "$out/$top.build.log"
        echo "$top build failed"
        exit 1
    fi
}

# The simulator prints its own report after $finish, on lines that start
# with "- "; the verdict is the last line before it.
failed=0
passed=0
run_all() {
    local program=$1
    shift
    for run in "$@"; do
        log="$out/$run.log"
        start=$(date +%s.%N)
        "$program" "+test=$run" "+period_ns=$period" > "$log" 2>&1
        status=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        verdict=$(grep -v '^- ' "$log" | tail -1)
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
            passed=$((passed + 1))
            printf '%-14s pass  %6.2f s\n' "$run" "$seconds"
        else
            failed=$((failed + 1))
            printf '%-14s FAIL  %6.2f s\n' "$run" "$seconds"
            grep -e '%Error' -e 'BENCH FAIL' -e 'watchdog' "$log" | head -3 | sed 's/^/    /'
        fi
        grep '^FIGURE' "$log" | sed 's/^/    /'
    done
}

if [ ${#quad_runs[@]} -gt 0 ]; then
    build voq_quad_tb -DBENCH_UPSETS "${quad_sources[@]}"
    run_all "$out/voq_quad_tb/voq_quad_tb" "${quad_runs[@]}"
fi
if [ ${#port_runs[@]} -gt 0 ]; then
    build voq_port_tb "${port_sources[@]}"
    run_all "$out/voq_port_tb/voq_port_tb" "${port_runs[@]}"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
