#!/bin/bash
set -u
run_dir=$1
file_list=$2
top=$3
shift 3

# Cell models run without their specify blocks, in zero delay from X. Without --repeat the run of
# the whole top stalled after about 400 shifts (the simulator's own note: time stood still in
# general code) and, where it recovered at all, started over minutes later.
mkdir -p "$run_dir"
timeout "${CHECK_SIM_SECONDS:-3600}" poppy sim -f "$file_list" --top "$top" -nospecify \
    --threads 1 --build-threads "${CHECK_THREADS:-1}" --repeat --seed 1 \
    --cache "$run_dir/cache" "$@" > "$run_dir/sim.log" 2>&1
status=$?
rm -rf "$run_dir/cache"
grep -v '^warning: ce_in=' "$run_dir/sim.log" | tail -5
exit $status
