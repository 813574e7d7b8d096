#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : bank proof, and its failure on the broken copy
# ---------------------------------------------------------------------------
set -u

cd "$(dirname "$0")"
WORK=${BUILD:-../build}/formal_bank
mkdir -p "$WORK"
status=0

# the broken copy must differ from the RTL in its first line and the forward only
changes=$(diff ../rtl/accumulator_bank.sv broken/accumulator_bank.sv | grep -c '^[<>]')
if [ "$changes" -ne 3 ] || ! head -1 broken/accumulator_bank.sv | grep -q 'deliberate test bug'; then
    echo "FAIL broken/accumulator_bank.sv is out of step with rtl/accumulator_bank.sv"
    status=1
fi

rm -rf "$WORK/design" "$WORK/broken"

if sby -f -d "$WORK/design" accumulator_bank.sby design > "$WORK/design.log" 2>&1; then
    echo "PASS accumulator_bank proof"
else
    echo "FAIL accumulator_bank proof, see $WORK/design.log"
    status=1
fi

# expected to fail: forwarding removed
sby -f -d "$WORK/broken" accumulator_bank.sby broken > "$WORK/broken.log" 2>&1
if grep -q 'DONE (FAIL' "$WORK/broken.log"; then
    echo "PASS broken copy fails: $(grep -o 'failed assertion.*' "$WORK/broken.log" | head -1)"
else
    echo "FAIL broken copy was not caught, see $WORK/broken.log"
    status=1
fi

exit $status
