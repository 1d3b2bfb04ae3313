#!/usr/bin/env bash
# Workload at every lane count

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/lanes
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "${out}"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Build the bench against a copy of the top for each value
# The bench never overrides a parameter, so the default in the copy sets the lane count.
for lanes in 3 4 5 6; do
  echo "lanes: building LANES = ${lanes}"
  top=${out}/rop_blender_${lanes}.sv
  sed "s/parameter int LANES = 4/parameter int LANES = ${lanes}/" rtl/rop_blender.sv > "${top}"
  files=$(echo "${rtl}" | sed "s#rtl/rop_blender.sv#${top}#")
  verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module rop_blender_tb -Itb -Mdir "${out}/obj_${lanes}" \
    -o bench "${cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${cells}/asap7sc7p5t_AO_RVT_TT_201020.v" \
    sim/fakeram_256x64.v ${files} tb/rop_blender_tb.sv > "${out}/build_${lanes}.log" 2>&1

  # Run the workload
  "${out}/obj_${lanes}/bench" +test=workload +period_ns=0.941 > "${out}/workload_${lanes}.log" 2>&1 || true
  busy=$(awk '/^FIGURE lane_busy_pct/ {print $3}' "${out}/workload_${lanes}.log")
  rate=$(awk '/^FIGURE pixel_targets_per_cycle/ {print $3}' "${out}/workload_${lanes}.log")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "${out}/workload_${lanes}.log" | tail -1)
  echo "lanes: LANES = ${lanes}: lane_busy_pct ${busy:-missing}, pixel_targets_per_cycle ${rate:-missing}, ${verdict}"
done
