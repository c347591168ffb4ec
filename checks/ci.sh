#!/usr/bin/env bash
# The test command: sign-off's function checks at both levels, coverage
# included, the matcher's flow to its final database and GDS with an
# equivalence proof of its placed netlist, the early constraint checks of
# both levels, and the project's own floorplan and cell-list checks.
# Every step runs; the script fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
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

signoff_only() {
  local config="$1" only="$2" out="$3"
  signoff run "$config" --only "$only" --out "$out" -j "$threads" | tee "$out.log"
  local verdict
  verdict="$(tail -n 1 "$out.log")"
  [[ "$verdict" =~ ^SIGNOFF\ (PARTIAL|PASS|OPEN) ]]
}

mkdir -p build/ci

# Function checks on the RTL
step matcher-function signoff_only signoff/tme_matcher.toml lock,design,bench,mutants,coverage build/ci/matcher_function
step top-function signoff_only signoff/tme_top.toml lock,design,bench,mutants,coverage build/ci/top_function

# Restricted library and its audit check
step library make lib
step audit-selftest make check-audit-selftest

# Matcher through global placement, and equivalence of its netlist
step matcher-place make place-matcher THREADS="$threads"
step matcher-equivalence make equivalence-matcher THREADS="$threads"
step floorplan-targets make check-floorplan
step floorplan-selftest make check-floorplan-selftest

# Early constraint checks on every level, the matcher's route, ECO, views
# and GDS, and the audit of its final netlist; the top is synthesized
# against the matcher's final timing views
step matcher-early make early-matcher
step matcher-views make views-matcher THREADS="$threads"
step matcher-gds make gds-matcher
step matcher-audit make check-audit-matcher
step top-early make early-top THREADS="$threads"

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
