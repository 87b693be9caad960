#!/usr/bin/env bash
# Gate-level simulation of presetn falling while the APB bridge takes a request (Icarus Verilog)
#   tests/reset_race/run.sh            run on rtl/
#   tests/reset_race/run.sh selftest   run on a copy with the two-stage reset synchronizer, which must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TESTS_BUILD_DIR:-$root/build/tests}/reset_race
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export KIT_LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
mode=${1:-run}
unmended=$root/tests/cases/reset_race_unmended.patch
parts=4

fail() {
    echo "FAIL reset_race: $*"
    exit 1
}

for tool in yosys sta iverilog vvp python3 patch timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# Cell models with specify paths, from the slow-corner LVT Liberty that synthesis maps to
cell_views() {
    local views=$build/cells
    local libraries
    libraries=$(ls "$KIT_LIB_DIR"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
        "$KIT_LIB_DIR"/asap7sc7p5t_{AO,OA,SIMPLE}_LVT_SS_nldm_211120.lib.gz \
        "$KIT_LIB_DIR"/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz 2> /dev/null) \
        || fail "Liberty files missing under $KIT_LIB_DIR"
    mkdir -p "$views"
    local stamp
    stamp=$( (ls -l $libraries; sha256sum "$root/tests/reset_race/icarus_views.py") | sha256sum)
    if [ -s "$views/asap7_lvt_ss.v" ] && [ "$stamp" = "$(cat "$views/stamp" 2> /dev/null)" ]; then
        return
    fi
    local read_models=""
    for library in $libraries; do
        read_models+="read_liberty -ignore_miss_func $library; "
    done
    # The run and its selftest may build these at the same time, so each writes its own copy and renames it.
    yosys -q -p "$read_models write_verilog -noattr $views/functions.v.$$" > "$views/yosys.log.$$" 2>&1 \
        || fail "yosys could not read the Liberty files (log $views/yosys.log.$$)"
    python3 "$root/tests/reset_race/icarus_views.py" models "$views/functions.v.$$" "$views/asap7_lvt_ss.v.$$" \
        $libraries > "$views/models.log.$$" 2>&1 || fail "no cell models (log $views/models.log.$$)"
    mv "$views/asap7_lvt_ss.v.$$" "$views/asap7_lvt_ss.v"
    rm -f "$views/functions.v.$$" "$views/yosys.log.$$" "$views/models.log.$$"
    echo "$stamp" > "$views/stamp"
}

