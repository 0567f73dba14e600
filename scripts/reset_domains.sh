#!/bin/bash
# Reset-domain crossing check
# Usage: scripts/reset_domains.sh   (RTL_DIR=FOLDER takes the RTL files from another folder)
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-$ROOT/build/reset_domains}
YOSYS=${YOSYS:-yosys}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
CELL_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LIBS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib

fail() {
    echo "reset_domains: FAIL: $*"
    exit 1
}

command -v "$YOSYS" > /dev/null || fail "no yosys at $YOSYS"
[ -f "$CELL_LIB" ] || fail "missing $CELL_LIB"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# list the RTL of design.json
RTL_FILES=$(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
' "$RTL_DIR") || fail "cannot read design.json"
for file in $RTL_FILES; do
    [ -f "$file" ] || fail "missing $file"
done

# read the cells and macros as black boxes
LIBS="read_liberty -lib $CELL_LIB;"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    [ -f "$SRAM_LIBS/${macro}_TT_1p8V_25C.lib" ] || fail "missing $SRAM_LIBS/${macro}_TT_1p8V_25C.lib"
    LIBS="$LIBS read_liberty -lib $SRAM_LIBS/${macro}_TT_1p8V_25C.lib;"
done

# elaborate and flatten in functional mode
# scan_mode is tied to 0, because in scan mode every reset comes straight from its port.
echo "reset_domains: RTL from $RTL_DIR"
timeout 600 "$YOSYS" -q -l "$BUILD/yosys.log" -p "$LIBS
    read_slang $(echo $RTL_FILES) --top misty_dc;
    hierarchy -top misty_dc; proc; flatten; opt_clean;
    delete -port misty_dc/scan_mode; connect -set scan_mode 1'b0;
    opt -full; opt_dff -nodffe -nosdff; opt_clean;
    stat; write_json $BUILD/misty_dc.json" > /dev/null 2>&1
status=$?
[ $status -eq 0 ] || fail "yosys stopped with status $status (see $BUILD/yosys.log)"

# judge every register
python3 scripts/reset_domains.py "$BUILD/misty_dc.json" misty_dc
