#!/bin/sh
# Reset structure of the RTL: every asynchronous clear or set comes from a synchronous-assert reset synchroniser.
# Usage: tests/reset_tree.sh [ROOT]
# ROOT holds designs/ and rtl/ (default: this checkout), for example a copy of an older commit.
set -e
cd "$(dirname "$0")/.."
here=$(pwd)
if ! root=$(cd "${1:-.}" 2> /dev/null && pwd); then
  echo "RESET TREE FAIL: $1 not found"
  exit 1
fi
design=$root/${DESIGN_JSON:-designs/yamdrok_bicm_base.json}
out=$here/build/reset_tree
cell_lib=${CELL_LIBS:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib}/sky130_fd_sc_hd__${SLOW_CORNER:-ss_100C_1v60}.lib
sram_libs=${SRAM_VIEWS:-$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros}/lib
mkdir -p $out
rm -f $out/design.json

if [ ! -f "$design" ]; then
  echo "RESET TREE FAIL: $design not found"
  exit 1
fi
field() {
  python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' "$design" "$1"
}
top=$(field top)

# ELABORATION
{
  echo "read_liberty -lib $cell_lib"
  for name in $(field macros); do
    echo "read_liberty -lib $sram_libs/${name}_${SRAM_CORNER:-TT_1p8V_25C}.lib"
  done
  echo "read_slang --top $top $(field files)"
  echo "hierarchy -check -top $top"
  echo "proc"
  echo "flatten"
  echo "write_json $out/design.json"
} > $out/elaborate.ys

if ! (cd "$root" && yosys -q -l $out/yosys.log -s $out/elaborate.ys > /dev/null 2>&1); then
  tail -20 $out/yosys.log
  echo "RESET TREE FAIL: yosys stopped, see $out/yosys.log"
  exit 1
fi

# TRACING
echo "RTL under $root"
python3 tests/reset_tree.py $out/design.json "$top"
