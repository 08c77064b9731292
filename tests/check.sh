#!/bin/bash
# Runs every check of a landing and ends with one line of counts. Steps that
# do not depend on each other run side by side in three lanes: simulation,
# coverage and mutants, and the flow with the checks on its layouts. A step
# passes only on exit status 0; its log is build/check/NAME.log.
set -u
cd "$(dirname "$0")/.."
out=build/check
rm -rf "$out"
mkdir -p "$out"
lanes="$out/lanes"
mkdir -p "$lanes"

# cores: the flow takes 8 threads, each sign-off run below the rest
jobs=3

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$lanes/$name"
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "$lanes/$name"
        echo "FAIL  $name  ($((SECONDS - start)) s)"
    fi
}

# steps that run together, each in the background, then wait for all
together() {
    local pids=""
    local entry
    for entry in "$@"; do
        eval "step $entry" &
        pids="$pids $!"
    done
    wait $pids
}

# specification, bench, unit benches and the reset check
simulation_lane() {
    step lock signoff lock
    together \
        "bench_top signoff run signoff/zigzag_teq.toml --only lock,design,bench -j $jobs --out $out/bench_top" \
        "bench_partition signoff run signoff/teq_partition.toml --only lock,design,bench -j $jobs --out $out/bench_partition" \
        "unit_benches make -s unit" \
        "four_state make -s fourstate" \
        "queue_case make -s queue-case"
    step faults_simulation make -s fourstate-fault unit-fault queue-case-fault
}

# coverage and mutants of both levels
mutants_lane() {
    together \
        "mutants_top signoff run signoff/zigzag_teq.toml --only coverage,mutants -j $jobs --out $out/mutants_top" \
        "mutants_partition signoff run signoff/teq_partition.toml --only coverage,mutants -j $jobs --out $out/mutants_partition"
}

