#!/bin/sh
# Usage: tools/bench_four_state.sh LIST TOP [SEED] PLUSARGS...: one testbench run in Poppy, four-state,
# or from a random start state of pcu when SEED is given.
set -eu
list=$1
top=$2
seed=$3
shift 3
if [ -n "$seed" ]; then
    exec poppy sim -f "$list" --top "$top" --two-state=random:"$seed" --two-state-module pcu "$@"
fi
exec poppy sim -f "$list" --top "$top" "$@"
