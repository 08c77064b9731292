#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
views=${HANDOFF:-build/handoff}
logs=${HANDOFF_LOGS:-build/handoff_logs}
out=$logs/faults
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

if [ ! -f "$views/MANIFEST.txt" ]; then
    echo "FAIL handoff faults: no hand-off views in $views (make handoff)"
    exit 1
fi

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "$1 $2: $3"
}

# A case is a folder of links to the views with one of them replaced, and
# a manifest written for that folder, so that the checksums agree and only
# the read-back of the damaged view can fail.
prepare() {
    local case=$1 level=$2 name=$3
    local folder=$out/$case
    mkdir -p "$folder/teq_partition" "$folder/zigzag_teq"
    for file in "$views"/*/*; do
        ln -s "$(realpath "$file")" "$folder/${file#"$views"/}"
    done
    rm "$folder/$level/$name"
    echo "$folder/$level/$name"
}

manifest() {
    local folder=$1 skip=$2
    local files
    files=$(cd "$folder" && ls teq_partition/* zigzag_teq/* | grep -v -x "$skip")
    # shellcheck disable=SC2086
    python3 flow/manifest.py --root "$folder" --out "$folder/MANIFEST.txt" $files
}

check() {
    local case=$1
    make -s --no-print-directory handoff-check HANDOFF_CHECK_FILES="$out/$case" \
        HANDOFF_CHECK_LOGS="$out/$case.logs" > "$out/$case.out" 2>&1
}

# expect case pattern: the check fails, with a FAIL line that matches
expect() {
    local case=$1 pattern=$2
    check "$case"
    local code=$?
    local line
    line=$(grep -m1 -E "^FAIL $pattern" "$out/$case.out")
    if [ $code -ne 0 ] && [ -n "$line" ]; then
        record pass "$case" "$line"
    else
        record FAIL "$case" "no 'FAIL $pattern' line (exit status $code)"
    fi
}

# the undamaged views must pass, or the cases below prove nothing
mkdir -p "$out/clean"
cp -rs "$(realpath "$views")"/. "$out/clean/"
if check clean; then
    record pass clean "no failure on the undamaged views"
else
    record FAIL clean "$(grep -m1 '^FAIL' "$out/clean.out")"
fi

# one pin taken out of the partition's abstract
file=$(prepare lef_pin teq_partition teq_partition.lef)
awk '/^ *PIN blk_valid$/ { skip = 1 } !skip { print } skip && /^ *END blk_valid$/ { skip = 0 }' \
    "$views/teq_partition/teq_partition.lef" > "$file"
manifest "$out/lef_pin" ""
expect lef_pin "teq_partition lef teq_partition.lef"

# the parasitics of one net (the input blk_abort) cut out
file=$(prepare spef_net teq_partition teq_partition.SS.spef)
awk '/^\*D_NET \*3 / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
    "$views/teq_partition/teq_partition.SS.spef" > "$file"
manifest "$out/spef_net" ""
expect spef_net "teq_partition spef teq_partition.SS.spef"

# one port of the top renamed in its constraints
file=$(prepare sdc_port zigzag_teq zigzag_teq.func.SS.sdc)
sed '0,/get_ports {smp_valid}/s//get_ports {smp_vaild}/' "$views/zigzag_teq/zigzag_teq.func.SS.sdc" > "$file"
manifest "$out/sdc_port" ""
expect sdc_port "zigzag_teq sdc zigzag_teq.func.SS.sdc"

# the early source latency dropped from a plain SDC, so the clock bracket
# falls away and the port slack moves off that of the own constraints
file=$(prepare sdc_latency teq_partition teq_partition.func.FF.sdc)
grep -v '^set_clock_latency -source -early ' "$views/teq_partition/teq_partition.func.FF.sdc" > "$file"
manifest "$out/sdc_latency" ""
expect sdc_latency "teq_partition sdc teq_partition.func.FF.sdc: .* port slacks differ"

# one Liberty view missing, and left out of the manifest too
prepare missing_liberty teq_partition teq_partition_fast.lib > /dev/null
manifest "$out/missing_liberty" teq_partition/teq_partition_fast.lib
expect missing_liberty "teq_partition liberty teq_partition_fast.lib: no file"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
