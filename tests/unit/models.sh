#!/bin/sh
# Usage: tests/unit/models.sh [DIR] writes simulation models of the SRAM macros and the clock gate cell to DIR (default build/unit/models).
set -eu

out=${1:-build/unit/models}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
mkdir -p "$out"

# The kit's macro models OR the write data into the old word; a real write replaces it.
for macro in fakeram_256x128 fakeram7_256x32; do
    src=$platform/verilog/$macro.v
    sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$src" > "$out/$macro.v"
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v"; then
        echo "models.sh: write fix did not apply to $src" >&2
        exit 1
    fi
done

# Behavioural clock gate: enable latched while the clock is low
cat > "$out/ICGx2_ASAP7_75t_L.v" <<'EOF'
module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
    reg enable_latch;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;
endmodule
EOF

echo "models.sh: wrote $out"
