#!/usr/bin/env bash
# ============================================================================
# port_trace.sh : output ports of jerboa_ilv against release 1.0.1
# ============================================================================
#
# port_trace.sh OUT_DIR [SOURCE_DIR]
#
# SOURCE_DIR holds the rtl/, macros/ and design.json under test (default the
# repository). The testbench, the model and the runs come from the repository.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
release=${RELEASE_COMMIT:-4c13796}
threads=${THREADS:-3}
start=$SECONDS

fail() {
    echo "port trace: $*"
    echo "PORT TRACE FAIL"
    exit 1
}

[ $# -ge 1 ] || fail "usage: port_trace.sh OUT_DIR [SOURCE_DIR]"
out_dir=$(mkdir -p "$1" && cd "$1" && pwd)
source_dir=$(cd "${2:-$root}" && pwd) || fail "missing source folder ${2:-}"
for input in rtl macros design.json; do
    [ -e "$source_dir/$input" ] || fail "missing input $source_dir/$input"
done

# ----------------------------------------------------------------------------
# Release 1.0.1 sources
# ----------------------------------------------------------------------------

rm -rf "$out_dir/release/src"
mkdir -p "$out_dir/release/src"
git -C "$root" archive "$release" rtl macros design.json | tar -x -C "$out_dir/release/src" \
    || fail "cannot extract rtl and macros of $release"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# A bench is rebuilt only when its sources or options change
build_bench() {
    local side=$1
    local sources=$2
    local dir=$out_dir/$side
    local files
    files=$(python3 -c "import json; print(' '.join('$sources/' + f for f in json.load(open('$sources/design.json'))['files']))") \
        || return 1
    local command=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" --build-jobs "$threads"
        --Mdir "$dir/obj" --top-module jerboa_ilv_tb -o bench
        -I"$root/model" -I"$root/tb" -I"$sources/rtl"
        "$sources"/macros/*.v $files "$root/model/ilv_model_pkg.sv" "$root/tb/jerboa_ilv_tb.sv"
        "$root/scripts/port_trace_monitor.sv")
    local stamp
    stamp=$({ printf '%s\n' "${command[@]}" | sed "s|$out_dir|OUT|g; s|$sources|SRC|g"
              cat "$sources"/macros/*.v $files "$root/model/ilv_model_pkg.sv" "$root/tb/jerboa_ilv_tb.sv" \
                  "$root/scripts/port_trace_monitor.sv"; } | sha256sum)
    mkdir -p "$dir"
    if [ -x "$dir/obj/bench" ] && [ "$(cat "$dir/build.stamp" 2>/dev/null)" = "$stamp" ]; then
        echo "port trace: $side bench is up to date"
        return 0
    fi
    rm -rf "$dir/obj" "$dir/build.stamp"
    echo "port trace: building the $side bench"
    "${command[@]}" > "$dir/build.log" 2>&1 || { tail -n 20 "$dir/build.log"; return 1; }
    echo "$stamp" > "$dir/build.stamp"
}

build_bench release "$out_dir/release/src" || fail "release 1.0.1 bench does not build, see $out_dir/release/build.log"
build_bench current "$source_dir" || fail "current bench does not build, see $out_dir/current/build.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench runs"

run_name() {
    local name=${1//+/}
    echo "${name// /,}"
}

for side in release current; do
    rm -rf "$out_dir/$side/runs"
    mkdir -p "$out_dir/$side/runs"
    for plusargs in "${runs[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
            wait -n
        done
        name=$(run_name "$plusargs")
        (
            cd "$root" || exit 1
            # shellcheck disable=SC2086
            "$out_dir/$side/obj/bench" $plusargs "+port_trace=$out_dir/$side/runs/$name.trace" \
                "+period_ns=$period" > "$out_dir/$side/runs/$name.log" 2>&1
            echo $? > "$out_dir/$side/runs/$name.status"
        ) &
    done
done
wait

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

bench_result() {
    local verdict
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$1" 2>/dev/null | tail -n 1 | cut -d' ' -f2)
    echo "${verdict:-none}"
}

failed=0
for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    for side in release current; do
        status=$(cat "$out_dir/$side/runs/$name.status" 2>/dev/null)
        if [ "${status:-none}" != 0 ]; then
            echo "port trace $name: the $side run ended with status ${status:-none}, see $out_dir/$side/runs/$name.log  FAIL"
            failed=1
            continue 2
        fi
    done
    benches="bench $(bench_result "$out_dir/release/runs/$name.log")/$(bench_result "$out_dir/current/runs/$name.log")"
    python3 "$root/scripts/port_trace_compare.py" "$name" \
        "$out_dir/release/runs/$name.trace" "$out_dir/current/runs/$name.trace" "$benches" || failed=1
done

echo "port trace: ${#runs[@]} runs against $release in $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
    echo "PORT TRACE FAIL"
    exit 1
fi
echo "PORT TRACE PASS"
