#!/bin/bash
# Reset X-propagation check
# Usage: scripts/reset_xcheck.sh   (RTL_DIR=FOLDER takes the RTL files from another folder, BUILD=FOLDER the outputs)
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-$ROOT/build/xcheck}
IVERILOG=${IVERILOG:-/usr/local/bin/iverilog}
VVP=${VVP:-/usr/local/bin/vvp}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
TIME_LIMIT_S=${TIME_LIMIT_S:-600}
SRAM_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
    echo "reset_xcheck: FAIL: $*"
    exit 1
}

command -v "$IVERILOG" > /dev/null || fail "no Icarus at $IVERILOG"
command -v "$VVP" > /dev/null || fail "no vvp at $VVP"
mkdir -p "$BUILD/models" || fail "cannot create $BUILD"

# copy the SRAM models
# Icarus needs the memory declared before the blocks that use it, and the models carry no timescale.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    [ -f "$SRAM_MODELS/$macro.v" ] || fail "missing $SRAM_MODELS/$macro.v"
    awk 'BEGIN { print "`timescale 1ns/1ps" }
         /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
         { sub(/parameter VERBOSE = 1/, "parameter VERBOSE = 0"); line[++n] = $0 }
         END {
             for (i = 1; i <= n; i++) {
                 if (!moved && line[i] ~ /^ *always/) {
                     print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"
                     moved = 1
                 }
                 print line[i]
             }
         }' "$SRAM_MODELS/$macro.v" > "$BUILD/models/$macro.v" || fail "cannot copy $macro.v"
    grep -q '^reg \[DATA_WIDTH-1:0\] mem' "$BUILD/models/$macro.v" || fail "memory declaration not found in $macro.v"
done

# list the RTL of design.json
RTL_FILES=$(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
' "$RTL_DIR") || fail "cannot read design.json"
for file in $RTL_FILES; do
    [ -f "$file" ] || fail "missing $file"
done

# compile
echo "reset_xcheck: compiling with $($IVERILOG -V 2>&1 | head -1)"
echo "reset_xcheck: RTL from $RTL_DIR"
"$IVERILOG" -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_xcheck_tb -o "$BUILD/reset_xcheck.vvp" \
    "$BUILD"/models/*.v -l "$CELL_MODELS/primitives.v" -l "$CELL_MODELS/sky130_fd_sc_hd.v" \
    $RTL_FILES tests/reset_xcheck_tb.v > "$BUILD/compile.log" 2>&1
status=$?
grep -v -e 'Padding' -e 'expects .* bit(s), given' "$BUILD/compile.log"
[ $status -eq 0 ] || fail "Icarus could not compile (log in $BUILD/compile.log)"

# simulate
start=$(date +%s)
timeout "$TIME_LIMIT_S" "$VVP" -n "$BUILD/reset_xcheck.vvp" 2>&1 | tee "$BUILD/run.log"
status=$?
echo "reset_xcheck: simulation took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the simulator ended with status $status"

# judge the summary line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/run.log" | tail -1)
[ -n "$summary" ] || fail "no summary line in $BUILD/run.log"
failed=${summary#*, }
failed=${failed% failed}
passed=${summary% passed*}
[ "$passed" -eq 5 ] || fail "$passed of 5 steps passed"
[ "$failed" -eq 0 ] || fail "$failed steps failed"
echo "reset_xcheck: PASS"
