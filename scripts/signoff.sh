#!/usr/bin/env bash
# Rebuilds every level to GDS, the ECOs of the bank and of the top included, then runs sign-off
# and the project's own checks.
set -uo pipefail
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes each level's figures into runs/signoff.csv, for a run that is to be recorded.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then record=(--record); fi
failed=0

check() {
  echo "signoff: $*"
  if ! "$@"; then
    failed=$((failed + 1))
    echo "signoff: FAILED: $*"
  fi
}

# BANK
# The ECO reads the parasitics of a timing run on the routed bank, so that run has its own folder.
make layout-bank-backend || exit 1
signoff run signoff/tlt_bank.toml --only timing -j "$jobs" --out build/signoff/tlt_bank.eco
make bank-eco ECO_SPEF_DIR=build/signoff/tlt_bank.eco/parasitics || exit 1
# The views follow the ECO before the top is synthesized against them; otherwise a later make call
# sees the top's synthesis inputs changed and redoes its placement under the routed top.
make bank-views bank-pictures || exit 1
check signoff run signoff/tlt_bank.toml -j "$jobs" "${record[@]}"

# TOP
# Release 1.0's routed top is rebuilt as it was; the release is its first ECO, which is signed off.
make layout-top-backend || exit 1
make layout-eco1 || exit 1
check signoff run signoff/tlt_top_eco1.toml -j "$jobs" "${record[@]}"

# OWN CHECKS
check make check-floorplan
check make checks
check make checks-selftest
check make flat-timing-selftest
check make -j3 flat-timing
check make worst-paths

echo "signoff: $failed failed"
test "$failed" -eq 0
