#!/bin/sh
# Unit proofs of the mutants that no test at the ports can catch: tests/formal/run.sh [--fault]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root/tests/formal"
build=${BUILD_DIR:-$root/build/formal}
mkdir -p "$build"

# The fault task of each proof checks a change that does show, and must fail
task=proof
if [ "$1" = "--fault" ]; then
  task=fault
fi

failed=0
for proof in path_stop lane_sum correlation_end; do
  start=$(date +%s)
  sby -f -d "$build/${proof}_$task" $proof.sby $task >"$build/${proof}_$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  if grep -q "DONE (PASS" "$build/${proof}_$task.log"; then
    echo "FORMAL PASS $proof ($task, $seconds s)"
  else
    grep "DONE\|failed assertion" "$build/${proof}_$task.log" | tail -n 2
    echo "FORMAL FAIL $proof ($task, $seconds s)"
    failed=1
  fi
done

exit $failed
