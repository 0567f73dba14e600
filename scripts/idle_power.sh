#!/bin/bash
# Idle and full-load power
# Usage: scripts/idle_power.sh
#   POWER_ODB   placed or final database (default: the base revision's 3_place.odb)
#   POWER_SPEF  parasitics extracted from that database (default: none, wires estimated from placement)
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
BUILD=${POWER_BUILD:-$ROOT/build/power}
POWER_ODB=${POWER_ODB:-$ROOT/build/flow/base/results/sky130hd/misty_dc/base/3_place.odb}
POWER_SPEF=${POWER_SPEF:-}
POWER_SDC=${POWER_SDC:-$ROOT/constraints/misty_dc_func.sdc}
POWER_LINES=${POWER_LINES:-4}
LIMIT_PCT=15
SIM_LIMIT_S=${SIM_LIMIT_S:-7200}
OPENROAD="openroad -no_init -no_splash -threads 2 -exit"
CELL_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# the compared frame of each run whose first lines give the window
WORKLOAD_FRAME=3
IDLE_FRAME=2

fail() {
    echo "idle_power: FAIL: $*"
    exit 1
}

step_start=$(date +%s)
step_done() {
    local now
    now=$(date +%s)
    echo "idle_power: $1 took $(( now - step_start )) s"
    step_start=$now
}

[ -f "$POWER_ODB" ] || fail "missing database $POWER_ODB"
[ -z "$POWER_SPEF" ] || [ -f "$POWER_SPEF" ] || fail "missing parasitics $POWER_SPEF"
[ -f "$POWER_SDC" ] || fail "missing constraints $POWER_SDC"
mkdir -p "$BUILD/models" || fail "cannot create $BUILD"
echo "idle_power: database $POWER_ODB"

# write the netlist with plain names
POWER_STEP=netlist POWER_ODB=$POWER_ODB POWER_BUILD=$BUILD $OPENROAD scripts/idle_power.tcl \
    > "$BUILD/netlist.log" 2>&1 || fail "netlist step failed (log in $BUILD/netlist.log)"
grep '^idle_power:' "$BUILD/netlist.log"
step_done "netlist"

# copy the SRAM models without their access messages
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    [ -f "$SRAM_MODELS/$macro.v" ] || fail "missing $SRAM_MODELS/$macro.v"
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM_MODELS/$macro.v" > "$BUILD/models/$macro.v"
done

# replace the flip-flop primitives of the cell models
# Verilator 5.046 evaluates the kit's sequential UDPs like blocking assignments, so a chain of flip-flops
# on one clock passes data through in a single edge. Modules with non-blocking assignments take their place.
[ -f "$CELL_MODELS/primitives.v" ] || fail "missing $CELL_MODELS/primitives.v"
awk '/^primitive sky130_fd_sc_hd__udp_dff\$(P|PR|PS|NSR) \(/ { skip = 1 }
     !skip { print }
     skip && /^endprimitive/ { skip = 0 }' "$CELL_MODELS/primitives.v" > "$BUILD/models/primitives.v"
cat >> "$BUILD/models/primitives.v" <<'EOF_MODELS'
module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK)
    Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET)
    if (RESET)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  always @(posedge CLK or posedge SET)
    if (SET)
      Q <= 1'b1;
    else
      Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  always @(posedge CLK_N or posedge SET or posedge RESET)
    if (SET)
      Q <= 1'b1;
    else if (RESET)
      Q <= 1'b0;
    else
      Q <= D;
endmodule
EOF_MODELS
[ "$(grep -c '^module sky130_fd_sc_hd__udp_dff' "$BUILD/models/primitives.v")" -eq 4 ] \
    || fail "flip-flop primitives not replaced"
! grep -q -E '^primitive sky130_fd_sc_hd__udp_dff\$(P|PR|PS|NSR) \(' "$BUILD/models/primitives.v" \
    || fail "a flip-flop primitive is left in the cell models"

# trace only the design
# Tracing the bench's own variables stops Verilator 5.046 with an internal error (V3Localize) on a fork
# inside a task, so the trace is limited to the scope of the design.
printf '%s\n' '`verilator_config' \
    'tracing_off -scope "power_dump.tb.*"' \
    'tracing_on -scope "power_dump.tb.dut*"' > "$BUILD/trace.vlt"

# build the netlist simulation
echo "idle_power: building the netlist simulation"
rm -rf "$BUILD/obj"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --trace --trace-underscore \
    --top-module power_dump --Mdir "$BUILD/obj" -o power_sim "$BUILD/trace.vlt" \
    "$BUILD"/models/sky130_sram_*.v -v "$BUILD/models/primitives.v" -v "$CELL_MODELS/sky130_fd_sc_hd.v" \
    "$BUILD/netlist.v" tb/misty_dc_tb.sv tb/power_dump.sv > "$BUILD/build.log" 2>&1 \
    || fail "Verilator build failed (log in $BUILD/build.log)"
step_done "build"

# run the bench's workload and idle cases side by side
simulate() {
    local run=$1
    local frame=$2
    timeout "$SIM_LIMIT_S" "$BUILD/obj/power_sim" +test=$run +period_ns=12.5 +verilator+rand+reset+2 \
        +power_frame=$frame +power_lines=$POWER_LINES +vcd=$BUILD/$run.vcd > "$BUILD/$run.log" 2>&1
}