# race SOURCE_ROOT WORK
race() {
    local source=$1
    local work=$2
    rm -rf "$work"
    mkdir -p "$work"
    cell_views

    # synthesize
    SECONDS=0
    SOURCE_FILES="$source/rtl/wrappers/sync_2ff.sv $source/rtl/wrappers/reset_sync.sv $source/rtl/apb_bridge.sv
        $source/tests/reset_race/reset_race_top.sv" WORK=$work \
        timeout 300 yosys -q -c "$root/tests/reset_race/synth.tcl" > "$work/synth.log" 2>&1 \
        || fail "synthesis failed (log $work/synth.log)"
    [ -s "$work/reset_race_top.v" ] || fail "no netlist from synthesis"
    echo "synthesis: $(awk '$3 == "cells" { print $1; exit }' "$work/synth_stat.txt") cells, $SECONDS s"

    # delays
    WORK=$work timeout 300 sta -no_init -exit "$root/tests/reset_race/delays.tcl" > "$work/sta.log" 2>&1 \
        || fail "sta failed (log $work/sta.log)"
    grep -q "^ARRIVAL u_apb_bridge_register_request_reg/D " "$work/sta.log" \
        && grep -q "^ARRIVAL u_apb_bridge_core_waiting_reg/D " "$work/sta.log" \
        || fail "no path from pclk_reset_seen_n to the D pins in the timing report (log $work/sta.log)"
    local request_arrival waiting_arrival start
    read -r _ _ request_arrival start < <(grep "^ARRIVAL u_apb_bridge_register_request_reg/D " "$work/sta.log")
    read -r _ _ waiting_arrival _ < <(grep "^ARRIVAL u_apb_bridge_core_waiting_reg/D " "$work/sta.log")
    echo "sta: D pins fall $request_arrival ps (register_request) and $waiting_arrival ps (core_waiting) after $start"
    python3 "$root/tests/reset_race/icarus_views.py" sdf "$work/reset_race_top.sdf" "$work/icarus.sdf" \
        > "$work/sdf.log" 2>&1 || fail "no SDF for Icarus (log $work/sdf.log)"

    # simulate
    SECONDS=0
    if ! iverilog -g2012 -gspecify -o "$work/reset_race.vvp" -s reset_race_tb \
            "$build/cells/asap7_lvt_ss.v" \
            "$work/reset_race_top.v" \
            "$root/tests/reset_race/reset_race_tb.sv" > "$work/compile.log" 2>&1; then
        grep -v "warning" "$work/compile.log" | head -n 20
        fail "Icarus could not compile the netlist (log $work/compile.log)"
    fi
    local part pids=()
    for ((part = 0; part < parts; part++)); do
        (cd "$work" && timeout 300 vvp -n reset_race.vvp +sdf=icarus.sdf +part=$part +parts=$parts \
            > "simulation_$part.log" 2>&1) &
        pids+=($!)
    done
    for part in "${!pids[@]}"; do
        wait "${pids[$part]}" || fail "simulation part $part exit status $? (log $work/simulation_$part.log)"
    done
    echo "simulation: $SECONDS s in $parts parts"

    # check
    local logs=("$work"/simulation_*.log)
    if grep -h "SDF ERROR\|SDF WARNING" "${logs[@]}" | head -n 5 | grep .; then
        fail "delays not annotated (logs $work/simulation_*.log)"
    fi
    for ((part = 0; part < parts; part++)); do
        grep -q "^RESET_RACE DONE" "$work/simulation_$part.log" || {
            grep "^FAIL" "$work/simulation_$part.log" | head -n 5
            fail "simulation part $part did not finish (log $work/simulation_$part.log)"
        }
    done
    grep -h "^REFERENCE\|^DELAYS" "$work/simulation_0.log"
    local trials failures splits offsets
    offsets=$(awk '/^RESET_RACE DONE/ { print $10 }' "$work/simulation_0.log")
    trials=$(awk '/^RESET_RACE DONE/ { sum += $4 } END { print sum + 0 }' "${logs[@]}")
    failures=$(awk '/^RESET_RACE DONE/ { sum += $6 } END { print sum + 0 }' "${logs[@]}")
    splits=$(awk '/^RESET_RACE DONE/ { sum += $8 } END { print sum + 0 }' "${logs[@]}")
    [ "$trials" -eq "$offsets" ] || fail "$trials trials run of $offsets offsets"
    echo "sweep: $trials offsets 1 ps apart across the cycle, $splits with register_request and core_waiting apart"
    if [ "$failures" -ne 0 ]; then
        grep -h "^FAIL offset" "${logs[@]}" | sort -t ' ' -k 3 -g -s
        echo "FAIL offsets (ps): $(grep -h "^FAIL offset" "${logs[@]}" | awk '{ print $3 }' | sort -gu | paste -sd ' ')"
        echo "FAIL reset_race: $failures of $trials offsets failed," \
            "$(cat "${logs[@]}" | grep -c "^FAIL offset .* not answered") left the next access unanswered"
        return 1
    fi
}

case $mode in
    run)
        race "$root" "$build/rtl"
        echo "PASS reset_race"
        ;;
    selftest)
        status=0
        rm -rf "$build/selftest"
        mkdir -p "$build/selftest/source/tests"
        cp -r "$root/rtl" "$build/selftest/source/rtl"
        cp -r "$root/tests/reset_race" "$build/selftest/source/tests/reset_race"
        patch -s -p1 -d "$build/selftest/source" < "$unmended" || fail "selftest: $(basename "$unmended") does not apply"
        (race "$build/selftest/source" "$build/selftest/work") > "$build/selftest.log" 2>&1 || status=$?
        cat "$build/selftest.log"
        [ "$status" -ne 0 ] || fail "selftest: the run passed with $(basename "$unmended")"
        grep -q "^FAIL offset .* not answered" "$build/selftest.log" \
            || fail "selftest: the run failed, but no offset left the next access unanswered"
        echo "PASS reset_race selftest: the run failed on $(basename "$unmended") as it must"
        ;;
    *)
        echo "usage: $0 [run|selftest]"
        exit 2
        ;;
esac
