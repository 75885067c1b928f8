#!/usr/bin/env bash
# Unit test of the staging store: lint, then the bench under Verilator for
# every seed and once under Icarus for four-state behaviour.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${STAGE_BUILD_DIR:-$repo/build/unit/stage}
threads=${STAGE_THREADS:-4}
mkdir -p "$build"

rtl="$repo/rtl/asp_stage.v $repo/rtl/asp_bank.v $repo/rtl/asp_word_place.v
     $repo/rtl/asp_clock_gate.v $repo/rtl/asp_sram_256x64.v"
models="$repo/rtl/models/ICGx1_ASAP7_75t_L.v $repo/rtl/models/fakeram_256x64.v"
bench="$here/asp_stage_tb.v"
seeds=$(grep -v '^#' "$repo/tests/cases/stage/seeds.txt")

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

# Count the PASS and FAIL lines of one bench run, and fail a run that ends early
tally() {
    local log=$1
    local name=$2
    local pass_count fail_count
    pass_count=$(grep -c '^PASS' "$log")
    fail_count=$(grep -c '^FAIL' "$log")
    grep -E '^(FAIL|ERROR)' "$log" | head -20
    passed=$((passed + pass_count))
    failed=$((failed + fail_count))
    if ! grep -q '^[0-9]* passed, 0 failed$' "$log" && [ "$fail_count" -eq 0 ]; then
        record 1 "$name finished"
    fi
}

# Lint
for top in asp_stage asp_word_place asp_sram_256x64 asp_sram_256x32 asp_clock_gate asp_sync asp_reset_sync; do
    verilator --lint-only -Wall --top-module "$top" \
        $rtl "$repo/rtl/asp_sram_256x32.v" "$repo/rtl/asp_sync.v" "$repo/rtl/asp_reset_sync.v" \
        $models "$repo/rtl/models/fakeram7_256x32.v" > "$build/lint_$top.log" 2>&1
    status=$?
    [ $status -ne 0 ] && cat "$build/lint_$top.log"
    record $status "lint $top"
done

# Verilator, every seed
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module asp_stage_tb -Mdir "$build/verilator" \
    $bench $rtl $models > "$build/verilator_build.log" 2>&1
status=$?
[ $status -ne 0 ] && tail -30 "$build/verilator_build.log"
record $status "verilator build"

if [ $status -eq 0 ]; then
    for seed in $seeds; do
        log="$build/verilator_seed_$seed.log"
        "$build/verilator/Vasp_stage_tb" +seed="$seed" > "$log" 2>&1
        tally "$log" "verilator seed $seed"
    done
    cat "$build/verilator_seed_$(echo $seeds | cut -d' ' -f1).log" | grep -v '^PASS\|^ERROR\|^FAIL\|\$finish\|^- '
fi

# Icarus, first seed, shorter random phase
first_seed=$(echo $seeds | cut -d' ' -f1)
iverilog -g2005 -P asp_stage_tb.RANDOM_CYCLES=6000 -o "$build/asp_stage_tb.vvp" \
    $bench $rtl $models > "$build/icarus_build.log" 2>&1
status=$?
[ $status -ne 0 ] && cat "$build/icarus_build.log"
record $status "icarus build"
if [ $status -eq 0 ]; then
    log="$build/icarus_seed_$first_seed.log"
    vvp -n "$build/asp_stage_tb.vvp" +seed="$first_seed" > "$log" 2>&1
    tally "$log" "icarus seed $first_seed"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