echo "idle_power: simulating workload and idle on the netlist, $POWER_LINES lines each"
rm -f "$BUILD"/workload.vcd "$BUILD"/idle.vcd
simulate workload $WORKLOAD_FRAME &
workload_pid=$!
simulate idle $IDLE_FRAME &
idle_pid=$!
wait $workload_pid
workload_status=$?
wait $idle_pid
idle_status=$?
for run in workload idle; do
    grep -E 'power window|compared|^ERROR|BENCH' "$BUILD/$run.log" | sed "s/^/  $run: /"
    grep -q 'power window ends' "$BUILD/$run.log" || fail "$run run never finished its power window"
    if grep -q 'BENCH FAIL' "$BUILD/$run.log"; then
        fail "$run run stopped on the errors of the bench"
    fi
    if grep 'lost of' "$BUILD/$run.log" | grep -q -v ' 0 lost of'; then
        fail "$run run lost pixels on the netlist"
    fi
    errors=$(grep -c '^ERROR' "$BUILD/$run.log")
    [ "$errors" -eq 0 ] || echo "idle_power: note: the bench reported $errors errors in the $run run on this netlist"
done
[ $workload_status -eq 0 ] || fail "workload simulation ended with status $workload_status"
[ $idle_status -eq 0 ] || fail "idle simulation ended with status $idle_status"
step_done "simulation"

# power of each window at the typical corner
POWER_UNITS=$(grep -oE '\bu_[a-z0-9_]+ \($' rtl/misty_dc.v | sed 's/ ($//' | sort -u | tr '\n' ' ')
[ -n "$POWER_UNITS" ] || fail "no unit instances found in rtl/misty_dc.v"
analyze() {
    local run=$1
    POWER_STEP=power POWER_ODB=$POWER_ODB POWER_BUILD=$BUILD POWER_SDC=$POWER_SDC POWER_SPEF=$POWER_SPEF POWER_UNITS=$POWER_UNITS \
        POWER_VCD=$BUILD/$run.vcd POWER_SCOPE=power_dump/tb/dut \
        $OPENROAD scripts/idle_power.tcl > "$BUILD/$run.power.log" 2>&1
}

echo "idle_power: analyzing power at tt_025C_1v80"
analyze workload &
workload_pid=$!
analyze idle &
idle_pid=$!
wait $workload_pid || fail "power of workload failed (log in $BUILD/workload.power.log)"
wait $idle_pid || fail "power of idle failed (log in $BUILD/idle.power.log)"
step_done "power"

# split standard cells from macros
report() {
    local run=$1
    awk -v run="$run" '
        /^Annotated [0-9]+ pin activities/ { annotated = $2 }
        $1 == "Macro" { macro = $5 }
        $1 == "Pad" { pad = $5 }
        $1 == "Total" && NF >= 5 { total = $5 }
        END {
            if (total == "")
                exit 1
            printf "%s %.4f %.4f %.4f %s\n", run, (total - macro - pad) * 1000, macro * 1000, total * 1000, annotated
        }' "$BUILD/$run.power.log"
}

# list the units by their idle power
echo "idle_power: standard-cell power per unit (mW)"
printf '  %-24s %10s %10s\n' unit workload idle
awk '$1 == "unit" { print $2, $3 }' "$BUILD/workload.power.log" | sort > "$BUILD/workload.units"
awk '$1 == "unit" { print $2, $3 }' "$BUILD/idle.power.log" | sort > "$BUILD/idle.units"
join "$BUILD/workload.units" "$BUILD/idle.units" | sort -k3 -g -r | awk '{ printf "  %-24s %10s %10s\n", $1, $2, $3 }'

# list the parts of the clock tree, the registers and the logic
echo "idle_power: standard-cell power per part of the clock tree (mW)"
printf '  %-24s %10s %10s\n' part workload idle
awk '$1 == "part" { print $2, $5 }' "$BUILD/workload.power.log" | sort > "$BUILD/workload.parts"
awk '$1 == "part" { print $2, $5 }' "$BUILD/idle.power.log" | sort > "$BUILD/idle.parts"
[ -s "$BUILD/idle.parts" ] || fail "no clock-tree parts in $BUILD/idle.power.log"
join "$BUILD/workload.parts" "$BUILD/idle.parts" | sort -k3 -g -r | awk '{ printf "  %-24s %10s %10s\n", $1, $2, $3 }'

grep -E '^idle_power: parasitics|^Annotated' "$BUILD/workload.power.log"
workload_line=$(report workload) || fail "no power report in $BUILD/workload.power.log"
idle_line=$(report idle) || fail "no power report in $BUILD/idle.power.log"
printf '%-9s %12s %12s %12s %10s\n' run cells_mW macros_mW total_mW pins
printf '%-9s %12s %12s %12s %10s\n' $workload_line
printf '%-9s %12s %12s %12s %10s\n' $idle_line
full_mw=$(echo "$workload_line" | cut -d' ' -f2)
idle_mw=$(echo "$idle_line" | cut -d' ' -f2)
python3 - "$idle_mw" "$full_mw" "$LIMIT_PCT" <<'EOF'
import sys
idle, full, limit = (float(value) for value in sys.argv[1:])
ratio = 100.0 * idle / full if full > 0 else float("inf")
verdict = "PASS" if ratio <= limit else "FAIL"
print(f"FIGURE idle_power_mw {idle:.3f}")
print(f"FIGURE full_power_mw {full:.3f}")
print(f"FIGURE idle_power_pct {ratio:.1f}")
print(f"idle_power: standard cells idle {idle:.3f} mW, full load {full:.3f} mW, ratio {ratio:.1f}% "
      f"(limit {limit:.0f}%): {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
EOF
