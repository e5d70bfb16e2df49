#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================
#
# scan_shift.sh OUT_DIR TOP QUADRANT_CHAINS [TOP_CHAINS] -- NETLIST...
#
# TOP is ilv_quadrant or jerboa_ilv. The chain reports are those that the
# placement scripts write (3_scan_chains.txt).

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=4

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

out_dir=$1
top=$2
quadrant_chains=$3
shift 3
top_chains=""
if [ "${1:-}" != "--" ]; then
    top_chains=$1
    shift
fi
[ "${1:-}" = "--" ] || fail "usage: scan_shift.sh OUT_DIR TOP QUADRANT_CHAINS [TOP_CHAINS] -- NETLIST..."
shift
netlists=("$@")

for input in "$quadrant_chains" $top_chains "${netlists[@]}"; do
    [ -s "$input" ] || fail "missing input $input"
done
mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# One line a chain: its number, its length in flops and the number of scan
# flops on it, each of which inverts. Quadrant chain k is chain 8q + k at the
# top (integration notes, section 3), and there it also passes the top's two
# port stages, which do not invert.
lengths=$out_dir/lengths.txt
case $top in
    ilv_quadrant)
        awk '$1 == "chain" { print $2, $NF, $NF }' "$quadrant_chains" > "$lengths"
        define=""
        ;;
    jerboa_ilv)
        [ -n "$top_chains" ] || fail "the top needs its own chain report"
        {
            awk '$1 == "chain" { for (q = 0; q < 4; q++) print 8 * q + $2, $NF + 2, $NF }' "$quadrant_chains"
            awk '$1 == "chain" { print $2, $NF, $NF }' "$top_chains"
        } > "$lengths"
        define=-DTOP_LEVEL
        ;;
    *)
        fail "unknown top $top"
        ;;
esac

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Logic cells come from the kit's Liberty functions. Liberty leaves out the
# clock gates, and the physical-only cells have no function, so both are
# written here.
cells=$out_dir/cells.v
masters=$(grep -ho '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*' "${netlists[@]}" | sort -u)
flavours=$(echo "$masters" | sed 's/.*_ASAP7_75t_//' | sort -u)
{
    for flavour in $flavours; do
        for family in AO INVBUF OA SIMPLE SEQ; do
            for file in "$lib_dir"/asap7sc7p5t_${family}_${flavour}VT_TT_nldm_*.lib*; do
                echo "read_liberty -ignore_miss_func $file"
            done
        done
    done
    echo "write_verilog -noattr $cells"
} > "$out_dir/cells.ys"
yosys -q -s "$out_dir/cells.ys" > "$out_dir/cells.log" 2>&1 || fail "cell models, see $out_dir/cells.log"

for master in $masters; do
    case $master in
        ICG*)
            cat <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
EOF
            ;;
        TAPCELL* | FILLER* | DECAP*)
            echo "module $master; endmodule"
            ;;
    esac
done > "$out_dir/extra_cells.v"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    $define --top-module scan_shift_tb -Mdir "$out_dir/obj" \
    "$root/scripts/scan_shift_tb.sv" "${netlists[@]}" "$cells" "$out_dir/extra_cells.v" \
    "$root"/macros/*.v > "$out_dir/build.log" 2>&1 || fail "Verilator build, see $out_dir/build.log"

"$out_dir/obj/Vscan_shift_tb" +lengths="$lengths" +verilator+quiet > "$out_dir/shift.log" 2>&1
status=$?
grep -v '^- ' "$out_dir/shift.log" | tee "$out_dir/result.txt"
[ $status -eq 0 ] || fail "simulation ended with status $status"
[ "$(tail -n 1 "$out_dir/result.txt")" = "SCAN SHIFT PASS" ] || exit 1
