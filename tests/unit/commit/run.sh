#!/usr/bin/env bash
# Unit test of the commit sequencer, the AXI manager and the reset controller:
# lint, then the bench under Verilator for every seed.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${COMMIT_BUILD_DIR:-$repo/build/unit/commit}
threads=${COMMIT_THREADS:-4}
mkdir -p "$build"

rtl="$repo/rtl/asp_commit.v $repo/rtl/asp_axi.v $repo/rtl/asp_reset_ctrl.v
     $repo/rtl/asp_word_place.v $repo/rtl/asp_clock_gate.v $repo/rtl/asp_sram_256x32.v
     $repo/rtl/asp_reset_sync.v"
models="$repo/rtl/models/ICGx1_ASAP7_75t_L.v $repo/rtl/models/fakeram7_256x32.v"
bench="$here/asp_commit_tb.sv"
cases="$repo/tests/cases/commit/scenarios.txt"
seeds=$(grep -v '^#' "$repo/tests/cases/commit/seeds.txt")

passed=0
failed=0

record() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# Lint
for top in asp_commit asp_axi asp_reset_ctrl; do
    verilator --lint-only -Wall --top-module "$top" $rtl $models > "$build/lint_$top.log" 2>&1
    status=$?
    [ $status -ne 0 ] && cat "$build/lint_$top.log"
    record $status "lint $top"
done

# Bench. The output is kept in one file, because Verilator 5.046 loses a
# fork's join variable when it splits the main initial block.
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --output-split 0 --output-split-cfuncs 0 --top-module asp_commit_tb -Mdir "$build/verilator" \
    $bench $rtl $models > "$build/verilator_build.log" 2>&1
status=$?
[ $status -ne 0 ] && tail -30 "$build/verilator_build.log"
record $status "verilator build"

if [ $status -eq 0 ]; then
    for seed in $seeds; do
        log="$build/seed_$seed.log"
        "$build/verilator/Vasp_commit_tb" +seed="$seed" +cases="$cases" > "$log" 2>&1
        grep -E '^(INFO|ERROR|FAIL)' "$log" | head -40
        run_passed=$(grep -c '^PASS' "$log")
        run_failed=$(grep -c '^FAIL' "$log")
        passed=$((passed + run_passed))
        failed=$((failed + run_failed))
        if ! grep -q '^[0-9]* passed, 0 failed$' "$log" && [ "$run_failed" -eq 0 ]; then
            record 1 "seed $seed finished"
        fi
        echo "seed $seed: $run_passed passed, $run_failed failed"
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
