#!/bin/sh
# Builds the top testbench with the abort monitor and the power window bound in
# usage: bench_build.sh OUT_DIR [PATCH]
set -eu
out=$(mkdir -p "$1" && cd "$1" && pwd)
patch_file=${2:-}

# A patch is applied to a copy of the sources, never to the checkout
root=.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || { echo "FAIL patch $patch_file is missing"; exit 1; }
  rm -rf "$out/src"
  mkdir -p "$out/src"
  cp -r rtl tb designs "$out/src/"
  patch -s -p1 -d "$out/src" < "$patch_file" || { echo "FAIL patch $patch_file does not apply"; exit 1; }
  root=$out/src
fi

cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/msd_top.json"))["bench"]["files"]))')
for file in $files; do
  [ -f "$file" ] || { echo "FAIL bench file $file is missing"; exit 1; }
done

# The bind files go last, so that the modules they bind into are known
verilator --binary --timing --trace-saif --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Irtl/common -Irtl/tile -Irtl/top -Itb -Itb/cells \
  --top-module msd_tb --Mdir "$out/obj" -o bench -j 4 \
  --output-split 20000 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $files tb/latency/msd_abort_monitor.sv tb/power/msd_power_window.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "FAIL bench build, see $out/build.log"
  exit 1
}
echo "bench built in $out/obj/bench"
