#!/bin/bash
# Runs every check of a landing in turn and ends with one line of counts.
# A step passes only on exit status 0; its log is build/check/NAME.log.
set -u
cd "$(dirname "$0")/.."
out=build/check
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# specification, bench, unit benches and the reset check
step lock signoff lock
step bench_top signoff run signoff/zigzag_teq.toml --only lock,design,bench --out "$out/bench_top"
step bench_partition signoff run signoff/teq_partition.toml --only lock,design,bench --out "$out/bench_partition"
step unit_benches make -s unit
step four_state make -s fourstate

# flow at full size through detailed routing, both levels
step flow_partition make -s partition-final
step flow_top make -s top-final
step early_partition signoff run signoff/teq_partition.toml --early build/flow/teq_partition/6_placed.def --out "$out/early_partition"
step early_top signoff run signoff/zigzag_teq.toml --early build/flow/zigzag_teq/6_placed.def --out "$out/early_top"
step layout_partition signoff run signoff/teq_partition.toml --only placement,macros,grid,routing,slack,sdc,constrained --out "$out/layout_partition"
step layout_top signoff run signoff/zigzag_teq.toml --only placement,macros,grid,routing,slack,sdc,constrained --out "$out/layout_top"
step floorplan make -s check-floorplan
step flat_timing make -s flat-timing FLAT_PART="$out/layout_partition" FLAT_TOP="$out/layout_top" FLAT_OUT="$out/flat"
step port_budget make -s port-budget FLAT_PART="$out/layout_partition" FLAT_TOP="$out/layout_top" FLAT_OUT="$out/flat"
step clock_tree make -s clock-tree CLOCK_TREE_PART="$out/layout_partition" CLOCK_TREE_TOP="$out/layout_top" CLOCK_TREE_OUT="$out/clock_tree"
step scan_shift make -s scanshift
step equivalence make -s equivalence

# each own check fails on its damaged inputs
step faults_layout make -s check-floorplan-faults
step faults_clock_tree env CLOCK_TREE_PART="$out/layout_partition" CLOCK_TREE_TOP="$out/layout_top" \
    CLOCK_TREE_OUT="$out/clock_tree" make -s clock-tree-faults
step faults_port_budget make -s port-budget-faults FLAT_PART="$out/layout_partition" FLAT_TOP="$out/layout_top" \
    FLAT_OUT="$out/flat"
step faults_simulation make -s fourstate-fault scanshift-fault unit-fault
step faults_equivalence make -s equivalence-fault

# coverage and mutants last, because they take longest
step mutants signoff run signoff/zigzag_teq.toml --only coverage,mutants --out "$out/mutants"

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
