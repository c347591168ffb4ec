#!/usr/bin/env bash
# Model check of the matching rules and the matcher pipeline (make model)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "MODEL FAIL: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out"

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the error message that the run must stop on.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m log=$out/$name.log
  cp "$here/$model" "$source"

  # Every override must hit exactly one constant line.
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant: [0-9]*;" "$source")" != 1 ]; then
      echo "MODEL FAIL $name: no single constant $constant in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
  done

  local deadlock=stuttering
  case $model in
    tme_matcher_pipeline.m) deadlock=off ;;
  esac
  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
         --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "MODEL FAIL $name: generation or compile failed, see $out/$name.gen.log and $name.cc.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status=0
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1 || true)
  states=${states:-?}

  local found=""
  if grep -q 'error trace for the error' "$log"; then
    found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
  fi

  if [ "$status" = 124 ]; then
    echo "MODEL FAIL $name: time-out after ${limit}s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
      echo "model ok   $name: no error, $states states, ${seconds}s"
    else
      echo "MODEL FAIL $name: ${found:-exit status $status}, see $log"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" != 0 ] && [ "$found" = "$expect" ]; then
      echo "model ok   $name: stops on \"$found\" as it must, $states states, ${seconds}s"
    else
      echo "MODEL FAIL $name: expected \"$expect\", got \"${found:-exit status $status}\", see $log"
      failures=$((failures + 1))
    fi
  fi
}

# Matching rules
check rules tme_match_rules.m pass
check rules_bug1 tme_match_rules.m "completion names an entry that its list does not hold" BUG=1
check rules_bug2 tme_match_rules.m "completion names an entry that its list does not hold" BUG=2
check rules_bug3 tme_match_rules.m "completion differs from the reference" BUG=3

# Pipeline
check pipeline tme_matcher_pipeline.m pass
check pipeline_bug1 tme_matcher_pipeline.m "completion takes an in-flight request that is not stored" BUG=1
check pipeline_bug2 tme_matcher_pipeline.m "completion takes an in-flight request that is not stored" BUG=2
check pipeline_bug3 tme_matcher_pipeline.m "resolve takes an entry whose key does not match" BUG=3

# Pipeline reachability: each probe stops the run where its case first occurs
check probe_compaction tme_matcher_pipeline.m "probe: compaction" PROBE=1
check probe_walk tme_matcher_pipeline.m "probe: walk read" PROBE=2
check probe_in_flight tme_matcher_pipeline.m "probe: in-flight take" PROBE=3
check probe_overflow tme_matcher_pipeline.m "probe: overflow" PROBE=4
check probe_head_advance tme_matcher_pipeline.m "probe: next register moved up" PROBE=5
check probe_taken tme_matcher_pipeline.m "probe: take refused by the taken bit" PROBE=6
check probe_freed_row tme_matcher_pipeline.m "probe: row freed under held compare bits" PROBE=7

if [ "$failures" != 0 ]; then
  echo "MODEL FAIL: $failures check(s) failed"
  exit 1
fi
echo "MODEL PASS"
