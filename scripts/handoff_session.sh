#!/usr/bin/env bash
# Runs one read-back session with its output in LOG. The session fails on its own exit status and
# on every warning or error in the log, except the kit libraries' 1212 (a timing group on an output
# pin), which each reading of the kit's Liberty gives.
set -uo pipefail
log=${1:?usage: handoff_session.sh LOG COMMAND...}
shift

"$@" > "$log" 2>&1
status=$?
grep -h '^handoff check:' "$log"
warnings=$(grep -E '^\[(WARNING|ERROR)|^(Warning|Error|ERROR)( [0-9]+)?:' "$log" \
    | grep -Ev '^\[WARNING STA-1212\]|^Warning 1212:' || true)
if [[ -n $warnings ]]; then
    echo "handoff check: $(grep -c . <<< "$warnings") warnings or errors in $log, such as:"
    head -5 <<< "$warnings"
    exit 1
fi
if [[ $status -ne 0 ]]; then
    echo "handoff check: the session in $log ended with $status"
    grep '^FAIL' "$log" | head -10
    exit 1
fi
if ! grep -q '^handoff check: .*: PASS$' "$log"; then
    echo "handoff check: the session in $log ended without a verdict"
    exit 1
fi
