#!/bin/bash
# Each case damages one input of the port budget measurement and passes only
# when the measurement fails with a line that the undamaged inputs do not give.
set -u
cd "$(dirname "$0")/../.."
out=${PORT_BUDGET_FAULTS:-build/flat/budget_faults}
part=${FLAT_PART:-build/signoff/teq_partition}
top=${FLAT_TOP:-build/signoff/zigzag_teq}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

run() {
    local case=$1
    shift
    make -s --no-print-directory port-budget FLAT_PART="$part" FLAT_TOP="$top" FLAT_OUT="$out/$case" \
        PORT_BUDGET_MODES=func PORT_BUDGET_CORNERS=SS "$@" > "$out/$case.out" 2>&1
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

# undamaged inputs, for comparison
run clean
grep -E '^(pass|FAIL)' "$out/clean.out" | sed 's/^/clean: /'

# an instance that the top does not hold
expect no_instance '^FAIL port budget func SS: no instance u_part8' \
    PORT_BUDGET_INSTANCES="u_part0 u_part8"

# the extrinsics outputs of one copy left without a required time
expect no_path '^FAIL port budget func SS: u_part3 ext output has no timed pin' \
    PORT_BUDGET_SDC=tests/faults/budget_false_extrinsics.sdc

# the partition's parasitics without the slow corner
mkdir -p "$out/no_slow/layout" "$out/no_slow/parasitics"
ln -s "$(realpath "$part/layout/final.v")" "$out/no_slow/layout/final.v"
for corner in TT FF; do
    ln -s "$(realpath "$part/parasitics/$corner.spef")" "$out/no_slow/parasitics/$corner.spef"
done
expect no_slow '^FAIL port budget func SS: no file .*/SS\.spef' \
    FLAT_PART="$out/no_slow"

# a set whose least delay on lms_ack no copy keeps
sed 's/^set least(lms,in) 36$/set least(lms,in) 999/' constraints/teq_partition.sdc > "$out/tight_set.sdc"
expect tight_set '^lms input .* 999\.0 +short' PORT_BUDGET_SET="$out/tight_set.sdc"

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
