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

FRONTEND="$ROOT/rtl/precomp_rotator.sv $ROOT/rtl/subcarrier_extractor.sv $ROOT/rtl/re_buffer.sv \
 $ROOT/rtl/sine_cosine_table.sv $ROOT/rtl/sram_256x32.sv \
 $KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
TABLE="$ROOT/rtl/sine_cosine_table.sv"

build() {
    name=$1
    shift
    case $SIMULATOR in
        verilator)
            verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
                --Mdir "$BUILD/$name" -o "$name" --top-module "$name" \
                "$ROOT/tests/units/$name.sv" "$@" > "$BUILD/$name.build.log" 2>&1 \
                && cp "$BUILD/$name/$name" "$BUILD/$name.run" ;;
        icarus)
            iverilog -g2012 -DFUNCTIONAL -s "$name" -o "$BUILD/$name.vvp" \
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

if [ $failures -ne 0 ]; then
    echo "FAIL $failures front-end cases"
    exit 1
fi
echo "PASS all front-end cases"
