#!/usr/bin/env bash
# Proofs that matcher mutants change nothing, under every state the matcher
# reaches after a reset, and their self-test on mutations that do.
# Usage: checks/proofs/mutant_proofs.sh OUT_DIR [selftest]
set -u

out=$(realpath -m "${1:?usage: mutant_proofs.sh OUT_DIR [selftest]}")
mode=${2:-prove}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/proofs
timeout_s=${PROOF_TIMEOUT:-900}

rtl="tme_pkg.sv tme_sram_256x64.sv tme_sram_256x128.sv tme_fifo.sv tme_list_compare.sv tme_list_find.sv
     tme_list.sv tme_matcher_completion.sv tme_matcher.sv"

mkdir -p "$out"
python3 "$here/gates_to_enables.py" "$out/rtl" $(for file in $rtl; do echo "$root/rtl/$file"; done) || exit 1

# Name and define of each proof. A proof runs PDR and must end in PASS. Its
# self-test runs the same model with a fault form of the property under
# bounded model checking, which must find the counterexample.
if [ "$mode" = selftest ]; then
  proofs="take_walk_fault:TAKE_WALK_FAULT walk_start_fault:WALK_START_FAULT wraps_fault:WRAPS_FAULT"
  options="mode bmc
depth ${PROOF_DEPTH:-40}"
  engine="abc bmc3"
  want=FAIL
else
  proofs="take_walk:TAKE_WALK walk_start:WALK_START wraps:WRAPS"
  options="mode prove"
  engine="abc pdr"
  want=PASS
fi

failed=0

# The conversion must refuse a clock gate that it cannot read
if [ "$mode" = selftest ]; then
  mkdir -p "$out/unread_gate"
  sed -E '0,/\.enable /s/\.enable /.enabled /' "$root/rtl/tme_list.sv" > "$out/unread_gate/tme_list.sv"
  if python3 "$here/gates_to_enables.py" "$out/unread_gate/out" "$out/unread_gate/tme_list.sv" \
       > "$out/unread_gate.log" 2>&1; then
    echo "unread_gate: converted a gate with a renamed port"
    failed=1
  else
    echo "unread_gate: refused as expected: $(tail -n 1 "$out/unread_gate.log")"
  fi
fi

for entry in $proofs; do
  IFS=: read -r name define <<< "$entry"
  files="$out/rtl/tme_pkg.sv $here/fakeram_free.sv"
  for file in $rtl; do
    [ "$file" = tme_pkg.sv ] || files="$files $out/rtl/$file"
  done
  files="$files $here/tme_list_props.sv $here/tme_matcher_env.sv"
  cat > "$out/$name.sby" <<SBY
[options]
$options
timeout $timeout_s

[engines]
$engine

[script]
read_slang -D $define --top tme_matcher --single-unit $files
prep -top tme_matcher
flatten
setundef -undriven -anyseq
SBY
  start=$SECONDS
  sby -f -d "$out/$name" "$out/$name.sby" > "$out/$name.log" 2>&1
  status=$?
  got=$(grep -o 'DONE ([A-Z]*' "$out/$name.log" | tail -n 1 | sed 's/DONE (//')

  # sby's conversion of an ABC counterexample to a witness can crash after
  # the engine has found it, so a self-test takes the engine's own verdict
  if [ "$want" = FAIL ] && grep -q 'Status returned by engine: FAIL' "$out/$name.log" \
     && grep -q 'was asserted in frame' "$out/$name.log"; then
    got=FAIL
  fi
  checks=$(grep -E '^ +[0-9]+ +\$check$' "$out/$name/model/design.log" 2>/dev/null | awk '{print $1}' | tail -n 1)

  # Two list instances carry the property, and the matcher its assumption
  if [ "${checks:-0}" -ne 3 ]; then
    echo "$name: expected 3 property cells, found ${checks:-none} (log $out/$name.log)"
    failed=1
  elif [ "$got" = "$want" ]; then
    echo "$name: $got as expected, $((SECONDS - start)) s"
  else
    echo "$name: ${got:-no verdict} (exit $status), expected $want (log $out/$name.log)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "mutant proofs ($mode) failed"
  exit 1
fi
echo "mutant proofs ($mode) passed"
