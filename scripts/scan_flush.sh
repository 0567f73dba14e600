#!/bin/bash
# Scan flush simulation
# Usage: scripts/scan_flush.sh [NETLIST [CHAINS_FILE]]
# NETLIST defaults to the base revision's final netlist and CHAINS_FILE to scan_chains.txt beside it.
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${1:-$ROOT/build/flow/base/results/sky130hd/misty_dc/base/6_final.v}
CHAINS_FILE=${2:-$(dirname "$NETLIST")/scan_chains.txt}
BUILD=${SCAN_FLUSH_BUILD:-$ROOT/build/scan_flush}
IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}
TIME_LIMIT_S=${TIME_LIMIT_S:-1800}
SRAM_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
    echo "scan_flush: FAIL: $*"
    exit 1
}

[ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
[ -f "$CHAINS_FILE" ] || fail "missing chain list $CHAINS_FILE"
mkdir -p "$BUILD/models" || fail "cannot create $BUILD"
echo "scan_flush: netlist $NETLIST"
echo "scan_flush: chains $CHAINS_FILE"

# read the chain lengths
# Each line after the comments gives a chain's index and its number of flip-flops.
plusargs=""
chains=0
listed=0
while read -r chain flops rest; do
    case "$chain" in
        "#"*|"") continue ;;
    esac
    plusargs="$plusargs +length$chain=$flops"
    chains=$((chains + 1))
    listed=$((listed + flops))
done < "$CHAINS_FILE"
[ "$chains" -eq 8 ] || fail "$CHAINS_FILE lists $chains chains, not 8"

# compare with the scan flip-flops in the netlist, so a stale list fails
in_netlist=$(grep -c -E '^ *sky130_fd_sc_hd__se?df' "$NETLIST")
plain=$(grep -c -E '^ *sky130_fd_sc_hd__(df|edf)' "$NETLIST")
echo "scan_flush: $in_netlist scan flip-flops in the netlist, $listed in the chains, $plain plain flip-flops"
[ "$plain" -eq 0 ] || fail "the netlist has $plain flip-flops without scan"
[ "$in_netlist" -eq "$listed" ] || fail "the chains hold $listed flip-flops, the netlist $in_netlist"

# copy the SRAM models without their read and write messages
# Icarus needs the memory declared before the blocks that use it.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    [ -f "$SRAM_MODELS/$macro.v" ] || fail "missing $SRAM_MODELS/$macro.v"
    awk 'BEGIN { print "`timescale 1ns/1ps" }
         /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
         { gsub(/\$display\(/, "if (0) $display("); line[++n] = $0 }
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

# compile
# The cell models give flip-flops and latches one unit of delay and the clock buffers none, so every register
# of the tree sees the same edge.
echo "scan_flush: compiling with $($IVERILOG -V 2>&1 | head -1)"
start=$(date +%s)
"$IVERILOG" -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_flush_tb -o "$BUILD/scan_flush.vvp" \
    "$BUILD"/models/*.v -l "$CELL_MODELS/primitives.v" -l "$CELL_MODELS/sky130_fd_sc_hd.v" \
    "$NETLIST" "$ROOT/scripts/scan_flush.v" > "$BUILD/compile.log" 2>&1
status=$?
grep -v -e 'Padding' -e 'timescale' -e 'inherits' "$BUILD/compile.log" | head -20
[ $status -eq 0 ] || fail "Icarus could not compile (log in $BUILD/compile.log)"
echo "scan_flush: compiled in $(( $(date +%s) - start )) s"

# simulate
start=$(date +%s)
timeout "$TIME_LIMIT_S" "$VVP" -n "$BUILD/scan_flush.vvp" $plusargs 2>&1 | tee "$BUILD/run.log"
status=$?
echo "scan_flush: simulation took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the simulator ended with status $status"
grep -q '^scan_flush: PASS$' "$BUILD/run.log" || fail "mismatches at scan_out (log in $BUILD/run.log)"
echo "scan_flush: PASS"
