#!/bin/sh
# ---------------------------------------------------------------------------
# run_control.sh : build and run the control unit testbenches
# ---------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/units}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY"

mkdir -p "$build"
cd "$build"

verilator $flags --top-module result_port_tb -Mdir result_port \
    "$root/tests/units/result_port_tb.sv" "$root/rtl/result_port.sv"
./result_port/Vresult_port_tb

verilator $flags --top-module crossing_tb -Mdir crossing \
    "$root/tests/units/crossing_tb.sv" \
    "$root/rtl/ahb_regs.sv" "$root/rtl/capture_sequencer.sv" "$root/rtl/gnss_timebase.sv" \
    "$root/rtl/result_port.sv" "$root/rtl/sync_bit.sv" "$root/rtl/toggle_sync.sv" "$root/rtl/reset_sync.sv"
./crossing/Vcrossing_tb +offsets=40

verilator $flags +define+FUNCTIONAL --top-module top_smoke_tb -Mdir top_smoke \
    "$root/tests/units/top_smoke_tb.sv" "$root"/rtl/*.sv "$root/tb/models/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
./top_smoke/Vtop_smoke_tb
