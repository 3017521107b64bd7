#!/bin/bash
set -u
run_dir=$1
file_list=$2
top=$3
shift 3

# RTL in four states. The run exits non-zero on any $error, $fatal or failed assertion, the
# design's own included.
mkdir -p "$run_dir"
timeout "${CHECK_SIM_SECONDS:-3600}" poppy sim -f "$file_list" --top "$top" \
    --threads 1 --build-threads "${CHECK_THREADS:-1}" --seed 1 \
    --cache "$run_dir/cache" "$@" > "$run_dir/sim.log" 2>&1
status=$?
rm -rf "$run_dir/cache"
grep -h '^ERROR\|^FATAL' "$run_dir/sim.log" | sort | uniq -c | sort -rn | head -20
tail -2 "$run_dir/sim.log"
exit $status
