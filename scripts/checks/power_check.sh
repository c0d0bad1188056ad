#!/bin/sh
# Idle, partial-load and full-load standard-cell power of both levels
# usage: power_check.sh BENCH TILE_ODB TOP_ODB OUT_DIR [TILE_SPEF TOP_SPEF]
# MSD_IDLE_CASE names another case for the idle run (default idle)
set -eu
bench=$1
tile_odb=$2
top_odb=$3
out=$4
tile_spef=${5:-}
top_spef=${6:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
here=$(dirname "$0")
mkdir -p "$out"
rm -f "$out/windows.txt"

for file in "$bench" "$tile_odb" "$top_odb"; do
  [ -f "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done

# Netlists with the databases' own instance names
MSD_ODB=$tile_odb MSD_NETLIST=$out/msd_tile.v openroad -exit -no_init "$here/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
MSD_ODB=$top_odb MSD_NETLIST=$out/msd_top.v openroad -exit -no_init "$here/write_netlist.tcl" >> "$out/write_netlist.log" 2>&1

tiles=""
tile_activity=""
top_activity=""
for run in idle partial workload; do
  case_name=$run
  [ $run = idle ] && case_name=${MSD_IDLE_CASE:-idle}

  # First pass finds the window
  $bench +verilator+seed+1 +test=$run +case=$case_name +period_ns=1 > "$out/$run.window.log" 2>&1 || true
  grep -q "^BENCH PASS" "$out/$run.window.log" || { echo "FAIL bench run $run does not pass, see $out/$run.window.log"; exit 1; }
  if [ $run = idle ]; then
    from=$(awk '$1 == "FIGURE" && $2 == "idle_start_ns" { print $3 }' "$out/$run.window.log")
    to=$(awk '$1 == "FIGURE" && $2 == "idle_end_ns" { print $3 }' "$out/$run.window.log")
  else
    from=$(awk '$1 == "POWER" && $2 == "first_beat_ns" { print $3 }' "$out/$run.window.log")
    to=$(awk '$1 == "POWER" && $2 == "decision_ns" { value = $3 } END { print value }' "$out/$run.window.log")
  fi
  [ -n "$from" ] && [ -n "$to" ] || { echo "FAIL no window in the $run run"; exit 1; }

  # Second pass dumps the window
  rm -f "$out/$run.saif"
  $bench +verilator+seed+1 +test=$run +case=$case_name +period_ns=1 \
    +power_saif="$out/$run.saif" +power_from_ns=$from +power_to_ns=$to > "$out/$run.dump.log" 2>&1 || true
  # The idle run ends by itself at the window's end, which the bench prints rounded
  duration=$(head -20 "$out/$run.saif" 2>/dev/null | awk '$1 == "(DURATION" { print $2 + 0 }')
  if grep -q "ERROR" "$out/$run.dump.log" || ! grep -q "^POWER dump_from_ns" "$out/$run.dump.log" \
     || [ -z "$duration" ] || [ "$(python3 -c "print($duration < 1000 * ($to - 2))")" = True ]; then
    echo "FAIL dump of the $run run ends early or is missing, see $out/$run.dump.log"
    exit 1
  fi
  to=$(python3 -c "print($duration / 1000)")
  window=$(python3 -c "print($to - $from)")
  echo "$run: window $from to $to ns ($window ns)"
  echo "$run $from $to" >> "$out/windows.txt"

  maps=""
  for index in 0 1 2 3 4 5 6 7 8 9 10 11; do
    maps="$maps --map msd_tb.dut.u_tile_$index=$out/$run.u_tile_$index.tcl"
    tile_activity="$tile_activity $run:u_tile_$index $out/$run.u_tile_$index.tcl"
  done
  python3 "$here/saif_activity.py" --saif "$out/$run.saif" --netlist "$out/msd_tile.v" --module msd_tile \
    --window-ns "$window" --platform "$platform" $maps > "$out/$run.tile_activity.log"
  python3 "$here/saif_activity.py" --saif "$out/$run.saif" --netlist "$out/msd_top.v" --module msd_top \
    --window-ns "$window" --platform "$platform" --map "msd_tb.dut=$out/$run.top.tcl" > "$out/$run.top_activity.log"
  top_activity="$top_activity $run:top $out/$run.top.tcl"
done

MSD_ODB=$tile_odb MSD_SPEF=$tile_spef MSD_ACTIVITY=$tile_activity MSD_RESULTS=$out/tile_power.txt \
  openroad -exit -no_init -threads 4 "$here/power.tcl" > "$out/tile_power.log" 2>&1 || {
  tail -5 "$out/tile_power.log"; echo "FAIL tile power, see $out/tile_power.log"; exit 1; }
MSD_ODB=$top_odb MSD_SPEF=$top_spef MSD_ACTIVITY=$top_activity MSD_RESULTS=$out/top_power.txt \
  openroad -exit -no_init -threads 4 "$here/power.tcl" > "$out/top_power.log" 2>&1 || {
  tail -5 "$out/top_power.log"; echo "FAIL top power, see $out/top_power.log"; exit 1; }

python3 "$here/power_figures.py" --tile "$out/tile_power.txt" --top "$out/top_power.txt" \
  --partial-saif "$out/partial.saif" --windows "$out/windows.txt"
