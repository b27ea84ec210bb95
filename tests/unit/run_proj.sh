#!/bin/sh
# Usage: tests/unit/run_proj.sh [verilator|sim|both] [MAC_COUNT..] runs tb_pcu_proj on the model's splats.
# "sim" is the project's four-state simulator, whose command line (with {top} and {files}) comes in SIM_RTL_CMD,
# and whose option that sets a parameter of the top (with {name} and {value}) comes in SIM_PARAM.
set -u

cd "$(dirname "$0")/../.."
simulators=${1:-both}
[ "$simulators" = both ] && simulators="verilator sim"
[ $# -gt 0 ] && shift
counts=${*:-8}
out=build/unit/proj
python=${PYTHON:-python3}
mkdir -p "$out"

"$python" tests/unit/proj_gen.py --out "$out" > "$out/proj_gen.log" 2>&1 || {
    cat "$out/proj_gen.log"
    echo "run_proj.sh: vector generation failed" >&2
    exit 1
}
sh tests/unit/models.sh "$out/models" > /dev/null || exit 1

sources="rtl/pcu_proj.sv rtl/pcu_proj_splat.sv rtl/pcu_fma.sv rtl/pcu_rcp_sqrt.sv rtl/pcu_icg.sv rtl/pcu_out.sv
         $(ls "$out"/models/ICG*.v) tests/unit/tb_pcu_proj.sv"

# Runs: test set, offer and stall percentages, seed, cycle of a reset in mid-stream (-1 for none),
# and 1 where pcu_out takes the results (the stall percentage then refuses its port)
runs="street:80:30:1:-1:0 aerial:100:0:2:-1:0 random:60:50:3:-1:0 street:100:70:4:-1:0 aerial:90:20:5:700:0
      random:100:40:6:-1:1 street:100:0:7:-1:1 aerial:80:60:8:900:1"

passed=0
failed=0
for simulator in $simulators; do
    for count in $counts; do
        if [ "$simulator" = verilator ]; then
            for with_out in 0 1; do
                build=$out/verilator-proj-$count-$with_out
                rm -rf "$build"
                verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-LATCH -j 2 --top-module tb_pcu_proj \
                    -GMAC_COUNT="$count" -GWITH_OUT="$with_out" -Mdir "$build" $sources > "$build.log" 2>&1 || {
                    failed=$((failed + 1))
                    echo "FAIL verilator build MAC_COUNT=$count WITH_OUT=$with_out, see $build.log"
                }
            done
        fi
        for run in $runs; do
            set -- $(echo "$run" | tr ':' ' ')
            name=$1
            plusargs="+vectors=$out/proj_$name.vec.hex +cfg=$out/proj_$name.cfg.hex +offer=$2 +stall=$3 +seed=$4 +reset_at=$5"
            log=$out/$simulator-proj-$count-$name-$4.log
            case $simulator in
                verilator)
                    "$out/verilator-proj-$count-$6/Vtb_pcu_proj" $plusargs > "$log" 2>&1
                    ;;
                sim)
                    if [ -z "${SIM_RTL_CMD:-}" ]; then
                        echo "run_proj.sh: SIM_RTL_CMD is not set (run through make)" >&2
                        exit 2
                    fi
                    if [ -z "${SIM_PARAM:-}" ]; then
                        echo "run_proj.sh: SIM_PARAM is not set (run through make)" >&2
                        exit 2
                    fi
                    list=$out/sim-proj-$count-$name-$4.f
                    {
                        printf '%s\n' $sources
                        echo "$SIM_PARAM" | sed "s|{name}|MAC_COUNT|; s|{value}|$count|"
                        echo "$SIM_PARAM" | sed "s|{name}|WITH_OUT|; s|{value}|$6|"
                        printf '%s\n' $plusargs
                    } > "$list"
                    command=$(echo "$SIM_RTL_CMD" | sed "s|{top}|tb_pcu_proj|; s|{files}|$list|")
                    sh -c "$command" > "$log" 2>&1
                    ;;
                *)
                    echo "run_proj.sh: unknown simulator $simulator" >&2
                    exit 2
                    ;;
            esac
            status=$?
            if [ $status -eq 0 ] && grep -q " 0 mismatches" "$log"; then
                passed=$((passed + 1))
                echo "PASS $simulator MAC_COUNT=$count $name offer $2% stall $3% reset $5 pcu_out $6: $(grep 'cycles per Gaussian' "$log")"
            else
                failed=$((failed + 1))
                echo "FAIL $simulator MAC_COUNT=$count $name seed $4 (exit $status), see $log"
                tail -n 12 "$log"
            fi
        done
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
