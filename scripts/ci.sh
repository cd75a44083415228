#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

# SETTINGS
# The three parts run side by side. Each lays out at the thread count of its
# sign-off build (8, 4 and 4), so CI rebuilds the layouts that were signed
# off or measured. The flows overlap only while the parts synthesize and
# place, and the function checks take one or two jobs beside them.
log_dir=${CI_LOG_DIR:-build/ci}
k8_options=(THREADS=8 SIGNOFF_JOBS=2 EQUIV_THREADS=3 GATING_JOBS=2 CHECK_THREADS=2 SYNTH_THREADS=4)
k4_options=(THREADS=4 SIGNOFF_JOBS=1 EQUIV_THREADS=2 GATING_JOBS=1 CHECK_THREADS=2 SYNTH_THREADS=2)
hs_options=(THREADS=4 SIGNOFF_JOBS=1 EQUIV_THREADS=2 GATING_JOBS=1 CHECK_THREADS=2 SYNTH_THREADS=2)

# The sign-off timing of the layout is the longest step, so it takes the
# cores that the flow leaves free. The grade's layout comes last, when the
# other parts' lanes are ending, so its timing takes the most jobs and its
# early run has a lane of its own.
k8_layout_jobs=4
k4_layout_jobs=3
hs_layout_jobs=6
k8_lanes=(k8_layout_steps k8_logic_steps)
k4_lanes=(k4_layout_steps k4_logic_steps)
hs_lanes=(hs_layout_steps hs_logic_steps hs_early_steps)
# After the sign-off timing, each layout's rst_dsp_n release window is
# measured on that run's extraction and must hold the interface's.
k8_layout_steps=(ci-layout ci-reset-window check-floorplan check-floorplan-bad)
k4_layout_steps=(ci-layout ci-reset-window check-floorplan check-floorplan-bad)
hs_layout_steps=(ci-layout ci-reset-window check-floorplan check-floorplan-bad)
k8_logic_steps=(equiv same-elaboration check-gating check-gating-bad ci-early)
k4_logic_steps=(equiv same-elaboration check-gating check-gating-bad ci-early)

# The grade elaborates crestone_dpd's RTL under its own top, which its
# elaboration check shows, so its gating runs at crestone_dpd alone.
hs_logic_steps=(equiv same-elaboration same-elaboration-bad check-bench-lock check-bench-lock-bad)
hs_early_steps=(ci-early)

rm -rf "$log_dir"
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
: > "$summary"

# STEP
# A step is one make target of a part, timed, with its output in a log of
# its own. Its result line goes to the summary.
step() {
  local part=$1 name=$2 target=$2 start result
  local -n options=${part}_options layout_jobs=${part}_layout_jobs
  local extra=()
  if [ "$part" != k8 ]; then
    target=$part-$name
  fi
  if [ "$name" = ci-layout ]; then
    extra=(SIGNOFF_JOBS=$layout_jobs)
  fi
  start=$(date +%s)
  if make --no-print-directory "$target" "${options[@]}" "${extra[@]}" > "$log_dir/${part}_$name.log" 2>&1; then
    result=passed
  else
    result=FAILED
    tail -n 20 "$log_dir/${part}_$name.log" | sed "s/^/$part $name: /"
  fi
  echo "ci: $part $name $result in $(( $(date +%s) - start )) s" | tee -a "$summary"
  [ "$result" = passed ]
}

lane() {
  local part=$1 name
  shift
  for name in "$@"; do
    step "$part" "$name"
  done
}

# PIPELINE
# The function checks read only the sources and run beside the flow. The
# layout and logic steps read the finished layout, so they wait for it, and
# a failed flow leaves them out (counted as failed).
pipeline() {
  local part=$1 lane_name name
  local -n lanes=${part}_lanes
  step "$part" ci-function &
  if step "$part" final; then
    for lane_name in "${lanes[@]}"; do
      local steps="${lane_name}[@]"
      lane "$part" "${!steps}" &
    done
  else
    for lane_name in "${lanes[@]}"; do
      local steps="${lane_name}[@]"
      for name in "${!steps}"; do
        echo "ci: $part $name FAILED, not run without a layout" | tee -a "$summary"
      done
    done
  fi
  wait
}

start=$(date +%s)
pipeline k8 &
pipeline k4 &
pipeline hs &
wait

passed=$(grep -c " passed in " "$summary")
failed=$(grep -c " FAILED" "$summary")
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
