#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=build/checks/faults
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# The flow may rewrite the placed DEFs meanwhile, so every case starts
# from one snapshot.
part=$out/teq_partition.def
top=$out/zigzag_teq.def
if ! cp build/flow/teq_partition/6_placed.def "$part" || ! cp build/flow/zigzag_teq/6_placed.def "$top"; then
    echo "FAIL faults: no placed DEFs to damage"
    exit 1
fi

check() {
    local case=$1 level=$2 script=$3 def=$4
    shift 4
    make -s --no-print-directory -f Makefile -f checks/checks.mk check-layout \
        CHECK_SCRIPT=checks/$script.tcl CHECK_LEVEL=$level CHECK_DEF=$def CHECK_NAME=faults/$case "$@" \
        > "$out/$case.out" 2>&1
}

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$1 $2: $3"
}

# undamaged snapshots must pass, or the cases below prove nothing
clean() {
    local case=$1
    shift
    if check "$case" "$@"; then
        record pass "$case" "no failure on the undamaged copy"
    else
        record FAIL "$case" "$(grep -m1 '^FAIL' "$out/$case.out")"
    fi
}

# expect case level script def name [make settings]
expect() {
    local case=$1 level=$2 script=$3 def=$4 name=$5
    shift 5
    check "$case" "$level" "$script" "$def" "$@"
    local code=$?
    local line
    line=$(grep -m1 "^FAIL $name " "$out/$case.out")
    if [ $code -ne 0 ] && [ -n "$line" ]; then
        record pass "$case" "$line"
    else
        record FAIL "$case" "no 'FAIL $name' line (exit status $code)"
    fi
}

# damage fault source: writes $out/fault.def
damage() {
    if ! tclsh tests/faults/damage.tcl "$1" "$2" "$out/$1.def" 2> "$out/$1.damage.log"; then
        echo "FAIL $1: damage not applied ($(head -n 1 "$out/$1.damage.log"))"
        failed=$((failed + 1))
        return 1
    fi
}

