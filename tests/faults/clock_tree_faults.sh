#!/bin/bash
# Each case damages one input of the clock tree check and passes only when
# the check fails with a line that the undamaged inputs do not give.
set -u
cd "$(dirname "$0")/../.."
out=${CLOCK_TREE_FAULTS:-build/clock_tree/faults}
part=${CLOCK_TREE_PART:-build/signoff/teq_partition}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

run() {
    local case=$1
    shift
    make -s --no-print-directory clock-tree CLOCK_TREE_OUT="$out/$case" "$@" > "$out/$case.out" 2>&1
}

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$1 $2: $3"
}

# expect case pattern [make settings]
expect() {
    local case=$1 pattern=$2
    shift 2
    run "$case" "$@"
    local code=$?
    local line
    line=$(grep -m1 -E "$pattern" "$out/$case.out")
    if [ $code -eq 0 ] || [ -z "$line" ]; then
        record FAIL "$case" "no '$pattern' line (exit status $code)"
    elif grep -q -E "$pattern" "$out/clean.out"; then
        record FAIL "$case" "the undamaged inputs give '$line' as well"
    else
        record pass "$case" "$line"
    fi
}

# undamaged inputs at the slow corner, for comparison
run clean CLOCK_TREE_CORNERS=SS
grep -E '^(clock tree SS sinks|pass|FAIL)' "$out/clean.out" | sed 's/^/clean: /'

expect late_partition '^FAIL clock tree SS: insertion' \
    CLOCK_TREE_CORNERS=SS CLOCK_TREE_SDC=tests/faults/clock_late_partition.sdc
expect cut_leaf '^FAIL clock tree SS: [0-9]+ sinks without a clk arrival' \
    CLOCK_TREE_CORNERS=SS CLOCK_TREE_SDC=tests/faults/clock_cut_leaf.sdc

# the partition's parasitics without the typical corner
mkdir -p "$out/no_typical/layout" "$out/no_typical/parasitics"
ln -s "$(realpath "$part/layout/final.v")" "$out/no_typical/layout/final.v"
for corner in SS FF; do
    ln -s "$(realpath "$part/parasitics/$corner.spef")" "$out/no_typical/parasitics/$corner.spef"
done
expect no_typical '^FAIL clock tree TT: no file .*/TT\.spef' \
    CLOCK_TREE_CORNERS=TT CLOCK_TREE_PART="$out/no_typical"

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
