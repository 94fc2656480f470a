#!/usr/bin/env bash
# Fails on negative setup slack in a stage report unless signoff/pending lists
# it under LEVEL_STAGE_wns. A report without a wns line fails too.
# Usage: check_slack.sh LEVEL STAGE REPORT [PENDING]
set -u -o pipefail

level="$1"
stage="$2"
report="$3"
pending="${4:-signoff/pending}"
key="${level}_${stage}_wns"

if [ ! -f "$report" ]; then
  echo "FAIL $key: no report $report"
  exit 1
fi
wns=$(awk '$1 == "wns" && $2 == "max" { print $3 }' "$report" | tail -n 1)
if ! [[ "$wns" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL $key: no wns line in $report"
  exit 1
fi

if awk -v w="$wns" 'BEGIN { exit !(w >= 0) }'; then
  echo "PASS $key: worst setup slack $wns ps"
  exit 0
fi
if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
  echo "OPEN $key: worst setup slack $wns ps, listed in $pending"
  exit 0
fi
echo "FAIL $key: worst setup slack $wns ps, not listed in $pending"
exit 1
