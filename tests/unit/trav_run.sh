#!/bin/sh
# Usage: tests/unit/trav_run.sh [verilator|sim|both] runs the traversal and node-test unit benches.
# "sim" is the project's four-state simulator, whose command line (with {top} and {files}) comes in SIM_RTL_CMD.
set -u

cd "$(dirname "$0")/../.."
simulators=${1:-both}
[ "$simulators" = both ] && simulators="verilator sim"
out=build/unit/trav
python=${PYTHON:-python3}
mkdir -p "$out"

vectors=$out/ntest_vectors.hex
"$python" tests/unit/trav_gen.py --vectors "$vectors" > "$out/trav_gen.log" 2>&1 || {
    cat "$out/trav_gen.log"
    echo "trav_run.sh: vector generation failed" >&2
    exit 1
}

rtl="rtl/pcu_trav.sv rtl/pcu_rob.sv rtl/pcu_ntest.sv rtl/pcu_gfetch.sv"

runs="trav_tb:+case=wide+strict=1
trav_tb:+case=octree9+strict=1
trav_tb:+case=octree10+strict=1
trav_tb:+case=spine16+strict=1
trav_tb:+case=bushy+strict=1
trav_tb:+case=abort+strict=1
trav_tb:+case=overlap+strict=1+overlap=2
trav_tb:+case=scene+strict=1
trav_tb:+case=scene+conflict=30+ready=40+seed=3
trav_tb:+case=octree10+conflict=25+ready=50+seed=5
trav_tb:+case=abort+conflict=20+ready=30+seed=7
trav_tb:+case=overlap+conflict=10+commit=1+seed=9
trav_tb:+case=spine16+conflict=40+ready=20+seed=11
trav_tb:+case=wide+conflict=85+seed=13
trav_tb:+case=dag+strict=1
trav_tb:+case=dagslot+strict=1
trav_tb:+case=workload+strict=1+rate=1+quiet=512
trav_tb:+case=workload+conflict=30+ready=40+seed=17
trav_tb:+case=dag+conflict=30+ready=40+seed=15
ntest_tb:+vectors=$vectors"

passed=0
failed=0
for simulator in $simulators; do
    if [ "$simulator" = verilator ]; then
        for bench in trav_tb ntest_tb; do
            rm -rf "$out/verilator-$bench"
            verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -j 2 --top-module $bench \
                -Mdir "$out/verilator-$bench" $rtl "tests/unit/$bench.sv" > "$out/verilator-$bench.build.log" 2>&1 || {
                echo "FAIL verilator build of $bench, see $out/verilator-$bench.build.log"
                failed=$((failed + 1))
            }
        done
    fi
    for run in $runs; do
        bench=${run%%:*}
        plusargs=$(echo "${run#*:}" | sed 's/+/ +/g')
        name=$(echo "$bench$plusargs" | sed 's| +vectors=[^ ]*||' | tr -d ' +=')
        log=$out/$simulator-$name.log
        case $simulator in
            verilator)
                "$out/verilator-$bench/V$bench" $plusargs > "$log" 2>&1
                ;;
            sim)
                if [ -z "${SIM_RTL_CMD:-}" ]; then
                    echo "trav_run.sh: SIM_RTL_CMD is not set (run through make)" >&2
                    exit 2
                fi
                list=$out/sim-$name.f
                printf '%s\n' $rtl "tests/unit/$bench.sv" $plusargs > "$list"
                command=$(echo "$SIM_RTL_CMD" | sed "s|{top}|$bench|; s|{files}|$list|")
                sh -c "$command" > "$log" 2>&1
                ;;
            *)
                echo "trav_run.sh: unknown simulator $simulator" >&2
                exit 2
                ;;
        esac
        status=$?
        # A run passes on exit 0 with BENCH PASS as its verdict and no error line
        if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -Eq "ERROR|%Error|Assertion failed" "$log"; then
            passed=$((passed + 1))
            echo "PASS $simulator $bench$plusargs: $(grep -E '^pops|^vectors' "$log" | head -1)"
        else
            failed=$((failed + 1))
            echo "FAIL $simulator $bench$plusargs (exit $status), see $log"
            tail -n 10 "$log"
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
