#!/bin/bash
# Runs the integration steps, with the function checks beside the layout ones.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# Each step writes its log and a status file, and prints one line.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.status"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo fail > "build/ci/$name.status"
    echo "FAIL $name ($((SECONDS - start)) s), end of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# A partial sign-off run counts only when its verdict line says so.
signoff_partial() {
  local config=$1 log=$2
  shift 2
  signoff run "signoff/$config.toml" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'
}

# FUNCTION, BESIDE THE LAYOUT
step function signoff_partial cim_matcher build/ci/function.out --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_function &
function_job=$!

# LAYOUT THROUGH PLACEMENT
step place make place
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad
step flow_bad make check-flow-bad
step equivalence make equiv
step early signoff_partial cim_matcher build/ci/early.out --early build/cim_matcher/3_3_place_dp.def -j 4 \
  --out build/signoff/ci_early
# The 1 GHz grade's early run needs its design description.
early_1ghz() {
  make build/signoff/design_1ghz.json &&
    signoff_partial cim_matcher_1ghz build/ci/early_1ghz.out --early build/cim_matcher/3_3_place_dp.def -j 4 \
      --out build/signoff/ci_early_1ghz
}
step early_1ghz early_1ghz

# UNIT BENCHES AND THE MUTANT PROOF
step unit make unit
step mutant_proof make mutant-proof mutant-proof-bad

wait "$function_job"

passed=$(grep -l '^pass' build/ci/*.status | wc -l)
failed=$(grep -l '^fail' build/ci/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
