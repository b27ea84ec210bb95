#!/bin/sh
# Usage, from the repository root: tests/bench/run.sh [-s verilator|four-state] [-r SEED] [-o DIR] [-d ROOT]
#     [-c CASE_DIR] [-x FILE]... [RUN ...]
# A RUN is a test name with optional plusargs ("random +seed=7"); -r starts pcu from a random state.
# -d takes rtl/ and tb/ from ROOT (a patched copy), -c names its cases, -x adds a bench file.
set -eu

sim=verilator
start_seed=
out=build/bench
root=.
case_dir=
extra=
while getopts s:r:o:d:c:x: option; do
    case $option in
        s) sim=$OPTARG ;;
        r) start_seed=$OPTARG ;;
        o) out=$OPTARG ;;
        d) root=$OPTARG ;;
        c) case_dir=$OPTARG ;;
        x) extra="$extra $OPTARG" ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -eq 0 ]; then
    set -- workload trees config resets arith stalls conflicts "random +seed=1"
fi

mkdir -p "$out/logs"
tests/unit/models.sh "$out/models" >/dev/null

# file list: RTL, simulation models of the cells, testbench
list=$out/pcu_tb.f
ls "$root"/rtl/*.sv "$out"/models/*.v > "$list"
# shellcheck disable=SC2086
printf '%s\n' "$root"/tb/pcu_tb_pkg.sv "$root"/tb/pcu_tb_checker.sv "$root"/tb/pcu_tb.sv $extra >> "$list"

if [ "$sim" = verilator ]; then
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module pcu_tb \
        -Mdir "$out/obj" -o pcu_tb -f "$list" > "$out/logs/build.log" 2>&1 || {
        tail -20 "$out/logs/build.log"
        echo "bench: build failed"
        exit 1
    }
fi

failed=0
printf '%-28s %-6s %10s %8s\n' run result cycles seconds
for run in "$@"; do
    name=$(echo "$run" | tr ' +=' '_.-' | sed 's/^_*//')
    log=$out/logs/$sim-$name.log
    start=$(date +%s.%N)
    args="+test=$run +period_ns=1.25${case_dir:+ +case_dir=$case_dir}"
    # shellcheck disable=SC2086
    if [ "$sim" = verilator ]; then
        if [ -n "$start_seed" ]; then
            args="+verilator+rand+reset+2 +verilator+seed+$start_seed $args"
        fi
        status=0
        "$out/obj/pcu_tb" $args > "$log" 2>&1 || status=$?
    else
        status=0
        "${BENCH_FOUR_STATE:-tools/bench_four_state.sh}" "$list" pcu_tb "$start_seed" $args > "$log" 2>&1 || status=$?
    fi
    end=$(date +%s.%N)
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -1)
    last=$(grep -v '^- \|^$' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qi 'BENCH FAIL\|error\|assertion failed' "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-28s %-6s %10s %8.1f\n' "$run" "$result" "${cycles:--}" "$(awk "BEGIN { print $end - $start }")"
done
grep -h '^FIGURE' "$out"/logs/"$sim"-workload.log 2>/dev/null || true
[ "$failed" -eq 0 ]
