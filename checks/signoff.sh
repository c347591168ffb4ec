#!/usr/bin/env bash
# Whole sign-off from the sources, outside CI: release 1.0 built to GDS, the
# 1.1 ECO on its routed top, the 1.2 spares in the routed matcher and top,
# the 1.3 metal-only ECO on the 1.2 top and the 1.3.1 one on the 1.3 top,
# every hand-off, the sign-off command on the 1.2 matcher and then on the
# 1.3.1 top, and the project's own checks of every release but 1.3 beside
# them. The sign-offs of 1.0 to 1.3 stand at those releases' commits;
# release 1.3 is built here because 1.3.1 starts from it. Every step runs;
# the script fails if any step failed, and the sign-off verdicts are
# printed at the end.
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
  local level="$1" jobs="$2"
  local log="build/signoff/$level.log"
  signoff run "signoff/$level.toml" -j "$jobs" "${record[@]}" | tee "$log"
  [[ "$(tail -n 1 "$log")" == "SIGNOFF PASS"* ]]
}

# The own checks take four cores and 2.6 GB at most beside the sign-off
# runs. The light ones go beside the matcher's run, which needs up to 30 GB.
# Scan shift and flat timing, the heaviest, wait for it to end and run
# beside the top's. Release 1.2 has the RTL of 1.1, so the four-state and
# checker runs of 1.1 are those of 1.2 too; 1.3.1 has runs of its own.
light_checks() {
  step four-state make check-fourstate FOURSTATE_THREADS=2
  step four-state-selftest make check-fourstate-selftest FOURSTATE_THREADS=2
  step audit make check-audit
  step audit-selftest make check-audit-selftest
  step floorplan-targets make check-floorplan check-floorplan-top
  step floorplan-selftest make check-floorplan-selftest
  step checkers make check-checkers CHECKERS_THREADS=2
  step checkers-selftest make check-checkers-selftest CHECKERS_THREADS=2
  step eco-bench make check-eco-bench
  step eco-bench-selftest make check-eco-bench-selftest
  step four-state-1-1 make check-fourstate-eco FOURSTATE_THREADS=2
  step audit-1-1 make check-audit-eco
  step floorplan-1-1 make check-floorplan-eco
  step checkers-1-1 make check-checkers-eco CHECKERS_THREADS=2
  step audit-1-2 make check-audit-1-2
  step floorplan-1-2 make check-floorplan-1-2
  step spares make check-spares-matcher check-spares-top
  step spares-selftest make check-spares-selftest
  step spare-scan-selftest make check-spare-scan-selftest
  step spare-floorplan-selftest make check-spare-floorplan-selftest
  step pictures-selftest make check-pictures-selftest
  step eco-1-3-1-bench make check-eco131-bench
  step eco-1-3-1-bench-selftest make check-eco131-bench-selftest
  step four-state-1-3-1 make check-fourstate-1-3-1 FOURSTATE_THREADS=2
  step checkers-1-3-1 make check-checkers-1-3-1 CHECKERS_THREADS=2
  step audit-1-3-1 make check-audit-1-3-1
  step floorplan-1-3-1 make check-floorplan-1-3-1
  step spares-1-3-1 make check-spares-1-3-1
  step spares-1-3-1-selftest make check-spares-1-3-1-selftest
  step mask-list-1-3-1 make check-mask-list-1-3-1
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
  step scan-shift-1-1 make check-scan-eco SCAN_THREADS=4
  step flat-timing-1-1 make flat-timing-eco
  step handoff-sdc-1-1 make check-handoff-sdc-eco
  step views-readback-1-1 make check-views-readback-eco
  step handoff-1-1-selftest make check-handoff-eco-selftest
  step scan-shift-1-2 make check-scan-1-2 SCAN_THREADS=4
  step flat-timing-1-2 make flat-timing-1-2
  step flat-timing-1-2-selftest make flat-timing-1-2-selftest
  step handoff-sdc-1-2 make check-handoff-sdc-1-2
  step views-readback-1-2 make check-views-readback-1-2
  step scan-shift-1-3-1 make check-scan-1-3-1 SCAN_THREADS=4
  step flat-timing-1-3-1 make flat-timing-1-3-1
  step handoff-sdc-1-3-1 make check-handoff-sdc-1-3-1
  step views-readback-1-3-1 make check-views-readback-1-3-1
}

