#!/usr/bin/env bash
# Rebuilds every level of both speed grades to GDS, the ECOs of the banks and of both tops
# included, then runs sign-off and the project's own checks. The grades build side by side.
set -uo pipefail
# A top's sign-off takes SIGNOFF_JOBS processes, a bank's one fewer, and both grades run at once.
jobs=${SIGNOFF_JOBS:-4}
bank_jobs=$((jobs > 1 ? jobs - 1 : 1))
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
# them. The bank's sign-off and the own checks that need no sign-off run while the top is laid out.
# A top's sign-off holds some 16 GB, so it starts once its bank's has ended, and the flat timing
# waits for both tops.
grade() {
  local grade=$1 bank=$2 top=$3 failed=0
  shift 3
  make GRADE="$grade" layout-bank-backend || return 1
  signoff run "signoff/$bank.toml" --only timing -j "$jobs" --out "build/signoff/$bank.eco"
  make GRADE="$grade" bank-eco ECO_SPEF_DIR="build/signoff/$bank.eco/parasitics" || return 1
  make GRADE="$grade" bank-views bank-pictures || return 1
  check signoff run "signoff/$bank.toml" -j "$bank_jobs" "${options[@]}" > "$logs/$bank.log" 2>&1 &
  local bank_run=$!
  make GRADE="$grade" "$@" || failed=1
  # A grade's top then repairs what sign-off's timing of its final layout still misses.
  if [ -n "$grade" ] && [ "$failed" = 0 ]; then
    signoff run "signoff/$top.toml" --only timing -j "$jobs" --out "build/signoff/$top.eco"
    make GRADE="$grade" top-signoff-eco ECO_SPEF_DIR="build/signoff/$top.eco/parasitics" || failed=1
  fi
  for target in check-floorplan checks checks-selftest; do
    check make GRADE="$grade" $target || failed=1
  done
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
# The 1.25 GHz grade's top is signed off as routed and has checks of its own.
failed=0
grade "" tlt_bank tlt_top_eco1 layout-top-backend layout-eco1 > "$logs/grade_1100.log" 2>&1 &
first=$!
grade 1250 tlt_bank_1250 tlt_top_1250 layout-top-backend > "$logs/grade_1250.log" 2>&1 &
second=$!
wait $first || failed=$((failed + 1))
wait $second || failed=$((failed + 1))
cat "$logs/grade_1100.log" "$logs/grade_1250.log"

# OWN CHECKS ON SIGN-OFF'S RUNS
# One grade at a time, since each flat timing session holds some 5 GB.
for grade in "" 1250; do
  for target in flat-timing-selftest "-j2 flat-timing" worst-paths; do
    # shellcheck disable=SC2086
    check make GRADE="$grade" $target || failed=$((failed + 1))
  done
done
for target in check-floorplan-full-bank sram-paths sram-paths-selftest; do
  check make GRADE=1250 $target || failed=$((failed + 1))
done

echo "signoff: $failed failed"
test "$failed" -eq 0
