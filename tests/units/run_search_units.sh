#!/bin/bash
# ---------------------------------------------------------------------------
# run_search_units.sh : lint and unit benches of the search datapath
# ---------------------------------------------------------------------------
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${BUILD:-$ROOT/build}/search_units
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT="$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
mkdir -p "$WORK"
cd "$ROOT"
status=0

fail() {
    echo "FAIL $1"
    status=1
}

# model and vectors
python3 -m unittest discover -s model/tests -p 'test_search.py' > "$WORK/model.log" 2>&1 || fail "model tests, see $WORK/model.log"
rm -rf "$WORK/cases"
CASES_OUTPUT="$WORK/cases" python3 tests/units/gen_search_cases.py || fail "vector generator"
diff -r -q "$WORK/cases" tests/cases/search > /dev/null || fail "tests/cases/search differs from the generator output"

# lint, warnings from the kit model are not ours
for top in correlator_lane search_controller ramp_rotator bank_crossbar accumulator_bank peak_tracker; do
    verilator --lint-only -Wall -Wno-fatal +define+FUNCTIONAL --top-module $top rtl/$top.sv \
        rtl/sine_cosine_table.sv rtl/sram_512x64.sv $KIT > "$WORK/lint_$top.log" 2>&1
    if grep -E '^%(Warning|Error)' "$WORK/lint_$top.log" | grep -q -v "$SRAM"; then
        fail "lint $top, see $WORK/lint_$top.log"
    fi
done

# benches
build() {
    local name=$1
    shift
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert +define+FUNCTIONAL \
        -Mdir "$WORK/$name" "$@" $KIT > "$WORK/$name.build.log" 2>&1
}

if build bank --top-module bank_tb tests/units/bank_tb.sv rtl/accumulator_bank.sv rtl/sram_512x64.sv; then
    "$WORK/bank/Vbank_tb" > "$WORK/bank.log" 2>&1
    grep -q '^PASS bank_tb' "$WORK/bank.log" || fail "bank_tb, see $WORK/bank.log"
    grep -E '^(PASS|FAIL|bank_tb)' "$WORK/bank.log"
else
    fail "bank_tb build, see $WORK/bank.build.log"
fi

for lanes in ${LANES_LIST:-4 5 6 8}; do
    if build search_l$lanes --top-module search_tb -GLANES=$lanes tests/units/search_tb.sv \
        rtl/search_controller.sv rtl/correlator_lane.sv rtl/ramp_rotator.sv rtl/sine_cosine_table.sv \
        rtl/bank_crossbar.sv rtl/accumulator_bank.sv rtl/sram_512x64.sv rtl/peak_tracker.sv; then
        "$WORK/search_l$lanes/Vsearch_tb" > "$WORK/search_l$lanes.log" 2>&1
        grep -q '^PASS search_tb' "$WORK/search_l$lanes.log" || fail "search_tb LANES=$lanes, see $WORK/search_l$lanes.log"
        grep -E '^(PASS|FAIL|FIGURE)' "$WORK/search_l$lanes.log"
    else
        fail "search_tb LANES=$lanes build, see $WORK/search_l$lanes.build.log"
    fi
done

exit $status
