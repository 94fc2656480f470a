#!/usr/bin/env bash
# Runs the CI steps in two groups side by side, the function checks and the
# flow, keeps going after a failed step, and ends with a count.
set -u -o pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

FUNCTION_STEPS=(lock-slice lock-top)
FLOW_STEPS=(check-slack-fault place-slice slack-slice early-slice check-floorplan-slice check-floorplan-bad-slice
  route-slice gds-slice check-route-slice check-route-bad-slice equiv-slice views-slice
  place-top slack-top early-top check-floorplan-top check-floorplan-bad-top
  route-top gds-top check-route-top equiv-top)

# Each step's log goes to its own file; its verdict to the group's list.
run_group() {
  local group="$1"
  shift
  local step started
  for step in "$@"; do
    started=$SECONDS
    if make --no-print-directory "$step" >"$LOG_DIR/$step.log" 2>&1; then
      echo "PASS $step $((SECONDS - started)) s" >>"$LOG_DIR/$group.verdicts"
    else
      echo "FAIL $step $((SECONDS - started)) s" >>"$LOG_DIR/$group.verdicts"
    fi
  done
}

run_group function "${FUNCTION_STEPS[@]}" &
run_group flow "${FLOW_STEPS[@]}" &
wait

# REPORT
passed=0
failed=0
for step in "${FUNCTION_STEPS[@]}" "${FLOW_STEPS[@]}"; do
  verdict=$(grep -h " $step " "$LOG_DIR"/*.verdicts)
  echo "$verdict"
  tail -n 4 "$LOG_DIR/$step.log" | sed 's/^/    /'
  case "$verdict" in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
