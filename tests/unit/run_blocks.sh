#!/bin/sh
# Usage: tests/unit/run_blocks.sh [verilator|sim|both] [fill|out|top|regs..] runs the fill, output, top and register benches.
# "sim" is the project's four-state simulator, whose command line (with {top} and {files}) comes in SIM_RTL_CMD.
set -u

cd "$(dirname "$0")/../.."
simulators=${1:-both}
[ "$simulators" = both ] && simulators="verilator sim"
[ $# -gt 0 ] && shift
benches=${*:-fill out top regs}
out=build/unit/blocks
mkdir -p "$out"

sh tests/unit/models.sh "$out/models" > /dev/null || exit 1
icg_model=$out/models/ICGx2_ASAP7_75t_L.v
sram_models="$out/models/fakeram_256x128.v $out/models/fakeram7_256x32.v"

# Sources and runs of each bench; "-" is a run without plusargs
sources_fill="rtl/pcu_fill.sv rtl/pcu_bank.sv rtl/pcu_sram_256x128.sv rtl/pcu_sram_256x32.sv rtl/pcu_icg.sv
              $sram_models $icg_model"
runs_fill="+test=stream +test=framing +test=contexts +test=reset +test=rate"

sources_out="rtl/pcu_out.sv rtl/pcu_icg.sv $icg_model"
runs_out="-"

sources_top="$(ls rtl/*.sv) $sram_models $icg_model"
runs_top="-"

sources_regs="rtl/pcu_regs.sv rtl/pcu_regs_depth_fixed.sv rtl/pcu_axi_skid.sv rtl/pcu_icg.sv $icg_model"
runs_regs="+test=reset_values +test=access +test=commit +test=convert +test=irq +test=random +test=random_stalls
           +test=axi_reset +test=core_reset +test=both_resets +test=release_phase"

passed=0
failed=0
for simulator in $simulators; do
    for bench in $benches; do
        top=${bench}_tb
        eval "sources=\${sources_$bench:-} runs=\${runs_$bench:-}"
        if [ -z "$sources" ]; then
            echo "run_blocks.sh: unknown bench $bench" >&2
            exit 2
        fi
        sources="$sources tests/unit/$top.sv"

        if [ "$simulator" = verilator ]; then
            build=$out/verilator-$bench
            rm -rf "$build"
            verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                -j 2 --top-module "$top" -Mdir "$build" $sources > "$build.log" 2>&1 || {
                echo "FAIL verilator build of $top, see $build.log"
                failed=$((failed + 1))
            }
        fi

        for run in $runs; do
            plusargs=$(echo "$run" | sed 's/^-$//')
            name=$bench$(echo "$plusargs" | sed 's/^+test=/-/')
            log=$out/$simulator-$name.log
            case $simulator in
                verilator)
                    "$out/verilator-$bench/V$top" $plusargs > "$log" 2>&1
                    ;;
                sim)
                    if [ -z "${SIM_RTL_CMD:-}" ]; then
                        echo "run_blocks.sh: SIM_RTL_CMD is not set (run through make)" >&2
                        exit 2
                    fi
                    list=$out/sim-$name.f
                    printf '%s\n' $sources $plusargs > "$list"
                    command=$(echo "$SIM_RTL_CMD" | sed "s|{top}|$top|; s|{files}|$list|")
                    sh -c "$command" > "$log" 2>&1
                    ;;
                *)
                    echo "run_blocks.sh: unknown simulator $simulator" >&2
                    exit 2
                    ;;
            esac
            status=$?
            # A run passes on exit 0 with BENCH PASS as its verdict and no error line
            if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" \
                && ! grep -Eq "BENCH FAIL|ERROR|%Error|Assertion failed" "$log"; then
                passed=$((passed + 1))
                echo "PASS $simulator $top $plusargs"
            else
                failed=$((failed + 1))
                echo "FAIL $simulator $top $plusargs (exit $status), see $log"
                tail -n 10 "$log"
            fi
        done
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
