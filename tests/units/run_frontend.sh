#!/bin/sh
# ---------------------------------------------------------------------------
# run_frontend.sh : build and run the front-end unit benches
# ---------------------------------------------------------------------------
# Usage: tests/units/run_frontend.sh [verilator|icarus]
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SIMULATOR=${1:-verilator}
BUILD=${BUILD:-$ROOT/build/d1/units}
CASES=$ROOT/tests/cases/frontend
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$BUILD"

# Vectors must match the model
python3 "$ROOT/tests/units/gen_frontend_vectors.py" --check || exit 1

FRONTEND="$ROOT/rtl/complex_multiplier.sv $ROOT/rtl/precomp_rotator.sv $ROOT/rtl/subcarrier_extractor.sv $ROOT/rtl/re_buffer.sv \
 $ROOT/rtl/sine_cosine_table.sv $ROOT/rtl/sram_256x32.sv \
 $KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
TABLE="$ROOT/rtl/sine_cosine_table.sv"

build() {
    name=$1
    shift
    case $SIMULATOR in
        verilator)
            verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
                --Mdir "$BUILD/$name" -o "$name" --top-module "$name" \
                "$ROOT/tests/units/$name.sv" "$@" > "$BUILD/$name.build.log" 2>&1 \
                && cp "$BUILD/$name/$name" "$BUILD/$name.run" ;;
        icarus)
            iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s "$name" -o "$BUILD/$name.vvp" \
                "$ROOT/tests/units/$name.sv" "$@" > "$BUILD/$name.build.log" 2>&1 \
                && printf '#!/bin/sh\nexec vvp -n "%s" "$@"\n' "$BUILD/$name.vvp" > "$BUILD/$name.run" \
                && chmod +x "$BUILD/$name.run" ;;
        *)
            echo "unknown simulator $SIMULATOR"
            return 1 ;;
    esac
}

failures=0

run() {
    bench=$1
    case_path=$2
    log="$BUILD/$(basename "$case_path").$SIMULATOR.log"
    "$BUILD/$bench.run" "+case=$case_path" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
        grep -E '^(PASS|FIGURE)' "$log"
    else
        echo "FAIL $(basename "$case_path") (exit $status, log $log)"
        grep -E 'ERROR|FAIL' "$log" | head -5
        failures=$((failures + 1))
    fi
}

# shellcheck disable=SC2086
build tb_sine_cosine_table $TABLE || { echo "FAIL build tb_sine_cosine_table"; exit 1; }
# shellcheck disable=SC2086
build tb_frontend $FRONTEND || { echo "FAIL build tb_frontend, see $BUILD/tb_frontend.build.log"; exit 1; }

run tb_sine_cosine_table "$CASES/sine_cosine_table.txt"
for name in rotator_spacing16 rotator_spacing64 rotator_burst frontend_spacing64 frontend_spacing16 frontend_abort; do
    run tb_frontend "$CASES/$name"
done

# Each bench must reject a corrupted case
cp "$CASES/rotator_spacing16.stim" "$BUILD/corrupt.stim"
awk '!/^#/ && !done && NF == 4 { $2 = ($2 == "000") ? "001" : "000"; done = 1 } { print }' \
    "$CASES/rotator_spacing16.expect" > "$BUILD/corrupt.expect"
cp "$CASES/frontend_spacing64.stim" "$BUILD/corrupt_writes.stim"
cp "$CASES/frontend_spacing64.expect" "$BUILD/corrupt_writes.expect"
awk '!/^#/ && !/^captures/ && !done { $2 = "00000000"; done = 1 } { print }' \
    "$CASES/frontend_spacing64.re" > "$BUILD/corrupt_writes.re"
awk '!/^#/ && !done { $2 = "000"; done = 1 } { print }' \
    "$CASES/sine_cosine_table.txt" > "$BUILD/corrupt_table.txt"
for pair in tb_frontend:corrupt tb_frontend:corrupt_writes tb_sine_cosine_table:corrupt_table.txt; do
    bench=${pair%%:*}
    target=$BUILD/${pair#*:}
    if "$BUILD/$bench.run" "+case=$target" > "$target.$SIMULATOR.log" 2>&1 && grep -q '^PASS' "$target.$SIMULATOR.log"; then
        echo "FAIL $bench accepted the corrupted case $(basename "$target")"
        failures=$((failures + 1))
    else
        echo "rejected corrupted case $(basename "$target") as required"
    fi
done

# Samples 8 cycles apart inside a capture must trip the extractor's assertion
awk '/^#/ { print; next } { cycle = int($1 / 2); if (cycle <= last) cycle = last + 1; last = cycle; $1 = cycle; print }' "$CASES/frontend_spacing16.stim" > "$BUILD/too_close.stim"
cp "$CASES/frontend_spacing16.expect" "$BUILD/too_close.expect"
cp "$CASES/frontend_spacing16.re" "$BUILD/too_close.re"
"$BUILD/tb_frontend.run" "+case=$BUILD/too_close" +error_limit=1000000 > "$BUILD/too_close.$SIMULATOR.log" 2>&1
if [ "$SIMULATOR" = icarus ]; then
    echo "assertion check not run, Icarus skips concurrent assertions"
elif grep -q 'issue_before_next_sample' "$BUILD/too_close.$SIMULATOR.log"; then
    echo "assertion issue_before_next_sample fired on samples 8 cycles apart as required"
else
    echo "FAIL assertion issue_before_next_sample did not fire on samples 8 cycles apart"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "FAIL $failures front-end cases"
    exit 1
fi
echo "PASS all front-end cases"