# settings case file from to: a copy of the flow scripts with one line changed
settings() {
    local case=$1 file=$2 from=$3 to=$4
    mkdir -p "$out/$case"
    cp flow/*.tcl "$out/$case/"
    sed -i "s/^$from\$/$to/" "$out/$case/$file"
    if ! grep -q "^$to\$" "$out/$case/$file"; then
        echo "FAIL $case: '$from' not found in flow/$file"
        failed=$((failed + 1))
        return 1
    fi
}

clean clean_partition teq_partition floorplan "$part"
clean clean_top zigzag_teq floorplan "$top"
clean clean_frozen teq_partition floorplan "$part" OUTLINE_FROZEN=1
clean clean_slvt_partition teq_partition slvt_share "$part"
clean clean_slvt_top zigzag_teq slvt_share "$top"

# partition layout
expect missing_def teq_partition floorplan "$out/none.def" def
damage part_aspect "$part" && expect part_aspect teq_partition floorplan "$out/part_aspect.def" aspect
damage part_outline "$part" && expect part_outline teq_partition floorplan "$out/part_outline.def" utilization OUTLINE_FROZEN=1
damage part_pin_south "$part" && expect part_pin_south teq_partition floorplan "$out/part_pin_south.def" pin_side
damage part_pin_layer "$part" && expect part_pin_layer teq_partition floorplan "$out/part_pin_layer.def" pin_layers
damage part_supply_layer "$part" && expect part_supply_layer teq_partition floorplan "$out/part_supply_layer.def" supply_layers
damage part_route_layer "$part" && expect part_route_layer teq_partition floorplan "$out/part_route_layer.def" route_layers
damage part_sample_orient "$part" && expect part_sample_orient teq_partition floorplan "$out/part_sample_orient.def" sample_sram
damage part_priors_moved "$part" && expect part_priors_moved teq_partition floorplan "$out/part_priors_moved.def" priors_sram
damage part_extrinsics_orient "$part" && expect part_extrinsics_orient teq_partition floorplan "$out/part_extrinsics_orient.def" extrinsics_sram
damage part_halo "$part" && expect part_halo teq_partition floorplan "$out/part_halo.def" halo
expect part_layer_setting teq_partition floorplan "$part" layer_setting PART_LAYERS="SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M6"
expect part_clock_layer_setting teq_partition floorplan "$part" clock_layer_setting PART_LAYERS="SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M7"
settings part_aspect_setting floorplan_partition.tcl "set aspect 1.6" "set aspect 2.0" &&
    expect part_aspect_setting teq_partition floorplan "$part" aspect_setting CHECK_FLOW=$out/part_aspect_setting
settings part_utilization_setting floorplan_partition.tcl "set utilization 0.63" "set utilization 0.70" &&
    expect part_utilization_setting teq_partition floorplan "$part" utilization_setting CHECK_FLOW=$out/part_utilization_setting
settings part_halo_setting floorplan_partition.tcl "set halo 1.08" "set keepout 1.08" &&
    expect part_halo_setting teq_partition floorplan "$part" halo CHECK_FLOW=$out/part_halo_setting

# partition scan
damage plain_flop "$part" && mv "$out/plain_flop.def" "$out/part_plain_flop.def" &&
    expect part_plain_flop teq_partition floorplan "$out/part_plain_flop.def" scan_flops
damage no_scan_enable "$part" && mv "$out/no_scan_enable.def" "$out/part_no_scan_enable.def" &&
    expect part_no_scan_enable teq_partition floorplan "$out/part_no_scan_enable.def" scan_enable
damage broken_chain "$part" && mv "$out/broken_chain.def" "$out/part_broken_chain.def" &&
    expect part_broken_chain teq_partition floorplan "$out/part_broken_chain.def" scan_chains
damage part_no_lockup "$part" && expect part_no_lockup teq_partition floorplan "$out/part_no_lockup.def" lockup_latches
settings part_chain_setting stitch_partition.tcl "set chains 8" "set chains 7" &&
    expect part_chain_setting teq_partition floorplan "$part" chain_setting CHECK_FLOW=$out/part_chain_setting

# top layout
expect missing_abstract zigzag_teq floorplan "$top" def PART=$out/none
damage top_missing_partition "$top" && expect top_missing_partition zigzag_teq floorplan "$out/top_missing_partition.def" partitions
damage top_orient "$top" && expect top_orient zigzag_teq floorplan "$out/top_orient.def" orientation
damage top_columns "$top" && expect top_columns zigzag_teq floorplan "$out/top_columns.def" columns
damage top_channel "$top" && expect top_channel zigzag_teq floorplan "$out/top_channel.def" channels
damage top_channel_cell "$top" && expect top_channel_cell zigzag_teq floorplan "$out/top_channel_cell.def" plain_channels
damage top_halo "$top" && expect top_halo zigzag_teq floorplan "$out/top_halo.def" halo
damage top_sample_pin "$top" && expect top_sample_pin zigzag_teq floorplan "$out/top_sample_pin.def" sample_pins
damage top_decision_pin "$top" && expect top_decision_pin zigzag_teq floorplan "$out/top_decision_pin.def" decision_pins
damage top_clk "$top" && expect top_clk zigzag_teq floorplan "$out/top_clk.def" clk_corner
damage top_pin_layer "$top" && expect top_pin_layer zigzag_teq floorplan "$out/top_pin_layer.def" pin_layers
damage top_route_layer "$top" && expect top_route_layer zigzag_teq floorplan "$out/top_route_layer.def" route_layers
expect top_layer_setting zigzag_teq floorplan "$top" layer_setting TOP_LAYERS="SIGNAL_LAYERS=M2-M8 CLOCK_LAYERS=M4-M7"
expect top_clock_layer_setting zigzag_teq floorplan "$top" clock_layer_setting TOP_LAYERS="SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M8"
settings top_channel_setting floorplan_top.tcl "set channel 8.208" "set channel 13.0" &&
    expect top_channel_setting zigzag_teq floorplan "$top" channel_setting CHECK_FLOW=$out/top_channel_setting

# top scan
damage plain_flop "$top" && mv "$out/plain_flop.def" "$out/top_plain_flop.def" &&
    expect top_plain_flop zigzag_teq floorplan "$out/top_plain_flop.def" scan_flops
damage no_scan_enable "$top" && mv "$out/no_scan_enable.def" "$out/top_no_scan_enable.def" &&
    expect top_no_scan_enable zigzag_teq floorplan "$out/top_no_scan_enable.def" scan_enable
damage broken_chain "$top" && mv "$out/broken_chain.def" "$out/top_broken_chain.def" &&
    expect top_broken_chain zigzag_teq floorplan "$out/top_broken_chain.def" scan_chains
damage top_partition_chain "$top" && expect top_partition_chain zigzag_teq floorplan "$out/top_partition_chain.def" scan_chains
settings top_chain_setting stitch_top.tcl "set chains 8" "set chains 4" &&
    expect top_chain_setting zigzag_teq floorplan "$top" chain_setting CHECK_FLOW=$out/top_chain_setting

# SLVT share
damage slvt "$part" && mv "$out/slvt.def" "$out/part_slvt.def" &&
    expect part_slvt teq_partition slvt_share "$out/part_slvt.def" slvt_share
damage slvt "$top" && mv "$out/slvt.def" "$out/top_slvt.def" &&
    expect top_slvt zigzag_teq slvt_share "$out/top_slvt.def" slvt_share
expect missing_slvt_def zigzag_teq slvt_share "$out/none.def" slvt_share

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
