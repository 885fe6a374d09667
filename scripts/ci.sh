#!/usr/bin/env bash
# The checks of every landing: sign-off's function group at each level, the
# out-lane through global placement with its floorplan check, and the early
# constraint check at every level. Every step runs; the script fails if any did.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=4
passed=0

# Yosys 0.69's threaded opt_clean crashes (a log assertion in a worker thread)
# on the flattened top that the mutant check reads; one thread reads it.
export YOSYS_MAX_THREADS=1
failed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name: ok ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
    failed+=("$name")
  fi
}

# sign-off's own verdict, which fails only on an unlisted miss
verdict() {
  local config=$1
  shift
  signoff run "$config" -j "$jobs" "$@"
}

step lock signoff lock

# function group: design, bench, coverage and mutants
# The RTL is frozen, so coverage is held at every landing. The three levels
# run side by side, four cores each, and their logs are shown in turn.
finish() {
  local pid=$1 log=$2
  local status=0
  wait "$pid" || status=$?
  cat "$log"
  return $status
}

mkdir -p build/ci
declare -A function_pid
for level in lmu_out_lane lmu_inbound lmu_top; do
  verdict signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/ci/$level.function \
    > build/ci/$level.function.log 2>&1 &
  function_pid[$level]=$!
done

# flow checks, beside the function group
# They run one after the other in a background shell, which writes each
# step's verdict to a status file, since its counters don't reach this shell.
flow_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "=== $name: ok ($((SECONDS - start)) s)"
    echo "ok $name" >> build/ci/flow.status
  else
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
    echo "FAILED $name" >> build/ci/flow.status
  fi
}

flow_checks() {
  # out-lane through global placement, then its floorplan and scan targets
  flow_step "lane global placement" make -f flow/flow.mk LEVEL=lmu_out_lane gpl
  flow_step "lane floorplan check" make -f flow/flow.mk LEVEL=lmu_out_lane gpl-check
  flow_step "floorplan check fails on a broken case" make -f flow/flow.mk LEVEL=lmu_out_lane gpl-check-case

  # constraints of every level before routing
  flow_step "early lmu_out_lane" verdict signoff/lmu_out_lane.toml --early build/lmu_out_lane/3_gpl.odb --out build/ci/lmu_out_lane.early
  flow_step "synth lmu_inbound" make -f flow/flow.mk LEVEL=lmu_inbound synth
  flow_step "early lmu_inbound" verdict signoff/lmu_inbound.toml --early build/lmu_inbound/1_synth.v --out build/ci/lmu_inbound.early
  flow_step "synth lmu_top" make -f flow/flow.mk LEVEL=lmu_top synth
  flow_step "early lmu_top" verdict signoff/lmu_top.toml --early build/lmu_top/1_synth.v --out build/ci/lmu_top.early

  # hand-off collection on a broken build folder
  flow_step "hand-off fails on a broken case" make handoff-case
}

rm -f build/ci/flow.status
flow_checks > build/ci/flow.log 2>&1 &
flow_pid=$!

for level in lmu_out_lane lmu_inbound lmu_top; do
  step "function $level" finish "${function_pid[$level]}" build/ci/$level.function.log
done

wait "$flow_pid"
cat build/ci/flow.log
expected=9
counted=0
if [ -f build/ci/flow.status ]; then
  while read -r verdict_word name; do
    counted=$((counted + 1))
    if [ "$verdict_word" = ok ]; then
      passed=$((passed + 1))
    else
      failed+=("$name")
    fi
  done < build/ci/flow.status
fi
if [ "$counted" -ne "$expected" ]; then
  echo "=== flow checks: $counted of $expected steps reported"
  failed+=("flow checks incomplete")
fi

echo
echo "CI: ${passed} passed, ${#failed[@]} failed"
if [ ${#failed[@]} -eq 0 ]; then
  echo "CI: all steps passed"
  exit 0
fi
echo "CI: failed steps: ${failed[*]}"
exit 1
