#!/usr/bin/env bash
# Rebuilds every level of both speed grades to GDS, the ECOs of the banks and of the 1.1 GHz top
# included, then runs sign-off and the project's own checks. The grades build side by side.
set -uo pipefail
jobs=${SIGNOFF_JOBS:-5}
# SIGNOFF_RECORD=1 writes each level's figures into runs/signoff.csv, for a run that is to be
# recorded. SIGNOFF_RELEASE=1 holds every level to the release bars, against the committed record.
options=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then options+=(--record); fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then options+=(--release); fi
logs=${SIGNOFF_LOGS:-build/signoff_logs}
mkdir -p "$logs"

check() {
  echo "signoff: $*"
  if ! "$@"; then
    echo "signoff: FAILED: $*"
    return 1
  fi
}

# GRADE
# $1 the grade (empty for 1.1 GHz), $2 the bank's level, $3 the top's configuration, then the
# targets that lay out that top. The bank's ECO reads the parasitics of a timing run on the routed
# bank, which has its own folder, and its views follow the ECO before the top is synthesized against
# them. The bank's sign-off runs while the top is laid out; the top's needs the bank's report.
grade() {
  local grade=$1 bank=$2 top=$3 failed=0
  shift 3
  make GRADE="$grade" layout-bank-backend || return 1
  signoff run "signoff/$bank.toml" --only timing -j "$jobs" --out "build/signoff/$bank.eco"
  make GRADE="$grade" bank-eco ECO_SPEF_DIR="build/signoff/$bank.eco/parasitics" || return 1
  make GRADE="$grade" bank-views bank-pictures || return 1
  check signoff run "signoff/$bank.toml" -j "$jobs" "${options[@]}" > "$logs/$bank.log" 2>&1 &
  local bank_run=$!
  make GRADE="$grade" "$@" || failed=1
  wait $bank_run || failed=1
  cat "$logs/$bank.log"
  if [ "$failed" = 0 ]; then
    check signoff run "signoff/$top.toml" -j "$jobs" "${options[@]}" || failed=1
  fi
  return $failed
}

# Both grades read one platform copy, which is made first.
make platform || exit 1

# Release 1.1 rebuilds the routed 1.0 top as it was; its first ECO is the top that is signed off.
# The 1.25 GHz grade's top is signed off as routed.
grade "" tlt_bank tlt_top_eco1 layout-top-backend layout-eco1 > "$logs/grade_1100.log" 2>&1 &
first=$!
grade 1250 tlt_bank_1250 tlt_top_1250 layout-top-backend > "$logs/grade_1250.log" 2>&1 &
second=$!
failed=0
wait $first || failed=$((failed + 1))
wait $second || failed=$((failed + 1))
cat "$logs/grade_1100.log" "$logs/grade_1250.log"

# OWN CHECKS
# Each grade's checks run side by side with the other's.
own_checks() {
  local grade=$1 failed=0 target
  for target in check-floorplan checks checks-selftest flat-timing-selftest "-j3 flat-timing" worst-paths \
                ${2:-}; do
    # shellcheck disable=SC2086
    check make GRADE="$grade" $target || failed=$((failed + 1))
  done
  return $failed
}
own_checks "" > "$logs/checks_1100.log" 2>&1 &
first=$!
own_checks 1250 "check-floorplan-full-bank sram-paths sram-paths-selftest" > "$logs/checks_1250.log" 2>&1 &
second=$!
wait $first || failed=$((failed + 1))
wait $second || failed=$((failed + 1))
cat "$logs/checks_1100.log" "$logs/checks_1250.log"

echo "signoff: $failed failed"
test "$failed" -eq 0
