#!/usr/bin/env bash
# Murphi model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
threads=4
limit=300
mkdir -p "$out/faults"
out=$(cd "$out" && pwd)
status=0
what=${1:-all}

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (apt-get install rumur)"
    exit 1
  fi
done

# Build one verifier from a model with its constants set
build() {
  local model=$1 name=$2 fault=$3 checks=$4 change=${5:-}
  sed -e "s/^  FAULT : 0;/  FAULT : $fault;/" \
      -e "s/^  CHECKS : 2;/  CHECKS : $checks;/" \
      ${change:+-e "$change"} \
      "$here/$model.m" > "$out/$name.m"
  rumur --quiet --threads $threads --deadlock-detection off --colour off \
    --output "$out/$name.c" "$out/$name.m" &&
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Keep the result lines of a verifier log
summary() {
  grep -v -E 'states explored in|liveness constraints proved|constraints remaining' "$1" |
    sed -n '/^Status:/,$p' | grep -v '^=*$'
}

# Run the full model, which must pass
check() {
  local model=$1
  local log=$out/$model.log
  echo "model $model: building"
  if ! build "$model" "$model" 0 2; then
    echo "FAIL: $model does not build"
    return 1
  fi
  echo "model $model: running (limit ${limit} s, $threads threads)"
  timeout $limit "$out/$model" > "$log" 2>&1
  local rc=$?
  {
    echo "Model $model, FAULT 0, CHECKS 2, exit code $rc"
    summary "$log"
  } > "$out/$model.txt"
  if [ $rc -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL: $model (exit code $rc, see $log)"
    return 1
  fi
  echo "model $model: passed, $(grep -E 'states, .* rules fired' "$log" | sed 's/^\s*//')"
}

# Run a seeded fault, which must fail with the expected message
seeded() {
  local model=$1 case=$2 fault=$3 checks=$4 expect=$5 change=${6:-}
  local name=${model}_$case
  local log=$out/faults/$name.txt
  if ! build "$model" "faults/$name" "$fault" "$checks" "$change"; then
    echo "FAIL: $name does not build"
    return 1
  fi
  timeout $limit "$out/faults/$name" > "$log" 2>&1
  local rc=$?
  if [ $rc -eq 124 ]; then
    echo "FAIL: $name ran past ${limit} s"
    return 1
  fi
  if [ $rc -eq 0 ] || ! grep -q -F "$expect" "$log"; then
    echo "FAIL: $name did not fail with \"$expect\" (exit code $rc)"
    return 1
  fi
  local steps
  steps=$(grep -c -E '^(Rule|Startstate) ' "$log")
  echo "fault $name (FAULT $fault, CHECKS $checks): failed as expected, \"$expect\", trace of $steps steps"
}

# Pipeline model
if [ "$what" != commit ]; then
if check pipeline; then
  touch "$out/pipeline.done"
else
  rm -f "$out/pipeline.done"
  status=1
fi

# Pipeline faults
{
  echo
  echo "Seeded faults, each must fail:"
  seeded pipeline no_merge 1 2 "merged other pixel is not the newest"
  seeded pipeline no_merge_count 1 0 "stored versions equal the operations applied"
  seeded pipeline no_b3_hazard 2 2 "group reads a stale version of its own pixel"
  seeded pipeline no_b3_hazard_order 2 1 "writes of one pixel out of acceptance order"
  seeded pipeline self_compare 3 2 "a group never stalls more than six consecutive cycles"
  seeded pipeline self_compare_liveness 3 0 "every item is eventually written"
  seeded pipeline no_bank_conflict 4 2 "bank read and written in one cycle"
  seeded pipeline short_history 5 2 "merged other pixel is not the newest"
  seeded pipeline command_early 6 2 "misses an earlier blend"
  seeded pipeline stall_bound_five 0 2 "a group never stalls more than" "s/^  STALL_LIMIT : 6;/  STALL_LIMIT : 5;/"
} 2>&1 | tee -a "$out/pipeline.txt" | tee "$out/pipeline_faults.log"
if grep -q '^FAIL' "$out/pipeline_faults.log"; then
  status=1
fi
fi

# Commit model
if [ "$what" = pipeline ]; then
  :
elif [ -f "$here/commit.m" ]; then
  if ! check commit; then
    status=1
  fi
  {
    echo
    echo "Seeded faults, each must fail:"
    seeded commit copy_without_idle 1 2 "beat accepted before the copy uses the new copy"
    seeded commit shadow_write_while_pending 2 2 "shadow changes while the core may copy it"
    seeded commit reset_keeps_acknowledge 3 2 "acknowledge without a request"
    seeded commit reset_keeps_acknowledge_liveness 3 0 "handshake returns to idle" "s/^  APB_RESET : true;/  APB_RESET : false;/"
    seeded commit early_acknowledge 4 2 "pending cleared without a completed copy"
    seeded commit shadow_reset 5 2 "active copy mixes shadow generations"
    seeded commit free_clocks 0 2 "shadow changes while the core may copy it" "s/^  FAST_CORE : true;/  FAST_CORE : false;/"
  } 2>&1 | tee -a "$out/commit.txt" | tee "$out/commit_faults.log"
  if grep -q '^FAIL' "$out/commit_faults.log"; then
    status=1
  fi
else
  echo "FAIL: commit.m is missing"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "models: all runs as expected"
else
  echo "models: FAILED"
fi
exit $status
