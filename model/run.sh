#!/bin/bash
# Check the protocol models with rumur
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
limit=600
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (apt-get install rumur)"
  exit 1
fi

# name, model, expected result, threads, constants
# The expected result is "pass" or a piece of the first error that rumur must report.
runs=(
  # migration protocol, stepping B0
  "migration-b0|migration|pass|2|"
  "migration-b0-three-commands|migration|pass|3|COMMANDS=3 REQUESTS=1 FAULTS=0"
  "migration-b0-three-credits|migration|pass|2|CREDITS=3 REQUESTS=1"
  # the two A0 errata, each alone and with no resets, faults or extra requests
  "migration-a0-credits|migration|deadlock|1|B0_CREDIT_RULE=false RESETS=0 FAULTS=0 REQUESTS=0"
  "migration-a0-sent-write|migration|a write applied after the read is lost|1|B0_SENT_HOLD=false RESETS=0 FAULTS=0 COMMANDS=1 REQUESTS=1"
  # the specification as written, where the model needed a decision
  "migration-beat1-timeout-nack|migration|answer reached an entry that waits for none|1|NACK_ON_BEAT1_TIMEOUT=true"
  "migration-narrow-busy-count|migration|counted|1|WIDE_BUSY_RESET=false"
  # one epoch, so that a core reset brings it back as four do in the design
  "migration-epoch-comes-back|migration|pass|2|EPOCHS=1"
  "migration-epoch-no-records|migration|answer reached an entry that waits for none|1|EPOCHS=1 RESET_RECORDS=false"
  # a power-up reset of one die, with one epoch so that it brings the epoch straight back
  "migration-power-up|migration|pass|2|EPOCHS=1 POWER_UPS=1 RESETS=0"
  "migration-power-up-clears-records|migration|answer reached an entry that waits for none|1|EPOCHS=1 POWER_UPS=1 RESETS=0 POWER_UP_RECORDS=false"
  # tracker pipeline
  "tracker-b0|tracker|pass|2|"
  "tracker-read-after-two-cycles|tracker|pass|2|READ_DELAY=2 ENTRIES=1"
  "tracker-a0|tracker|write applied after the read of its line|1|B0_SENT_HOLD=false"
  "tracker-read-after-one-cycle|tracker|write applied after the read of its line|1|READ_DELAY=1"
  "tracker-read-ignores-passes|tracker|write applied after the read of its line|1|READ_WAITS_FOR_PASSES=false"
  "tracker-release-in-retire-cycle|tracker|a hold points at an entry of its own line|1|RELEASE_AFTER_RETIRE=false"
)

# Generate and compile one run. A failure leaves its reason in NAME.failed.
prepare() {
  local name=$1 model=$2 threads=$3 settings=$4
  local source=$build/$name.m
  local deadlock=stuck

  rm -f "$build/$name.failed" "$build/$name"
  cp "$root/model/$model.m" "$source"
  for setting in $settings; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
    if ! grep -q "^  $constant : $value;" "$source"; then
      echo "no constant $constant" > "$build/$name.failed"
      return
    fi
  done

  # the tracker fires a rule every cycle, so its drain is checked by liveness instead
  if [ "$model" = tracker ]; then
    deadlock=off
  fi

  if ! rumur --quiet --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
         --output "$build/$name.c" "$source" > "$build/$name.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$build/$name.log" 2>&1; then
    echo "build failed, see $build/$name.log" > "$build/$name.failed"
  fi
}

# The generated C takes up to a minute to compile, so two compile at once.
for run in "${runs[@]}"; do
  IFS='|' read -r name model expect threads settings <<< "$run"
  if [ "$(jobs -rp | wc -l)" -ge 2 ]; then
    wait -n
  fi
  prepare "$name" "$model" "$threads" "$settings" &
done
wait

failures=0
printf '%-32s %-9s %10s %8s  %s\n' run result states seconds note
for run in "${runs[@]}"; do
  IFS='|' read -r name model expect threads settings <<< "$run"
  output=$build/$name.out
  states=-
  seconds=-

  if [ -f "$build/$name.failed" ]; then
    result=FAIL
    note=$(cat "$build/$name.failed")
  else
    start=$(date +%s%N)
    timeout "$limit" "$build/$name" > "$output" 2>&1
    rc=$?
    seconds=$(( ($(date +%s%N) - start) / 1000000000 ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$output" | tail -1)
    error=$(sed -n '/error trace for the error/{n;n;p;q}' "$output" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]* //')
    if [ $rc -eq 124 ]; then
      result=FAIL
      note="timed out after $limit s"
    elif [ "$expect" = pass ]; then
      if [ $rc -eq 0 ] && grep -q 'No error found' "$output"; then
        result=pass
        note=$(sed -n 's/^[[:space:]]*cover "\(two homes at quiescence\|answer lost to a reset of the other die\)" hit \([0-9]*\) times/\1 in \2 states/p' "$output" \
               | paste -sd ';' | sed 's/;/, /g')
      else
        result=FAIL
        note=${error:-$(grep -m1 'not hit' "$output" | sed 's/^[[:space:]]*//')}
      fi
    elif [ $rc -ne 0 ] && [[ "$error" == *"$expect"* ]]; then
      result=expected
      note="$error, trace of $(grep -c '^Rule .* fired' "$output") steps"
    else
      result=FAIL
      note="expected \"$expect\", got \"${error:-no error}\""
    fi
  fi

  if [ "$result" = FAIL ]; then
    failures=$((failures + 1))
  fi
  printf '%-32s %-9s %10s %8s  %s\n' "$name" "$result" "${states:--}" "$seconds" "$note"
done

if [ $failures -gt 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
echo "all model runs gave their expected result"
