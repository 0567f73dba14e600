#!/bin/bash
# Testbench at decode widths 2 to 4
# Usage: scripts/bench_widths.sh   (WIDTHS="2 3 4" selects the widths, RTL_DIR and BUILD other folders)
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-$ROOT/build/bench-widths}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
WIDTHS=${WIDTHS:-"2 3 4"}
JOBS=${JOBS:-2}
PERIOD_NS=12.5
SRAM_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
    echo "bench_widths: FAIL: $*"
    exit 1
}

command -v verilator > /dev/null || fail "no verilator"
mkdir -p "$BUILD/models" || fail "cannot create $BUILD"

# copy the SRAM models with their read and write prints off
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    [ -f "$SRAM_MODELS/$macro.v" ] || fail "missing $SRAM_MODELS/$macro.v"
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM_MODELS/$macro.v" > "$BUILD/models/$macro.v"
    grep -q 'parameter VERBOSE = 0' "$BUILD/models/$macro.v" || fail "VERBOSE not found in $macro.v"
done

# list the RTL in the order of design.json
RTL_FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "cannot read design.json"
RTL_PATHS=""
for file in $RTL_FILES; do
    [ -f "$RTL_DIR/$(basename "$file")" ] || fail "missing $RTL_DIR/$(basename "$file")"
    RTL_PATHS="$RTL_PATHS $RTL_DIR/$(basename "$file")"
done

# runs of one width: the new cases, then the existing format and cut-off cases
runs_of() {
    case $1 in
        2) echo "+test=cutoff_decode|+test=rle_rate +address_window=750|+test=formats|+test=cutoff" ;;
        3) echo "+test=cutoff_decode|+test=rle_rate +address_window=500|+test=formats|+test=cutoff" ;;
        4) echo "+test=cutoff_decode|+test=rle_rate +address_window=400|+test=formats|+test=cutoff" ;;
        *) echo "+test=cutoff_decode|+test=formats|+test=cutoff" ;;
    esac
}

failed=""
for width in $WIDTHS; do

    # build the bench at this width
    folder=$BUILD/w$width
    mkdir -p "$folder"
    echo "bench_widths: building DECODE_WIDTH $width in $folder"
    if ! verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_DECODE_WIDTH=$width --x-initial unique --x-assign unique \
        --top-module misty_dc_tb --Mdir "$folder/obj" -o bench \
        "$BUILD/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$BUILD/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
        -v "$CELL_MODELS/primitives.v" -v "$CELL_MODELS/sky130_fd_sc_hd.v" $RTL_PATHS tb/misty_dc_tb.sv \
        > "$folder/build.log" 2>&1; then
        tail -20 "$folder/build.log"
        failed="$failed w$width:build"
        continue
    fi

    # run each case and keep its log
    IFS='|' read -r -a runs <<< "$(runs_of "$width")"
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        log=$folder/$name.log
        timeout 300 "$folder/obj/bench" $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
        status=$?
        verdict=$(grep -v '^- ' "$log" | tail -1)
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
            echo "bench_widths: DECODE_WIDTH $width $name: PASS"
        else
            echo "bench_widths: DECODE_WIDTH $width $name: FAIL ($log)"
            grep -m 5 "ERROR\|%Error\|lost" "$log"
            failed="$failed w$width:$name"
        fi
    done
done

if [ -n "$failed" ]; then
    echo "bench_widths: FAIL:$failed"
    exit 1
fi
echo "bench_widths: pass"
