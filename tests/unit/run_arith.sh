#!/bin/sh
# Usage: tests/unit/run_arith.sh [verilator|sim|both] runs the fma and rcp_sqrt unit benches on the model's vectors.
# "sim" is the project's four-state simulator, whose command line (with {top} and {files}) comes in SIM_RTL_CMD.
set -u

cd "$(dirname "$0")/../.."
simulators=${1:-both}
[ "$simulators" = both ] && simulators="verilator sim"
out=build/unit/arith
vectors=$out/vectors
python=${PYTHON:-python3}
mkdir -p "$out"

if [ ! -s "$vectors/fma.hex" ] || [ ! -s "$vectors/rcp.hex" ] || [ ! -s "$vectors/sqrt.hex" ]; then
    "$python" model/gen_unit_vectors.py --out "$vectors" > "$out/vectors.log" 2>&1 || {
        cat "$out/vectors.log"
        echo "run_arith.sh: vector generation failed" >&2
        exit 1
    }
fi

plusargs_fma="+vectors=$vectors/fma.hex"
plusargs_rcp_sqrt="+rcp=$vectors/rcp.hex +sqrt=$vectors/sqrt.hex"

passed=0
failed=0
for simulator in $simulators; do
    for unit in fma rcp_sqrt; do
        log=$out/$simulator-$unit.log
        eval "plusargs=\$plusargs_$unit"
        case $simulator in
            verilator)
                rm -rf "$out/verilator-$unit"
                verilator --binary --timing --assert --timescale 1ns/1ps -Wall -j 2 --top-module "tb_pcu_$unit" \
                    -Mdir "$out/verilator-$unit" "rtl/pcu_$unit.sv" "tests/unit/tb_pcu_$unit.sv" > "$log" 2>&1 \
                    && "$out/verilator-$unit/Vtb_pcu_$unit" $plusargs >> "$log" 2>&1
                ;;
            sim)
                if [ -z "${SIM_RTL_CMD:-}" ]; then
                    echo "run_arith.sh: SIM_RTL_CMD is not set (run through make)" >&2
                    exit 2
                fi
                list=$out/sim-$unit.f
                printf '%s\n' "rtl/pcu_$unit.sv" "tests/unit/tb_pcu_$unit.sv" $plusargs > "$list"
                command=$(echo "$SIM_RTL_CMD" | sed "s|{top}|tb_pcu_$unit|; s|{files}|$list|")
                sh -c "$command" > "$log" 2>&1
                ;;
            *)
                echo "run_arith.sh: unknown simulator $simulator" >&2
                exit 2
                ;;
        esac
        status=$?
        # A run passes only on exit 0 with its summary line showing no mismatch
        if [ $status -eq 0 ] && grep -q " 0 mismatches" "$log"; then
            passed=$((passed + 1))
            echo "PASS $simulator $unit: $(grep ' mismatches' "$log")"
        else
            failed=$((failed + 1))
            echo "FAIL $simulator $unit (exit $status), see $log"
            tail -n 20 "$log"
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
