#!/usr/bin/env bash
# Builds the quad's testbench and runs each of its runs; exits non-zero when a run fails.
set -u
cd "$(dirname "$0")/.."

# BENCH_OUT and BENCH_RTL move the build and take the RTL from another tree,
# such as a copy with a fault put in by hand.
out=${BENCH_OUT:-build/bench}
rtl=${BENCH_RTL:-rtl}
mkdir -p "$out"
runs=(${BENCH_RUNS:-workload latency errors registers resets reset_transfer link_dequeue line_rate fill fairness protocol})
period=0.7111

sources=(tb/voq_upset_pkg.sv models/*.v "$rtl"/common/*.v "$rtl"/port/*.v "$rtl"/quad/*.v
         tb/voq_port_checks.sv tb/voq_model_pkg.sv tb/voq_agents_pkg.sv tb/voq_quad_harness.sv tb/voq_quad_tb.sv)

# The buffer checks are bound into every partition here and in the DESTS
# runs, not in the sign-off bench, whose mutant and gate-level builds replace
# the partition's modules and nets. BENCH_UPSETS lets the testbench flip bits
# in the SRAM models, and their package goes ahead of them.
echo "building the testbench in $out"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -DBENCH_UPSETS --top-module voq_quad_tb \
       -Mdir "$out/obj" -o voq_quad_tb "${sources[@]}" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "testbench build failed"
    exit 1
fi

# The simulator prints its own report after $finish, on lines that start
# with "- "; the verdict is the last line before it.
failed=0
passed=0
for run in "${runs[@]}"; do
    log="$out/$run.log"
    start=$(date +%s.%N)
    "$out/obj/voq_quad_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
