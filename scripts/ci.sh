#!/usr/bin/env bash
# Runs each CI step in order, goes on after a failure, and ends with a count of the steps.
set -uo pipefail
out=${CI_OUT:-build/ci}
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# FUNCTION
step top-function signoff run signoff/tlt_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/tlt_top.function"
step bank-function signoff run signoff/tlt_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/tlt_bank.function"
# The release top's configuration, which shares the top's design and bench
step top-eco1-config signoff validate signoff/tlt_top_eco1.toml
# Without the locked copy beside the checkout the lock check reads N/A, so the design check goes
# with it: a run that judges nothing fails.
step top-eco1-design signoff run signoff/tlt_top_eco1.toml --only lock,design -j 8 --out "$out/tlt_top_eco1.design"

# BANK THROUGH PLACEMENT
step bank-place make bank-place
step bank-floorplan-check make check-floorplan-bank
step floorplan-check-faults make check-floorplan-faults
step bank-equivalence make equiv-placed-tlt_bank
step withdrawn-macro make check-withdrawn

# CONSTRAINTS OF EVERY LEVEL
step bank-early signoff run signoff/tlt_bank.toml --early build/tlt_bank/4_place.def --out "$out/tlt_bank.early"
# The top is synthesized with the bank as a black box, since CI builds no bank views.
step top-synthesis make -o build/tlt_bank/views/tlt_bank_SS.lib synth-tlt_top
step top-early signoff run signoff/tlt_top.toml --early build/tlt_top/synth.v --out "$out/tlt_top.early"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
