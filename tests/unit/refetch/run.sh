#!/bin/sh
# Unit testbench of the refetch path, at every group size and two seeds
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/refetch}
mkdir -p "$build"

sources="$root/rtl/asp_refetch.v $root/rtl/asp_unpack_lane.v $root/rtl/asp_sram_256x64.v
         $root/rtl/asp_clock_gate.v $root/rtl/models/fakeram_256x64.v
         $root/rtl/models/ICGx1_ASAP7_75t_L.v"

passed=0
failed=0
status=0

for group in 4 8 16; do
    image="$build/asp_refetch_tb_g$group"
    if ! iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$image" -P asp_refetch_tb.GROUP_SIZE=$group \
            "$root/tests/unit/refetch/asp_refetch_tb.v" $sources; then
        echo "build failed for GROUP_SIZE=$group"
        status=1
        continue
    fi
    for seed in 1 2; do
        log="$build/g${group}_seed$seed.log"
        vvp -n "$image" +cases="$root/tests/cases/refetch/chunks.txt" \
            +seed=$((group * 100 + seed)) > "$log" 2>&1
        grep -E "^(ERROR|FAIL|INFO output)" "$log" | head -20
        summary=$(grep -E "^G=[0-9]+ seed [0-9-]+: [0-9]+ passed, [0-9]+ failed$" "$log")
        if [ -z "$summary" ]; then
            echo "GROUP_SIZE=$group seed $seed: no result, see $log"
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
