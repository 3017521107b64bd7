#!/usr/bin/env bash
# Runs the CI steps in two lanes side by side, goes on after a failure, and ends with a count of the
# steps. The function runs take one lane, the layouts and constraints of both speed grades the other.
set -uo pipefail
out=${CI_OUT:-build/ci}
mkdir -p "$out"
rm -f "$out"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed ($((SECONDS - start)) s)"
    echo passed > "$out/$name.status"
  else
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
    echo failed > "$out/$name.status"
  fi
}

# FUNCTION
function_lane() {
  step top-function signoff run signoff/tlt_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/tlt_top.function"
  step bank-function signoff run signoff/tlt_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/tlt_bank.function"
}

layout_lane() {
  # The release top's configuration, which shares the top's design and bench. Without the locked
  # copy beside the checkout the lock check reads N/A, so the design check goes with it: a run that
  # judges nothing fails.
  step top-eco1-config signoff validate signoff/tlt_top_eco1.toml
  step top-eco1-design signoff run signoff/tlt_top_eco1.toml --only lock,design -j 2 --out "$out/tlt_top_eco1.design"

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

  # 1.25 GHZ GRADE
  step grade-design signoff run signoff/tlt_bank_1250.toml --only lock,design -j 2 --out "$out/tlt_bank_1250.design"
  step grade-top-design signoff run signoff/tlt_top_1250.toml --only lock,design -j 2 --out "$out/tlt_top_1250.design"
  step grade-bank-place make GRADE=1250 bank-place
  step grade-bank-early signoff run signoff/tlt_bank_1250.toml --early build/tlt_bank_1250/4_place.def --out "$out/tlt_bank_1250.early"
  step grade-top-synthesis make GRADE=1250 -o build/tlt_bank_1250/views/tlt_bank_SS.lib synth-tlt_top_1250
  step grade-top-early signoff run signoff/tlt_top_1250.toml --early build/tlt_top_1250/synth.v --out "$out/tlt_top_1250.early"
}

function_lane &
first=$!
layout_lane &
second=$!
wait $first $second

passed=$(grep -lx passed "$out"/*.status 2>/dev/null | wc -l)
failed=$(grep -Lx passed "$out"/*.status 2>/dev/null | wc -l)
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
