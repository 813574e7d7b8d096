#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset simulation of a netlist
# -----------------------------------------------------------------------------
# Usage: scripts/reset_xcheck.sh [NETLIST [WORK_DIR]]
set -uo pipefail

start=$SECONDS

fail() {
    echo "reset_xcheck: FAIL ($*, $((SECONDS - start)) s)"
    exit 1
}

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$repo/build/synth/ntn_sync_engine.v}
work=${2:-$(dirname "$netlist")/reset_xcheck}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work" || fail "no work folder $work"

# =============================================================================
# Cell models with a register delay
# =============================================================================
# With zero delay in Icarus, a register behind a clock gate or a clock tree
# buffer takes its clock edge a delta later than its source and captures the
# new value. The kit's register outputs get 100 ps here to keep every capture
# on the old value. The kit file itself is not changed.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' \
    "$cell_models/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v" || fail "cell models"
delayed=$(grep -c 'buf #0.1 (Q' "$work/sg13g2_stdcell_delayed.v")
[ "$delayed" -ge 20 ] || fail "only $delayed register outputs delayed in the cell models"

# =============================================================================
# Build and run
# =============================================================================
# The SRAM models take their behavioural body only with FUNCTIONAL
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    "$repo/tb/xcheck/reset_xcheck_tb.sv" \
    "$cell_models/sg13g2_udp.v" "$work/sg13g2_stdcell_delayed.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$netlist" > "$work/build.log" 2>&1 || fail "iverilog, see $work/build.log"

vvp -n "$work/reset_xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep '^reset_xcheck_tb:' "$work/run.log"
[ "$status" -eq 0 ] || fail "vvp exit $status, see $work/run.log"

verdict=$(grep '^reset_xcheck_tb: \(PASS\|FAIL\)' "$work/run.log" | tail -n 1)
figure=${verdict#*(}
figure=${figure%)}
case $verdict in
    "reset_xcheck_tb: PASS"*) echo "reset_xcheck: PASS ($figure, $(basename "$netlist"), $((SECONDS - start)) s)" ;;
    "reset_xcheck_tb: FAIL"*) fail "$figure, $(basename "$netlist")" ;;
    *)                        fail "no verdict in $work/run.log" ;;
esac
