#!/usr/bin/env bash
# Synthesized cells of top units, each synthesized alone as the top would be
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${MSD_UNIT_WORK:-$project/build/unit_cells}
jobs=${MSD_UNIT_JOBS:-2}

units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(msd_vec_derive msd_dispatch msd_cost msd_intake msd_regs msd_reg_port
         msd_dec_out msd_reset msd_src_loader msd_src_read msd_ref_loader)
fi

# Same cell exclusions as the project's flow runs
dont_use=$(sed -n 's/^DONT_USE *:= *//p' "$project/Makefile")

# One synthesis per unit, with the top's settings and the unit as its top
synthesize() {
  local unit=$1
  local config=$work/config/$unit.mk
  mkdir -p "$work/config"
  cat > "$config" <<EOF
include $project/flow/msd_top/config.mk
export DESIGN_NAME     = $unit
export DESIGN_NICKNAME = $unit
EOF
  make -s -f "$flow_home/Makefile" PROJECT="$project" WORK_HOME="$work" \
    NUM_CORES=1 OPENROAD_THREADS=1 DONT_USE_CELLS="$dont_use" \
    DESIGN_CONFIG="$config" "$work/results/asap7/$unit/base/1_2_yosys.v" \
    > "$work/$unit.log" 2>&1 || { echo "synthesis of $unit failed, see $work/$unit.log" >&2; return 1; }
}

mkdir -p "$work"
failed=0
running=0
for unit in "${units[@]}"; do
  synthesize "$unit" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n || failed=1
    running=$((running - 1))
  fi
done
while [ $running -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done

# Cells from the statistics report, buffers and tie cells aside
total=0
printf '%-18s %8s %8s %8s\n' unit cells flops buffers
for unit in "${units[@]}"; do
  stat=$work/reports/asap7/$unit/base/synth_stat.txt
  if [ ! -f "$stat" ]; then
    printf '%-18s %8s\n' "$unit" failed
    failed=1
    continue
  fi
  read -r cells flops buffers < <(awk '
    $3 ~ /_ASAP7_75t_/ {
      if ($3 ~ /^(BUF|TIE)/) { buffers += $1 } else { cells += $1 }
      if ($3 ~ /^(DFF|SDF|ASYNC_DFF)/) { flops += $1 }
    }
    END { printf "%d %d %d\n", cells, flops, buffers }' "$stat")
  printf '%-18s %8d %8d %8d\n' "$unit" "$cells" "$flops" "$buffers"
  total=$((total + cells))
done
printf '%-18s %8d\n' total "$total"
exit $failed