# The patch's slack on sign-off's parasitics and the DRC windows of its
# wiring read the top's run, so they follow it. The self-test of the window
# report runs on the 1.3 top, which is built anyway.
after_top() {
  step patch-timing-signoff-1-3-1 make eco-1-3-1-signoff-timing
  step patch-windows-1-3-1 make patch-windows-1-3-1
  step patch-windows-selftest make patch-windows-selftest
}

own_checks() {
  light_checks
  while [[ ! -e "$steps/signoff-matcher-1-2.result" ]]; do sleep 10; done
  heavy_checks
}

# Only one make runs at a time, beside the sign-off runs, which build
# nothing. Without the views the own checks would rebuild layouts, so they
# then run after both runs. The views step also makes the 1.3.1 function and
# its synthesis, which the top's run proves the patched database against.
step views make views synth-eco-1-3-1 eco-1-3-1-sources THREADS="$threads"
# The top's levels check reads the 1.2 matcher's report, so the top's run
# follows the matcher's.
if passed views; then
  own_checks &
  own=$!
  step signoff-matcher-1-2 signoff_level tme_matcher_1_2 "$threads"
  step signoff-top-1-3-1 signoff_level tme_top_1_3_1 "$threads"
  wait "$own"
else
  step signoff-matcher-1-2 signoff_level tme_matcher_1_2 "$threads"
  step signoff-top-1-3-1 signoff_level tme_top_1_3_1 "$threads"
  own_checks
fi
after_top

names=(views signoff-matcher-1-2 signoff-top-1-3-1 scan-shift scan-selftest four-state four-state-selftest
  flat-timing flat-timing-selftest audit audit-selftest floorplan-targets floorplan-selftest
  handoff-sdc handoff-sdc-selftest views-readback views-readback-selftest checkers checkers-selftest
  eco-bench eco-bench-selftest scan-shift-1-1 four-state-1-1 flat-timing-1-1 audit-1-1 floorplan-1-1
  handoff-sdc-1-1 views-readback-1-1 handoff-1-1-selftest checkers-1-1
  audit-1-2 floorplan-1-2 spares spares-selftest spare-scan-selftest spare-floorplan-selftest pictures-selftest scan-shift-1-2 flat-timing-1-2 flat-timing-1-2-selftest handoff-sdc-1-2 views-readback-1-2
  eco-1-3-1-bench eco-1-3-1-bench-selftest four-state-1-3-1 checkers-1-3-1 audit-1-3-1 floorplan-1-3-1 spares-1-3-1
  spares-1-3-1-selftest mask-list-1-3-1 scan-shift-1-3-1 flat-timing-1-3-1 handoff-sdc-1-3-1 views-readback-1-3-1
  patch-timing-signoff-1-3-1 patch-windows-1-3-1 patch-windows-selftest)
passed=0
failed=0
failures=()
printf '%-27s %-8s %8s %8s\n' step verdict start seconds
for name in "${names[@]}"; do
  verdict="not run" start="" length=""
  [[ -e "$steps/$name.result" ]] && read -r verdict start length < "$steps/$name.result"
  printf '%-27s %-8s %8s %8s\n' "$name" "$verdict" "$start" "$length"
  if passed "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
for level in tme_matcher_1_2 tme_top_1_3_1; do
  log="build/signoff/$level.log"
  echo "$level: $( [[ -f $log ]] && tail -n 1 "$log" || echo "no sign-off log")"
done
echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
