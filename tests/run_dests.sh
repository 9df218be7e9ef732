#!/usr/bin/env bash
# Runs the quad's testbench with the partitions at DESTS = 32 and 16, where queues are shared.
set -u
cd "$(dirname "$0")/.."

# Sizes to run, 32 and 16 unless given as arguments. DESTS_RTL takes the RTL
# from another tree, DESTS_OUT moves the builds and BENCH_JOBS sets their
# threads. DESTS_RUNS picks runs, such as scarce_loops and scarce_mixed,
# which are left out of the default list because each takes minutes at each
# size.
sizes=("$@")
if [ ${#sizes[@]} -eq 0 ]; then
    sizes=(32 16)
fi
rtl=${DESTS_RTL:-rtl}
jobs=${BENCH_JOBS:-4}

# The sign-off bench may not override parameters, and the simulator takes
# no defparam two levels down, so each size gets a copy of the top whose
# partition instances carry the parameter.
failed=0
for dests in "${sizes[@]}"; do
    out=${DESTS_OUT:-build/dests}/$dests
    mkdir -p "$out"
    sed -E "s/^([[:space:]]*)voq_port (u_port[0-3]) \(/\1voq_port #(.DESTS($dests)) \2 (/" \
        "$rtl"/quad/voq_quad.v > "$out/voq_quad.v"
    if [ "$(grep -c "voq_port #(.DESTS($dests))" "$out/voq_quad.v")" != 4 ]; then
        echo "DESTS=$dests: could not set the parameter on four partitions"
        exit 1
    fi

    quad_units=$(ls "$rtl"/quad/*.v | grep -v '/voq_quad\.v$')
    echo "building the testbench at DESTS=$dests in $out"
    if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -DBENCH_UPSETS --top-module voq_quad_tb \
           -Mdir "$out/obj" -o voq_quad_tb tb/voq_upset_pkg.sv tb/voq_model_pkg.sv models/*.v "$rtl"/common/*.v "$rtl"/port/*.v $quad_units \
           "$out/voq_quad.v" tb/voq_port_checks.sv tb/voq_alloc_watch.sv tb/voq_agents_pkg.sv tb/voq_quad_harness.sv tb/voq_quad_tb.sv \
           > "$out/build.log" 2>&1; then
        tail -30 "$out/build.log"
        echo "DESTS=$dests: build failed"
        exit 1
    fi

    for run in ${DESTS_RUNS:-dests protocol link_dequeue errors starvation scarce}; do
        log="$out/$run.log"
        start=$(date +%s)
        "$out/obj/voq_quad_tb" "+test=$run" "+group=$((64 / dests))" "+period_ns=0.7111" > "$log" 2>&1
        status=$?
        seconds=$(($(date +%s) - start))
        verdict=$(grep -v '^- ' "$log" | tail -1)
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
            echo "DESTS=$dests $run: pass"
        else
            failed=$((failed + 1))
            echo "DESTS=$dests $run: FAIL"
            grep -e '%Error' -e 'BENCH FAIL' -e 'watchdog' "$log" | head -3 | sed 's/^/    /'
        fi
        grep '^FIGURE' "$log" | sed 's/^/    /'
        echo "    $seconds s"
    done
done

[ $failed -eq 0 ] && echo "DESTS runs: all passed"
[ $failed -eq 0 ]
