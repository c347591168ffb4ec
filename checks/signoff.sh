#!/usr/bin/env bash
# Whole sign-off from the sources, outside CI: both levels built to GDS and
# their hand-off views, the sign-off command on the matcher and then on the
# top, and the project's own checks. Every step runs; the script fails if
# any step failed, and the sign-off verdicts are printed at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
# RECORD=1 writes each whole run's figures to runs/signoff.csv
record=()
[[ "${RECORD:-0}" == 1 ]] && record=(--record)
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# The level's whole run; only SIGNOFF PASS passes the step
signoff_level() {
  local level="$1"
  local log="build/signoff/$level.log"
  mkdir -p build/signoff
  signoff run "signoff/$level.toml" -j "$threads" "${record[@]}" | tee "$log"
  [[ "$(tail -n 1 "$log")" == "SIGNOFF PASS"* ]]
}

step views make views THREADS="$threads"
step signoff-matcher signoff_level tme_matcher
step signoff-top signoff_level tme_top
step scan-shift make check-scan
step scan-selftest make check-scan-selftest
step four-state make check-fourstate
step four-state-selftest make check-fourstate-selftest
step flat-timing make flat-timing
step audit make check-audit
step audit-selftest make check-audit-selftest
step floorplan-targets make check-floorplan check-floorplan-top
step floorplan-selftest make check-floorplan-selftest

for level in tme_matcher tme_top; do
  log="build/signoff/$level.log"
  echo "$level: $( [[ -f $log ]] && tail -n 1 "$log" || echo "no sign-off log")"
done
echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
