#!/usr/bin/env bash
# Lane count sweep

set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/lanes}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("${cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${cells}/asap7sc7p5t_AO_RVT_TT_201020.v")
mkdir -p "${out}"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
failed=()
summary=()

model_args=()
for model in "${models[@]}"; do
  [ -f "${model}" ] || { echo "lanes: kit cell model ${model} missing"; exit 1; }
  model_args+=(-v "${model}")
done

# Read one figure of a log, or nothing
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name {value = $3} END {print value}' "$1"
}

# Take a run's verdict from its exit code and its last line
verdict() {
  if [ "$2" = 0 ] && [ "$(tail -n 1 "$1")" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$1"; then
    echo PASS
  else
    echo FAIL
  fi
}

for lanes in 3 4 5 6; do
  echo "lanes: LANES = ${lanes}: building the top"

  # Copy the top with another default, since the bench never overrides a parameter
  top=${out}/rop_blender_${lanes}.sv
  sed "s/parameter int LANES = 4\b/parameter int LANES = ${lanes}/" rtl/rop_blender.sv > "${top}"
  if ! grep -q "parameter int LANES = ${lanes}\b" "${top}"; then
    echo "lanes: LANES = ${lanes}: the default of LANES in rtl/rop_blender.sv was not found"
    failed+=("${lanes}")
    summary+=("LANES = ${lanes}: top not built, FAIL")
    continue
  fi
  files=${rtl/rtl\/rop_blender.sv/${top}}

  # Run the workload and the quad rate, each with the lane count that the ID must read
  for run in workload quad_rate; do
    echo "lanes: LANES = ${lanes}: running ${run}"
    poppy sim --top rop_blender_tb --seed 1 --threads 1 --build-threads 4 --timescale 1ns/1ps -Itb \
      -nospecify "${model_args[@]}" sim/fakeram_256x64.v ${files} tb/rop_blender_tb.sv \
      +test=${run} +lanes=${lanes} +period_ns=0.941 > "${out}/${run}_${lanes}.log" 2>&1
    echo $? > "${out}/${run}_${lanes}.status"
  done

  workload_log=${out}/workload_${lanes}.log
  quad_log=${out}/quad_rate_${lanes}.log
  busy=$(figure "${workload_log}" lane_busy_pct)
  rate=$(figure "${workload_log}" pixel_targets_per_cycle)
  cycles=$(figure "${quad_log}" quad_cycles)
  expected=$(figure "${quad_log}" quad_cycles_expected)
  workload=$(verdict "${workload_log}" "$(cat "${out}/workload_${lanes}.status")")
  quad=$(verdict "${quad_log}" "$(cat "${out}/quad_rate_${lanes}.status")")

  # A missing figure fails the value as surely as a failed run
  if [ -z "${busy}" ] || [ -z "${rate}" ]; then workload=FAIL; fi
  if [ -z "${cycles}" ] || [ -z "${expected}" ]; then quad=FAIL; fi
  line="LANES = ${lanes}: lane_busy_pct ${busy:-missing}, pixel_targets_per_cycle ${rate:-missing}, workload ${workload}"
  line+=", quad cycles ${cycles:-missing} against ${expected:-missing}, quad_rate ${quad}"
  if [ "${workload}" = PASS ] && [ "${quad}" = PASS ]; then
    line+=", PASS"
  else
    line+=", FAIL"
    failed+=("${lanes}")
    grep -E "^ERROR" "${workload_log}" "${quad_log}" | head -n 5 | sed "s/^/lanes:   /"
  fi
  echo "lanes: ${line}"
  summary+=("${line}")
done

echo "lanes: summary"
printf 'lanes: %s\n' "${summary[@]}"
if [ ${#failed[@]} -gt 0 ]; then
  echo "lanes: FAIL at LANES = ${failed[*]}"
  exit 1
fi
echo "lanes: PASS at every LANES"
