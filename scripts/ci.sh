#!/bin/bash
# ---------------------------------------------------------------------------
# ci.sh : checks run at every landing
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
build_path=$(realpath -m "$build")
threads=${THREADS:-4}
config=signoff/ntn_sync_engine.toml
latest=$(make -s --no-print-directory print-latest-change)
log_dir=$build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=""

# Each step runs with its own log; a step that cannot run counts as failed
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# =============================================================================
# Model, unit benches and proof
# =============================================================================
step model        python3 -m unittest discover -s model/tests
step units_front  env BUILD="$build_path/ci_units" bash tests/units/run_frontend.sh verilator
step units_search env BUILD="$build_path/ci_units" bash tests/units/run_search_units.sh
step units_ctrl   env BUILD="$build_path/ci_units" sh tests/units/run_control.sh
step proof        env BUILD="$build_path" bash formal/run.sh

# =============================================================================
# Sign-off on the sources
# =============================================================================
# The frozen design's bench, then the latest change's copy of the sources
# with its bench, mutants and coverage
step signoff_frozen   signoff run $config --only lock,design,bench --out "$build/signoff/ci_frozen"
step eco_sources      make eco-sources BUILD="$build"
step model_change     python3 -m unittest discover -s "$build/eco/$latest/src/model/tests"
step signoff_change   signoff run "signoff/ntn_sync_engine.$latest.toml" --only lock,design,bench,mutants,coverage \
                          --out "$build/signoff/ci_change"

# =============================================================================
# Flow through placement, its own check, and the early sign-off
# =============================================================================
step flow         make flow-ci BUILD="$build" THREADS="$threads"
step signoff_early signoff run $config --early "$build/a/4_place.odb" --out "$build/signoff/ci_early"
step scan_sim      make scan-sim BUILD="$build" THREADS="$threads"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
