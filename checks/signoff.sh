#!/usr/bin/env bash
# Whole sign-off from the sources, outside CI: both levels built to GDS and
# their hand-off views, the sign-off command on the matcher and then on the
# top, and the project's own checks beside them. Every step runs; the script
# fails if any step failed, and the sign-off verdicts are printed at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
# RECORD=1 writes each whole run's figures to runs/signoff.csv
record=()
[[ "${RECORD:-0}" == 1 ]] && record=(--record)
steps=build/signoff/steps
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

# The level's whole run; only SIGNOFF PASS passes the step
signoff_level() {
  local level="$1"
  local log="build/signoff/$level.log"
  signoff run "signoff/$level.toml" -j "$threads" "${record[@]}" | tee "$log"
  [[ "$(tail -n 1 "$log")" == "SIGNOFF PASS"* ]]
}

# The own checks take four cores and 2.6 GB at most beside a whole run's
# THREADS. The light ones go beside the matcher's run, which needs up to
# 30 GB. Scan shift and flat timing, the heaviest, wait for the top's run,
# which needs about 18 GB.
light_checks() {
  step four-state make check-fourstate FOURSTATE_THREADS=2
  step four-state-selftest make check-fourstate-selftest FOURSTATE_THREADS=2
  step audit make check-audit
  step audit-selftest make check-audit-selftest
  step floorplan-targets make check-floorplan check-floorplan-top
  step floorplan-selftest make check-floorplan-selftest
  step checkers make check-checkers CHECKERS_THREADS=2
  step checkers-selftest make check-checkers-selftest CHECKERS_THREADS=2
}

heavy_checks() {
  step scan-shift make check-scan SCAN_THREADS=4
  step scan-selftest make check-scan-selftest SCAN_THREADS=4
  step flat-timing make flat-timing
  step flat-timing-selftest make flat-timing-selftest
  step handoff-sdc make check-handoff-sdc
  step handoff-sdc-selftest make check-handoff-sdc-selftest
  step views-readback make check-views-readback
  step views-readback-selftest make check-views-readback-selftest
}

own_checks() {
  light_checks
  while [[ ! -e "$steps/signoff-matcher.result" ]]; do sleep 10; done
  heavy_checks
}

# Only one make runs at a time, beside the sign-off runs, which build
# nothing. Without the views the own checks would rebuild layouts, so they
# then run after both runs.
step views make views THREADS="$threads"
if passed views; then
  own_checks &
  own=$!
  step signoff-matcher signoff_level tme_matcher
  step signoff-top signoff_level tme_top
  wait "$own"
else
  step signoff-matcher signoff_level tme_matcher
  step signoff-top signoff_level tme_top
  own_checks
fi

names=(views signoff-matcher signoff-top scan-shift scan-selftest four-state four-state-selftest
  flat-timing flat-timing-selftest audit audit-selftest floorplan-targets floorplan-selftest
  handoff-sdc handoff-sdc-selftest views-readback views-readback-selftest checkers checkers-selftest)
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
for level in tme_matcher tme_top; do
  log="build/signoff/$level.log"
  echo "$level: $( [[ -f $log ]] && tail -n 1 "$log" || echo "no sign-off log")"
done
echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
