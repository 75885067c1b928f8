#!/bin/sh
# Sustained ingress rate at G = 4, 8 and 16 with 2:1 data spread unevenly over the components
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=tests/ingress_rate
work=${INGRESS_RATE_WORK:-build/ingress_rate}
jobs=${INGRESS_RATE_JOBS:-4}
mkdir -p "$work"
passed=0
failed=0
figures=""

# build G: one simulator for each group size
build() {
    group=$1
    log=$work/build_g$group.log
    if verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
            --top-module ingress_rate_tb -GGROUP_SIZE="$group" --Mdir "$work/obj_g$group" -o sim \
            rtl/*.v rtl/models/*.v "$here/ingress_rate_tb.sv" > "$log" 2>&1; then
        return 0
    fi
    tail -n 20 "$log"
    echo "FAIL build G = $group (see $log)"
    failed=$((failed + 1))
    return 1
}

# run NAME EXPECT GROUP PLUSARGS...: EXPECT is pass, or the text of the one
# failure that the run must give. A run counts only with its own last line, so
# a crash or the watchdog never passes, not even where a failure is expected.
run() {
    name=$1
    expect=$2
    group=$3
    shift 3
    log=$work/$name.log
    start=$(date +%s.%N)
    timeout 600 "$work/obj_g$group/sim" +verilator+seed+1 "$@" > "$log" 2>&1
    status=$?
    seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
    grep -E '^(G = |Refetch|FAIL:)' "$log" | sed "s/^/  $name: /"
    last=$(grep -E '^ingress_rate ' "$log" | tail -n 1)
    case "$last" in
        "ingress_rate PASS") outcome=pass ;;
        "ingress_rate FAIL: 1 failures") outcome=fail ;;
        "ingress_rate FAIL"*) outcome="fail more than once" ;;
        *) outcome=broken ;;
    esac
    if [ "$outcome" = pass ] && [ "$status" -ne 0 ]; then
        outcome=broken
    fi
    rate=$(sed -n 's/^FIGURE ingress_rate_permille //p' "$log" | tail -n 1)
    low=$(sed -n 's/^FIGURE ing_ready_low_cycles //p' "$log" | tail -n 1)
    figures="$figures$(printf '%-28s %4s %9s %10s %8s %6.1f s' "$name" "$group" "${rate:--}" "${low:--}" \
        "${outcome%% *}" "$seconds")
"
    if [ "$expect" = pass ] && [ "$outcome" = pass ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    elif [ "$expect" != pass ] && [ "$outcome" = fail ] && grep -q "^FAIL: $expect" "$log"; then
        echo "PASS $name (fails as expected: $expect)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (expected $expect, got $outcome, exit $status)"
        failed=$((failed + 1))
    fi
}

# The requirement: 2:1 over the lane data at every group size, half the
# components wide and half narrow, up to 28 bits a value in a component, must
# run at 1000 per 1000. Widths w at group size G give (G w + 6) / G bits a
# value: 22/7, 24/5 and 26/3 at G = 4 are 23.5/8.5, 25.5/6.5 and 27.5/4.5.
if build 4; then
    run g4_w22_n7 pass 4 +wide=22 +narrow=7
    run g4_w24_n5 pass 4 +wide=24 +narrow=5
    run g4_w26_n3 pass 4 +wide=26 +narrow=3

    # Other spreads, printed only. 18/11, 20/9 and 28/1 stay at 2:1 over the
    # lane data (28/1 has 29.5 bits a value in its wide components, beyond the
    # 28 that the interface promises), 24/8 and 28/4 are above it (17.5 bits
    # a value on average).
    run g4_w18_n11 pass 4 +wide=18 +narrow=11 +bound=0
    run g4_w20_n9 pass 4 +wide=20 +narrow=9 +bound=0
    run g4_w28_n1 pass 4 +wide=28 +narrow=1 +bound=0
    run g4_w24_n8 pass 4 +wide=24 +narrow=8 +bound=0
    run g4_w28_n4 pass 4 +wide=28 +narrow=4 +bound=0

# Nearly even 2:1 data, then the same with a bound no design can meet, with
    # one expected beat changed, and with incompressible data
    run g4_w15_n14 pass 4 +wide=15 +narrow=14
    run g4_w15_n14_bound1001 'ingress rate 1000.0 per 1000, below 1001' 4 +wide=15 +narrow=14 +bound=1001
    run g4_w15_n14_corrupt 'W beat 5000 is' 4 +wide=15 +narrow=14 +corrupt_beat=5000
    run g4_w32_n32 'ingress rate [0-9.]* per 1000, below 1000' 4 +wide=32 +narrow=32

    # Three components at width 26 and five at width 7 (27.5 and 8.5 bits a
    # value, 15.6 on average) in whole groups, measured over 100,000 vectors,
    # with frees 1 to 40 cycles after the last B and 5% of the chunks
    # refetched first. The RTL of commit 39df30f loses 1 to 3 cycles with
    # these seeds, and with about one seed in three of the first forty.
    run g4_three_w26_n7_s5 pass 4 +wide=26 +narrow=7 +wide_count=3 +vertex_step=4 +measured=100000 \
        +free_min=1 +free_max=40 +refetch=5 +seed=5
    run g4_three_w26_n7_s7 pass 4 +wide=26 +narrow=7 +wide_count=3 +vertex_step=4 +measured=100000 \
        +free_min=1 +free_max=40 +refetch=5 +seed=7
    run g4_three_w26_n7_s20 pass 4 +wide=26 +narrow=7 +wide_count=3 +vertex_step=4 +measured=100000 \
        +free_min=1 +free_max=40 +refetch=5 +seed=20
    run g4_three_w26_n7_s23 pass 4 +wide=26 +narrow=7 +wide_count=3 +vertex_step=4 +measured=100000 \
        +free_min=1 +free_max=40 +refetch=5 +seed=23

    # One flipped bit in the first R beat must show in the refetched vectors
    run g4_three_w26_n7_corrupt_read 'rasterizer beat 0 of tag' 4 +wide=26 +narrow=7 +wide_count=3 +vertex_step=4 \
        +free_min=1 +free_max=40 +refetch=20 +corrupt_read=0
fi

# Widths 24/6 and 27/3 at G = 8 (24.75/6.75 and 27.75/3.75 bits a value) and
# G = 16 (24.4/6.4 and 27.4/3.4), and even data as a control
if build 8; then
    run g8_w24_n6 pass 8 +wide=24 +narrow=6
    run g8_w27_n3 pass 8 +wide=27 +narrow=3
    run g8_w15_n15 pass 8 +wide=15 +narrow=15
fi
if build 16; then
    run g16_w24_n6 pass 16 +wide=24 +narrow=6
    run g16_w27_n3 pass 16 +wide=27 +narrow=3
    run g16_w15_n15 pass 16 +wide=15 +narrow=15
fi

echo "run                             G  per 1000  ready low  outcome   time"
printf '%s' "$figures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
