#!/bin/sh
# Four-state Icarus run of the netlists: no control output unknown after reset
# usage: fourstate_check.sh TILE_NETLIST TOP_NETLIST OUT_DIR
set -eu
tile=$1
top=$2
out=$3
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"
rm -f "$out/sim.vvp" "$out/sim.log"

for file in "$tile" "$top" tb/fourstate/ICGx1_ASAP7_75t_R.v tb/fakeram_256x128.sv tb/fourstate/msd_fourstate_tb.sv; do
  [ -f "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done

# Cell models from the kit's Liberty functions. The clock gate has no
# function there, so its model is our own.
: > "$out/cells.ys"
for lib in "$libs"/*_TT_*; do
  case $lib in *SRAM*|*FAKE*) continue ;; esac
  echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib" >> "$out/cells.ys"
done
echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || { echo "FAIL cell models, see $out/cells.log"; exit 1; }
if grep -q "^module ICGx1_ASAP7_75t_R" "$out/cells.v"; then
  echo "FAIL the Liberty now models ICGx1_ASAP7_75t_R, which our own model would duplicate"
  exit 1
fi

iverilog -g2012 -s msd_fourstate_tb -o "$out/sim.vvp" "$out/cells.v" tb/fourstate/ICGx1_ASAP7_75t_R.v \
  tb/fakeram_256x128.sv "$tile" "$top" tb/fourstate/msd_fourstate_tb.sv > "$out/compile.log" 2>&1 || {
  tail -5 "$out/compile.log"; echo "FAIL netlist compile, see $out/compile.log"; exit 1; }
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || true

grep "^ERROR\|^after\|^FIGURE" "$out/sim.log" | head -15
if grep -q "^FOURSTATE PASS" "$out/sim.log" && ! grep -q "^ERROR" "$out/sim.log"; then
  echo "PASS every control output is 0 or 1 from reset through the idle cycles"
  exit 0
fi
echo "FAIL a control output is unknown, or the run did not finish, see $out/sim.log"
exit 1
