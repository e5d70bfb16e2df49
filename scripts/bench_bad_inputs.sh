#!/usr/bin/env bash
# ============================================================================
# bench_bad_inputs.sh : testbench runs on deliberately broken RTL
# ============================================================================
#
# bench_bad_inputs.sh OUT_DIR [THREADS]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$(mkdir -p "$1" && cd "$1" && pwd)
threads=${2:-3}

# ----------------------------------------------------------------------------
# Cases: patch under tests/cases, then the runs that must fail
# ----------------------------------------------------------------------------

cases=(
    "main_reset_dil_s_kept       main_reset,main_reset_traffic"
    "main_flag_one_stage         main_reset,main_reset_traffic"
    "reg_reset_clears_registers  reg_reset,reg_reset_traffic"
    "reg_rdata_ahead_of_ack      registers"
    "reg_rdata_half_cycle_late   registers"
)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Every case gets its own copy of the sources, so the repository's RTL is
# never patched.
build_bench() {
    local dir=$1
    local files
    files=$(python3 -c "import json; print(' '.join(json.load(open('$dir/design.json'))['files']))")
    (cd "$dir" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" \
        --Mdir obj --top-module jerboa_ilv_tb -o bench -Imodel -Itb -Irtl \
        macros/fakeregfile_128x64.v macros/fakeregfile_32x46.v macros/fakeram7_256x32.v \
        $files model/ilv_model_pkg.sv tb/jerboa_ilv_tb.sv) > "$dir/build.log" 2>&1
}

failed_all=1
for entry in "${cases[@]}"; do
    read -r name runs <<< "$entry"
    dir=$out_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$root/rtl" "$root/model" "$root/tb" "$root/macros" "$root/design.json" "$dir/"
    if ! (cd "$dir" && patch -s -p1 < "$root/tests/cases/$name.patch"); then
        echo "bad input $name: patch does not apply  ERROR"
        failed_all=0
        continue
    fi
    if ! build_bench "$dir"; then
        echo "bad input $name: bench does not build  ERROR"
        failed_all=0
        continue
    fi
    for run in $runs; do
        log=$dir/run.$run.log
        "$dir/obj/bench" +verilator+seed+1 "+test=$run" +period_ns=0.888 > "$log" 2>&1
        echo "bad input $name: test=$run must fail"
        grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
        if grep -q "^BENCH PASS" "$log" || ! grep -q "BENCH FAIL" "$log"; then
            echo "    passed  MISSED"
            failed_all=0
        else
            echo "    $(grep "BENCH FAIL .*errors" "$log" | tail -1)  FAIL"
        fi
    done
done

if [ $failed_all -eq 1 ]; then
    echo "BENCH BAD INPUTS: every one failed"
else
    echo "BENCH BAD INPUTS: some case was missed or did not run"
    exit 1
fi
