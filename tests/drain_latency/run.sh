#!/bin/sh
# Drain access latency of every bank, on the RTL and on the latest netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=tests/drain_latency
build=${BUILD_DIR:-build/pontoise_asp}
work=${DRAIN_WORK:-build/drain_latency}
mkdir -p "$work"
passed=0
failed=0

# run NAME EXPECT COMMAND...: EXPECT is pass or fail. A run counts only with its
# own summary line, so a crash or a time-out never passes, not even where a
# failure is expected.
run() {
    name=$1
    expect=$2
    shift 2
    log=$work/$name.log
    timeout 3600 "$@" > "$log" 2>&1
    status=$?
    sed "s/^/  $name: /" "$log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$summary" ]; then
        outcome=broken
    elif [ "$status" -eq 0 ] && [ "${summary##*, }" = "0 failed" ]; then
        outcome=pass
    elif [ "$status" -ne 0 ] && [ "${summary##*, }" != "0 failed" ]; then
        outcome=fail
    else
        outcome=broken
    fi
    if [ "$outcome" = "$expect" ]; then
        echo "PASS $name (expected $expect, exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (expected $expect, got $outcome, exit $status)"
        failed=$((failed + 1))
    fi
}

# RTL
if iverilog -g2012 -o "$work/drain_latency.vvp" -s drain_latency_tb \
        "$here/drain_latency_tb.v" rtl/*.v rtl/models/*.v > "$work/build.log" 2>&1; then
    run rtl_mixed pass vvp -n "$work/drain_latency.vvp" +case=tests/cases/mixed
    run rtl_one_vector fail vvp -n "$work/drain_latency.vvp" +case=tests/cases/drain_one_vector
else
    cat "$work/build.log"
    echo "FAIL rtl: the bench does not build"
    failed=$((failed + 1))
fi

# Netlist: the final one once it exists, the synthesized one until then
netlist=${DRAIN_NETLIST:-}
if [ -z "$netlist" ]; then
    netlist=$build/6_final.v
    [ -f "$netlist" ] || netlist=$build/1_synth.v
fi
echo "netlist $netlist"
run netlist pass env DRAIN_NETLIST="$netlist" sta -no_init -no_splash -exit "$here/netlist_stages.tcl"
run netlist_extra_stage fail env DRAIN_NETLIST=tests/cases/drain_extra_stage/pontoise_asp.v \
    sta -no_init -no_splash -exit "$here/netlist_stages.tcl"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
