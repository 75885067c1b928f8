#!/bin/sh
# Idle over full-load standard-cell power, from two windows of the workload run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
here=scripts/idle_power
build=${BUILD_DIR:-build/pontoise_asp}
work=$(mkdir -p "${POWER_WORK:-build/idle_power}" && cd "${POWER_WORK:-build/idle_power}" && pwd)
threads=${POWER_THREADS:-3}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
passed=0
failed=0

# verdict NAME EXPECT STATUS LOG: a run counts only with its own summary line,
# so a crash or a time-out never passes, not even where a failure is expected.
verdict() {
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$4" | tail -n 1)
    if [ -z "$summary" ]; then
        outcome=broken
    elif [ "$3" -eq 0 ] && [ "${summary##*, }" = "0 failed" ]; then
        outcome=pass
    elif [ "$3" -ne 0 ] && [ "${summary##*, }" != "0 failed" ]; then
        outcome=fail
    else
        outcome=broken
    fi
    if [ "$outcome" = "$2" ]; then
        echo "PASS $1 (expected $2, exit $3)"
        passed=$((passed + 1))
    else
        echo "FAIL $1 (expected $2, got $outcome, exit $3)"
        failed=$((failed + 1))
    fi
}

show() {
    grep -v '^OpenROAD\|^Features\|^This program\|^Components\|STA-1212\|^\[INFO ODB' "$2" | sed "s/^/  $1: /"
}

# Self-test: flops on a free-running clock must fail
case_dir=tests/cases/idle_power
POWER_DESIGN=$case_dir/free_running.v POWER_TOP=free_running POWER_SDC=$case_dir/free_running.sdc \
POWER_SUSTAIN=$case_dir/sustain.vcd POWER_IDLE=$case_dir/idle.vcd POWER_SCOPE=bench/dut \
    timeout 600 openroad -exit -no_init "$here/power.tcl" > "$work/free_running.log" 2>&1
status=$?
show free_running "$work/free_running.log"
verdict free_running fail $status "$work/free_running.log"