# Flat timing passes as pending only while signoff/pending lists it and
# every figure is there, every instance's port paths are positive, and
# nothing but the whole run's hold is negative.
flat_timing_or_pending() {
    make -s flat-timing FLAT_PART="$1" FLAT_TOP="$2" FLAT_OUT="$3" && return 0
    grep -q '^flat_timing ' signoff/pending || return 1
    local figures
    figures=$(grep -cE '^flat (func|shift) (SS|FF) setup [-0-9.]+ hold [-0-9.]+$' "$3"/*.log)
    [ "$(echo "$figures" | awk -F: '{ total += $NF } END { print total }')" -eq 4 ] || return 1
    if grep -hE '^port ' "$3"/*.log | awk '$6 < 0 || $8 < 0 { bad = 1 } END { exit !bad }'; then
        return 1
    fi
    if grep -hE '^flat ' "$3"/*.log | awk '$5 < 0 { bad = 1 } END { exit !bad }'; then
        return 1
    fi
    echo "PENDING flat timing: $(grep '^flat_timing ' signoff/pending | cut -c1-160)"
}

# The port budget check passes as pending only while signoff/pending lists
# it, every mode and corner was measured, the comparison with the set ran
# to its end and found budgets unkept rather than figures missing, and no
# budget that release 1.3 kept is missed.
port_budget_or_pending() {
    make -s port-budget FLAT_PART="$1" FLAT_TOP="$2" FLAT_OUT="$3" && return 0
    grep -q '^port_budget ' signoff/pending || return 1
    local mode corner
    for mode in func shift; do
        for corner in SS TT FF; do
            grep -q "^pass port budget $mode $corner$" "$3/budget.$mode.$corner.log" || return 1
        done
    done
    grep -qE '^FAIL port budget set: [0-9]+ budgets or brackets not kept$' "$3/budget_set.txt" || return 1
    make -s budget-kept FLAT_OUT="$3" || return 1
    echo "PENDING port budget: $(grep '^port_budget ' signoff/pending | cut -c1-160)"
}

# The clock bound check passes as pending only while signoff/pending lists
# it, every corner and the scan_out delay were read, and the only bounds
# passed are early edges of the clk pins: late edges and scan_out kept.
clock_bounds_or_pending() {
    make -s clock-bounds FLAT_OUT="$1" > "$1/clock_bounds.txt" 2>&1 && { cat "$1/clock_bounds.txt"; return 0; }
    cat "$1/clock_bounds.txt"
    grep -q '^clock_bounds ' signoff/pending || return 1
    [ "$(grep -cE '^(FAIL )?clk pin (SS|TT|FF): ' "$1/clock_bounds.txt")" -eq 3 ] || return 1
    grep -qE '^scan_out least delay: ' "$1/clock_bounds.txt" || return 1
    if grep -E '^FAIL ' "$1/clock_bounds.txt" | grep -vE '^FAIL (clk pin|clock bounds: [0-9]+ figures)' | grep -q .; then
        return 1
    fi
    grep -E '^FAIL clk pin ' "$1/clock_bounds.txt" | awk '{ if ($7 + 0 > $12 + 0) bad = 1 } END { exit bad }' || return 1
    echo "PENDING clock bounds: $(grep '^clock_bounds ' signoff/pending | cut -c1-160)"
}

# flow at full size through detailed routing, both levels, and the checks
# on its layouts
flow_lane() {
    step flow_partition make -s partition-final
    step flow_top make -s top-final

    # the proofs need only the flow's netlists; the equivalence fault reuses
    # the partition's proof folder, so it follows the proofs
    { step equivalence make -s equivalence; step faults_equivalence make -s equivalence-fault; } &
    local proofs=$!

    together \
        "early_partition signoff run signoff/teq_partition.toml --early build/flow/teq_partition/6_placed.def -j $jobs --out $out/early_partition" \
        "early_top signoff run signoff/zigzag_teq.toml --early build/flow/zigzag_teq/6_placed.def -j $jobs --out $out/early_top" \
        "layout_partition signoff run signoff/teq_partition.toml --only placement,macros,grid,routing,slack -j $jobs --out $out/layout_partition" \
        "layout_top signoff run signoff/zigzag_teq.toml --only placement,macros,grid,routing,slack -j $jobs --out $out/layout_top" \
        "sdc_partition signoff run signoff/teq_partition.toml --only sdc,constrained -j $jobs --out $out/sdc_partition" \
        "sdc_top signoff run signoff/zigzag_teq.toml --only sdc,constrained -j $jobs --out $out/sdc_top" \
        "floorplan make -s check-floorplan" \
        "scan_shift make -s scanshift"

    together \
        "flat_timing flat_timing_or_pending $out/layout_partition $out/layout_top $out/flat" \
        "port_budget port_budget_or_pending $out/layout_partition $out/layout_top $out/flat" \
        "clock_tree make -s clock-tree CLOCK_TREE_PART=$out/layout_partition CLOCK_TREE_TOP=$out/layout_top CLOCK_TREE_OUT=$out/clock_tree" \
        "faults_layout make -s check-floorplan-faults" \
        "faults_scan_shift make -s scanshift-fault"

    # each own check on the layouts fails on its damaged inputs
    together \
        "faults_clock_tree env CLOCK_TREE_PART=$out/layout_partition CLOCK_TREE_TOP=$out/layout_top CLOCK_TREE_OUT=$out/clock_tree make -s clock-tree-faults" \
        "faults_port_budget make -s port-budget-faults FLAT_PART=$out/layout_partition FLAT_TOP=$out/layout_top FLAT_OUT=$out/flat" \
        "clock_bounds clock_bounds_or_pending $out/flat" \
        "faults_budget_kept make -s budget-kept-fault FLAT_OUT=$out/flat" \
        "faults_clock_bounds make -s clock-bounds-fault FLAT_OUT=$out/flat"
    wait $proofs
}

start=$SECONDS
simulation_lane &
simulation=$!
mutants_lane &
mutants=$!
flow_lane &
flow=$!
wait $simulation $mutants $flow

# summary in a fixed order, with the last lines of each failure
order="lock bench_top bench_partition unit_benches four_state queue_case flow_partition flow_top
  early_partition early_top layout_partition layout_top sdc_partition sdc_top floorplan flat_timing port_budget clock_bounds clock_tree
  scan_shift equivalence faults_layout faults_clock_tree faults_port_budget faults_simulation
  faults_scan_shift faults_equivalence faults_budget_kept faults_clock_bounds
  mutants_top mutants_partition"
passed=0
failed=0
failures=""
echo
for name in $order; do
    result=$(cat "$lanes/$name" 2> /dev/null || echo "FAIL not run")
    if [ "${result%% *}" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name, last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" 2> /dev/null | sed 's/^/      /'
    fi
done

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
