#!/bin/sh
# =============================================================================
# run_bench.sh        Build the top-level testbench and run every run
# =============================================================================
#
# Usage: tests/run_bench.sh [PATTERN [PLUSARGS]]   runs whose plusargs contain
# PATTERN, each with PLUSARGS added

set -u
cd "$(dirname "$0")/.."

build=build/tb
logs=${BENCH_LOGS:-$build/logs}
period_ns=0.888889
pattern=${1:-}
extra=${2:-}

# -----------------------------------------------------------------------------
# Runs, at most twelve
# -----------------------------------------------------------------------------

runs="+test=workload +case=sustained +ctu_rows=1 +turnaround_case=turnaround_kinds
+test=modes +case=modes,long_modes
+test=splits +case=splits,asymmetric
+test=review +case=both_edges,corner,long_sides,wide_cu
+test=backpressure +case=writeback +seed=1
+test=core_reset +case=pictures +seed=1
+test=reg_reset +case=pictures +seed=1
+test=reset_edges
+test=edges +case=edges,availability,tall_cu
+test=illegal +case=illegal +error=f
+test=realign +case=pictures +seed=1
+test=registers"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
models=$(ls tb/models/*.sv tb/models/*.v 2>/dev/null)
if [ -z "$models" ]; then
    echo "no simulation model of the SRAM macro in tb/models" >&2
    exit 1
fi

# The probes reach inside the RTL, which sign-off's bench may not do, so
# only these runs bind them in
mkdir -p "$build/logs" "$logs"
verilator --binary --timing -j "${BENCH_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module irec_tb -Mdir "$build/obj" -o irec_tb \
    $models $rtl tb/irec_tb.sv tb/irec_probes.sv > "$build/logs/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 20 '%Error' "$build/logs/build.log" >&2
    echo "build failed, see $build/logs/build.log" >&2
    exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The simulator's own closing lines start with "- "
failed=0
rm -f "$logs/index.txt"
total_start=$(date +%s.%N)
while read -r plusargs; do
    case "$plusargs" in *"$pattern"*) ;; *) continue ;; esac
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$logs/$(echo "$name" | tr ',=' '_-').log"
    start=$(date +%s.%N)
    "$build/obj/irec_tb" $plusargs $extra +period_ns=$period_ns > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-55s %-5s %6.2f s\n' "$name" "$verdict" "$seconds"
    [ $verdict = pass ] || grep -m 3 '^ERROR\|%Error' "$log" | sed 's/^/    /'
    grep '^FIGURE\|^TURNAROUND\|^INDEX groups\|^QUEUE\|^EDGE SUMS' "$log" | sed 's/^/    /'
    grep '^INDEX mode' "$log" >> "$logs/index.txt"
done <<RUNS
$runs
RUNS

# -----------------------------------------------------------------------------
# Reference index range over all runs
# -----------------------------------------------------------------------------

# One line a mode and job size: jobs, lowest and highest entry read, the
# highest position before the clamp, and the taps clamped
awk '{ key = $3 " size " $5; jobs[key] += $7; clamped[key] += $15
       if (!(key in low) || $9 < low[key]) low[key] = $9
       if (!(key in high) || $11 > high[key]) high[key] = $11
       if (!(key in reach) || $13 > reach[key]) reach[key] = $13 }
     END { for (key in jobs) printf "INDEX mode %s jobs %d low %d high %d reach %d clamped %d\n",
                                    key, jobs[key], low[key], high[key], reach[key], clamped[key] }' \
    "$logs/index.txt" | sort -k3,3n -k5,5V > "$logs/index_table.txt"
printf 'reference index range: %d groups of mode and job size, entries %s to %s\n' \
    "$(wc -l < "$logs/index_table.txt")" \
    "$(awk 'NR == 1 || $9 < m { m = $9 } END { print m }' "$logs/index_table.txt")" \
    "$(awk 'NR == 1 || $11 > m { m = $11 } END { print m }' "$logs/index_table.txt")"

printf 'all runs %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