# The workload run on the netlist, then power in both windows
design() {
    # Database: the routed one with its SPEF, or the placed one until then
    database=$build/6_final.odb
    spef=$build/6_final.spef
    if [ ! -f "$database" ]; then
        database=$build/3_place.odb
        spef=
        echo "note: no routed database, so $database is used with parasitics estimated from placement"
    elif [ ! -f "$spef" ]; then
        echo "FAIL: $database has no SPEF beside it"
        echo "0 passed, 1 failed"
        return 1
    fi
    if [ ! -f "$database" ]; then
        echo "FAIL: no database in $build"
        echo "0 passed, 1 failed"
        return 1
    fi

    # Netlist of a copy of the database, so that a stage writing the build
    # folder meanwhile cannot change what we measure
    if ! cp "$database" "$work/design.odb"; then
        echo "FAIL: cannot copy $database"
        echo "0 passed, 1 failed"
        return 1
    fi
    cat > "$work/netlist.tcl" <<EOF
read_db $work/design.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v
EOF
    rm -f "$work/netlist.v"
    if ! openroad -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || [ ! -s "$work/netlist.v" ]; then
        cat "$work/netlist.log"
        echo "FAIL: no netlist from $database"
        echo "0 passed, 1 failed"
        return 1
    fi

    # Cell models. The kit has RVT combinational models only, so the LVT and
    # SLVT twins are made by renaming, and the flops and clock gates come
    # from our own models because Verilator cannot read the kit's UDPs.
    for vt in R L SL; do
        for file in "$cells"/asap7sc7p5t_AO_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v \
                "$cells"/asap7sc7p5t_OA_RVT_TT_*.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v \
                "$cells"/empty.v "$here/sequential_cells.v"; do
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
        done
    done > "$work/cells.v"

    # Bench on the netlist, with a window trace bound into it. Yosys names
    # its nets with a leading underscore, which Verilator leaves out of a
    # trace unless told otherwise.
    rm -rf "$work/obj"
    if ! timeout 3600 verilator --main --exe --timing --trace-saif --trace-underscore \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --top-module pontoise_asp_tb -Mdir "$work/obj" -o sim \
            tb/*.sv "$work/netlist.v" "$work/cells.v" rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x32.v \
            "$here/power_trace.sv" > "$work/verilator.log" 2>&1; then
        tail -n 30 "$work/verilator.log"
        echo "FAIL: the bench does not build on the netlist"
        echo "0 passed, 1 failed"
        return 1
    fi

    # The bench's main process compiles to one very large function, which
    # takes the compiler far longer to optimize than the netlist, so that
    # file is built without optimization and without the precompiled header,
    # whose flags must match. The trace code is not optimized either.
    if ! { make -s -C "$work/obj" -f Vpontoise_asp_tb.mk OPT_FAST=-O2 Vpontoise_asp_tb__pch.h.fast.gch &&
           make -s -C "$work/obj" -f Vpontoise_asp_tb.mk OPT_FAST=-O0 VK_PCH_I_FAST= Vpontoise_asp_tb___024root__0.o &&
           timeout 3600 make -s -C "$work/obj" -j "$threads" -f Vpontoise_asp_tb.mk OPT_FAST=-O2 OPT_SLOW=-O0 sim; } \
            >> "$work/verilator.log" 2>&1; then
        tail -n 30 "$work/verilator.log"
        echo "FAIL: the bench does not compile on the netlist"
        echo "0 passed, 1 failed"
        return 1
    fi

    # Full run for the windows, then one run for each window's activity
    timeout 7200 "$work/obj/sim" +test=workload +idle_gates > "$work/workload.log" 2>&1
    grep '^FIGURE\|^BENCH' "$work/workload.log"
    if ! grep -q '^BENCH PASS' "$work/workload.log"; then
        echo "FAIL: the workload run does not pass on the netlist"
        echo "0 passed, 1 failed"
        return 1
    fi
    figure() {
        sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/workload.log" | tail -n 1
    }
    for window in sustain idle; do
        start=$(figure ${window}_start_ns)
        end=$(figure ${window}_end_ns)
        if [ -z "$start" ] || [ -z "$end" ]; then
            echo "FAIL: the workload run gives no $window window"
            echo "0 passed, 1 failed"
            return 1
        fi
        rm -f "$work/$window.saif"
        timeout 7200 "$work/obj/sim" +test=workload +trace_start_ns="$start" +trace_end_ns="$end" \
            +trace_file="$work/$window.saif" > "$work/$window.log" 2>&1

        # Verilator counts the SAIF duration from time zero, not from the
        # start of the dump, so it is set to the window here. The clock's
        # toggle count must then match the window.
        duration=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "%d", (end - start) * 1000 + 0.5 }')
        if [ ! -s "$work/$window.saif" ] || ! grep -q '^(DURATION ' "$work/$window.saif"; then
            echo "FAIL: no SAIF for the $window window"
            echo "0 passed, 1 failed"
            return 1
        fi
        sed -i "s/^(DURATION [0-9]*)/(DURATION $duration)/" "$work/$window.saif"

        # Yosys leaves the source file's path in the names of a few nets
        # (u_commit.pick_tag$func$/.../asp_commit.v:284$...), and OpenSTA's
        # SAIF reader stops on such a name (STA-0169), escaped or not. Their
        # entries are left out and counted here; power.tcl still needs 90%
        # of the pins annotated.
        dropped=$(grep -cE '^ *\([^ ]*[/:][^ ]* \(T0 ' "$work/$window.saif")
        sed -i -E '/^ *\([^ ]*[/:][^ ]* \(T0 /d' "$work/$window.saif"
        echo "$window window: $dropped SAIF entries with a path in their name left out"
        toggles=$(awk '/^ *\(INSTANCE dut$/ { inside = 1 } inside && /^ *\(clk / { sub(/.*\(TC /, ""); sub(/\).*/, ""); print; exit }' \
            "$work/$window.saif")
        expected=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "%d", 2 * (end - start) }')
        echo "$window window: $start to $end ns, clk toggles $toggles (expected $expected)"
        if [ -z "$toggles" ] || [ $((toggles - expected)) -gt 2 ] || [ $((expected - toggles)) -gt 2 ]; then
            echo "FAIL: the $window SAIF does not cover its window"
            echo "0 passed, 1 failed"
            return 1
        fi
    done

    POWER_DESIGN=$work/design.odb POWER_SPEF=$spef POWER_SDC=constraints/func.sdc \
    POWER_SUSTAIN=$work/sustain.saif POWER_IDLE=$work/idle.saif POWER_SCOPE=pontoise_asp_tb/dut \
        timeout 3600 openroad -exit -no_init -threads "$threads" "$here/power.tcl"
}

design > "$work/design.log" 2>&1
status=$?
show design "$work/design.log"
verdict design pass $status "$work/design.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
