#!/bin/sh
# Unit testbench of the APB block, at every group size and two clock phases
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/apb}
mkdir -p "$build"

sources="$root/rtl/asp_apb.v $root/rtl/asp_regs.v $root/rtl/asp_sync.v
         $root/rtl/asp_clock_gate.v $root/rtl/models/ICGx1_ASAP7_75t_L.v"

passed=0
failed=0
status=0

for group in 4 8 16; do
    image="$build/asp_apb_tb_g$group"
    if ! iverilog -g2012 -Wall -Wno-timescale -o "$image" -P asp_apb_tb.GROUP_SIZE=$group \
            "$root/tests/unit/apb/asp_apb_tb.v" $sources; then
        echo "build failed for GROUP_SIZE=$group"
        status=1
        continue
    fi
    for phase in 370 830; do
        log="$build/g${group}_phase$phase.log"
        vvp -n "$image" +cases="$root/tests/cases/apb/registers.txt" \
            +phase_ps=$phase +seed=$((group * 1000 + phase)) > "$log" 2>&1
        grep -E "^(ERROR|FAIL|INFO)" "$log" | head -20
        summary=$(grep -E "^G=[0-9]+ phase [0-9]+ ps: [0-9]+ passed, [0-9]+ failed$" "$log")
        if [ -z "$summary" ]; then
            echo "GROUP_SIZE=$group phase $phase ps: no result, see $log"
            status=1
            continue
        fi
        echo "$summary"
        passed=$((passed + $(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
        failed=$((failed + $(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')))
    done
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$status" -ne 0 ]; then
    exit 1
fi
