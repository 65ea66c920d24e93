#!/bin/bash
# Stand-alone check of a hand-off SDC: both clocks defined, no sourced file, no machine path
set -u
status=0
for sdc in "$@"; do
  failed=0
  if [ ! -s "$sdc" ]; then
    echo "FAIL $sdc: missing or empty"
    status=1
    continue
  fi
  for clock in clk ring_clk; do
    if ! grep -q "^create_clock .*-name $clock " "$sdc"; then
      echo "FAIL $sdc: no create_clock for $clock"
      failed=1
    fi
  done
  if grep -n -E '^[[:space:]]*(source|read_sdc|package require)\b|\$::env|\[exec |info script|(^|[^[:alnum:]_])/(opt|var|work|home|root|tmp|usr)/' "$sdc"; then
    echo "FAIL $sdc: sources a file or names a path of this machine (lines above)"
    failed=1
  fi
  if [ $failed = 0 ]; then
    echo "PASS $sdc"
  else
    status=1
  fi
done
[ $# -gt 0 ] || { echo "FAIL no SDC given"; status=1; }
exit $status
