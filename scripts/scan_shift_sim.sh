#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift_sim.sh : shift simulation of the placed scan chains
# -----------------------------------------------------------------------------
# Usage: scripts/scan_shift_sim.sh STAGE_DIR [NETLIST]
# Lengths come from STAGE_DIR/scan_chains.rpt. Without NETLIST the placed
# database STAGE_DIR/4_place.odb is written out first. Exits 1 on any miss.
set -euo pipefail

stage_dir=${1:?usage: scan_shift_sim.sh STAGE_DIR [NETLIST]}
netlist=${2:-}
work=$stage_dir/scan_sim
chains=$stage_dir/scan_chains.rpt
threads=${THREADS:-4}
repo=$(cd "$(dirname "$0")/.." && pwd)
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "scan_shift_sim: FAIL ($*)"
    exit 1
}

[ -f "$chains" ] || fail "no chain report $chains"
mkdir -p "$work"

# =============================================================================
# Netlist and cell models
# =============================================================================
if [ -z "$netlist" ]; then
    netlist=$work/placed.v
    [ -f "$stage_dir/4_place.odb" ] || fail "no database $stage_dir/4_place.odb"
    openroad -no_init -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' \
        "$stage_dir/4_place.odb" "$netlist") > "$work/write_verilog.log" 2>&1 \
        || fail "write_verilog, see $work/write_verilog.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"

# =============================================================================
# Build
# =============================================================================
# The SRAM models take their behavioural body only with FUNCTIONAL
verilator --binary --timing -j "$threads" --build-jobs "$threads" -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    +define+FUNCTIONAL --top-module scan_shift_tb \
    --Mdir "$work/obj" -o scan_shift \
    "$repo/tb/scan/scan_shift_tb.sv" "$repo/tb/scan/sg13g2_slgcp_1.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$work/cells.v" "$netlist" > "$work/build.log" 2>&1 \
    || fail "verilator build, see $work/build.log"

# =============================================================================
# Run
# =============================================================================
lengths=$(awk '!/^#/ && $1 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $3 }' "$chains")
[ "$(wc -w <<< "$lengths")" -eq 8 ] || fail "chain report lists $(wc -w <<< "$lengths") chains, not 8"

set +e
"$work/obj/scan_shift" $lengths ${SCAN_SIM_ARGS:-} | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "simulation exit $status"
grep -q '^scan_shift: PASS' "$work/run.log" || fail "no PASS line"
echo "scan_shift_sim: PASS"
