#!/bin/bash
# Runs flow/pnr/hold_slack.tcl on SOURCE in each mode at SS, TT and FF, side
# by side, and fails if any session fails.
set -u
source_name=$1
build_dir=${BUILD_DIR:?}
mkdir -p "$build_dir/reports" "$build_dir/logs"
pids=()
labels=()
for mode in func shift; do
  for corner in SS TT FF; do
    HOLD_SOURCE=$source_name HOLD_MODE=$mode HOLD_CORNER=$corner \
      HOLD_OUT=$build_dir/reports/${source_name}_hold_${mode}_$corner.txt NUM_THREADS=2 \
      openroad -no_init -no_splash -exit flow/pnr/hold_slack.tcl \
      > "$build_dir/logs/${source_name}_hold_${mode}_$corner.log" 2>&1 &
    pids+=($!)
    labels+=("$mode $corner")
  done
done
status=0
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}"; then
    echo "hold_slack: ${labels[$index]} on $source_name failed, see $build_dir/logs" >&2
    status=1
  fi
done
exit $status
