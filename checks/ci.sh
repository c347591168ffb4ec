#!/usr/bin/env bash
# The test command. Its lanes run side by side, every step runs, and the
# script fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# Sign-off's function run of the top starts at once, beside two make lanes
# of four cores because layout and synthesis pin four, with THREADS jobs.
# The matcher's follows the make lanes with THREADS jobs.
threads="${THREADS:-7}"
top_threads=$threads
lane_threads=4
steps=build/ci/steps
rm -rf "$steps"
mkdir -p "$steps"

# Output, one block at a time
say() {
  { flock 9; cat; } 9>> "$steps/output.lock"
}

# Each step writes its own log, printed whole when the step ends, and a
# result file: verdict, start and length in seconds
step() {
  local name="$1"
  shift
  local start=$SECONDS verdict=FAILED
  echo "=== $name: started at $start s" | say
  "$@" > "$steps/$name.log" 2>&1 && verdict=passed
  echo "$verdict $start $((SECONDS - start))" > "$steps/$name.result"
  { echo "=== $name: $*"; cat "$steps/$name.log"; echo "=== $name: $verdict in $((SECONDS - start)) s"; } | say
}

passed() {
  [[ "$(cut -d ' ' -f 1 "$steps/$1.result" 2>/dev/null)" == passed ]]
}

signoff_only() {
  local config="$1" only="$2" out="$3" jobs="${4:-$threads}"
  signoff run "$config" --only "$only" --out "$out" -j "$jobs" | tee "$out.log"
  local verdict
  verdict="$(tail -n 1 "$out.log")"
  [[ "$verdict" =~ ^SIGNOFF\ (PARTIAL|PASS|OPEN) ]]
}

# Every call of make rewrites each hash file that its goals reach, and two
# makes that rewrite one file at once can lose it or give it a new date,
# which rebuilds everything after it. Makes that run side by side therefore
# get the hash files behind targets already built as -o options, and leave
# them alone.
built() {
  make -n "$@" 2>/dev/null | grep -o '[^ ]*/hash/[a-z0-9_]*\.sha' | sort -u | sed -e 's/^/-o /'
}
keep_place=()
keep_views=()

# Checks on the placed matcher, then its GDS and audit once its views are
# built
checks_lane() {
  step matcher-equivalence make "${keep_place[@]}" equivalence-matcher THREADS=$lane_threads
  step floorplan-targets make "${keep_place[@]}" check-floorplan
  step floorplan-selftest make "${keep_place[@]}" check-floorplan-selftest
  step matcher-early make "${keep_place[@]}" early-matcher THREADS=$lane_threads

  while [[ ! -e "$steps/matcher-views.result" ]]; do sleep 5; done
  keep_views=("${keep_place[@]}")
  passed matcher-views && keep_views=($(built views-matcher))
  step matcher-gds make "${keep_views[@]}" gds-matcher
  step matcher-audit make "${keep_views[@]}" check-audit-matcher
  step checkers make check-checkers CHECKERS_THREADS=$lane_threads
  step checkers-selftest make check-checkers-selftest CHECKERS_THREADS=$lane_threads
}

# The matcher's route, ECO and views, then the top's synthesis and early
# check. Without a placed matcher the lanes would build it side by side, so
# the steps then run one after the other.
layout_lane() {
  step library make lib
  step audit-selftest make check-audit-selftest
  step matcher-place make place-matcher THREADS=$lane_threads
  if ! passed library || ! passed matcher-place; then
    step matcher-views make views-matcher THREADS=$lane_threads
    checks_lane
    step top-early make early-top THREADS=$lane_threads
    return
  fi

  keep_place=($(built place-matcher))
  checks_lane &
  local checks=$!
  step matcher-views make "${keep_place[@]}" views-matcher THREADS=$lane_threads
  if passed matcher-views; then
    step top-early make $(built views-matcher) early-top THREADS=$lane_threads
    wait "$checks"
  else
    wait "$checks"
    step top-early make "${keep_place[@]}" early-top THREADS=$lane_threads
  fi
}

# The released function: release 1.3.1's patched copy of the RTL, model
# and bench, with its core-reset tests seen to fail on release 1.3's RTL.
# Releases 1.3 and earlier stand signed off at their own commits.
eco_lane() {
  step eco-1-3-1-sources make eco-1-3-1-sources
  step eco131-bench make check-eco131-bench
  step eco131-bench-selftest make check-eco131-bench-selftest
  step top-function signoff_only signoff/tme_top_1_3_1.toml lock,design,bench,mutants,coverage build/ci/top_function "$top_threads"
}

# Function checks on the RTL
eco_lane &
eco=$!
layout_lane
step matcher-function signoff_only signoff/tme_matcher_1_2.toml lock,design,bench,mutants,coverage build/ci/matcher_function
wait "$eco"

names=(matcher-function eco-1-3-1-sources eco131-bench eco131-bench-selftest top-function library audit-selftest matcher-place matcher-equivalence
  floorplan-targets floorplan-selftest matcher-early matcher-views matcher-gds matcher-audit top-early
  checkers checkers-selftest)
passed=0
failed=0
failures=()
printf '%-22s %-8s %8s %8s\n' step verdict start seconds
for name in "${names[@]}"; do
  verdict="not run" start="" length=""
  [[ -e "$steps/$name.result" ]] && read -r verdict start length < "$steps/$name.result"
  printf '%-22s %-8s %8s %8s\n' "$name" "$verdict" "$start" "$length"
  if passed "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
