#!/bin/bash
# Reset race check of a gate-level netlist in Icarus: tests/resetrace/run.sh [NETLIST.v | DATABASE.odb]
# Each scenario runs once without a race to find its edges, then once for each race edge and each way
# a synchronizer flop can settle. RESETRACE_SCENARIOS picks scenarios (tail report ring),
# RESETRACE_META_NS leaves a metastable synchronizer flop unknown for that long (0: it settles within
# its clock-to-output time), and RESETRACE_JOBS runs that many simulations at once (4). Every run must
# print RESETRACE PASS.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
input=${1:-build/flow/6_final.odb}
build=${BUILD_DIR:-$root/build/resetrace}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
scenarios=${RESETRACE_SCENARIOS:-tail report ring}
jobs=${RESETRACE_JOBS:-4}
meta=${RESETRACE_META_NS:-0}
mkdir -p "$build"
rm -f "$build"/*.log

if [ ! -f "$input" ]; then
  echo "RESETRACE FAIL no database or netlist at $input"
  exit 1
fi

case "$input" in
  *.odb)
    netlist=$build/netlist.v
    echo "read_db $input
write_verilog $netlist" >"$build/write_netlist.tcl"
    openroad -exit -no_init "$build/write_netlist.tcl" >"$build/write_netlist.out" 2>&1 \
      || { tail -n 20 "$build/write_netlist.out"; exit 1; }
    ;;
  *)
    netlist=$input
    ;;
esac

python3 tests/resetrace/names.py "$netlist" "$build/resetrace_names.svh"

iverilog -g2012 -o "$build/resetrace.vvp" -s mps_resetrace_tb -I "$build" \
  tests/resetrace/mps_resetrace_tb.sv "$netlist" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  >"$build/compile.out" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.out" | tail -n 30; exit 1; }

# One simulation: its log is named after its arguments
simulate() {
  log=$build/$(echo "$*" | tr -d '+' | tr ' =' '_-').log
  if timeout 900 vvp -n "$build/resetrace.vvp" "$@" +meta_ns=$meta >"$log" 2>&1 \
    && ! grep -q "^RESETRACE FAIL" "$log" && tail -n 1 "$log" | grep -qx "RESETRACE PASS"; then
    echo "resetrace: PASS $*"
  else
    echo "resetrace: FAIL $*"
    grep -E "^RESETRACE FAIL" "$log" | head -n 3
  fi
}
export -f simulate
export build meta

# Runs without a race, and the edges they give
printf '+scenario=%s\n' $scenarios | xargs -P "$jobs" -I {} bash -c 'simulate {}' >"$build/plain.out"
cat "$build/plain.out"
edge_of() {
  sed -n "s/^resetrace: $2 \([0-9]*\).*$/\1/p" "$build/scenario-$1.log" | head -n 1
}
: >"$build/races.txt"
for scenario in $scenarios; do
  case $scenario in
    tail) events=$(edge_of tail "the tail write is loaded into the memory.s pins at clk edge") ;;
    report) events="$(edge_of report "a record is held through clk edge") $(edge_of report "a record is taken at clk edge")" ;;
    ring) events=$(edge_of ring "a passing frame.s bytes leave the node at ring_clk edge") ;;
    *) echo "RESETRACE FAIL unknown scenario $scenario"; exit 1 ;;
  esac
  if [ $(echo $events | wc -w) = 0 ] || { [ $scenario = report ] && [ $(echo $events | wc -w) != 2 ]; }; then
    echo "RESETRACE FAIL the $scenario run without a race gave no edges"
    exit 1
  fi
  for event in $events; do
    if [ $scenario = tail ]; then
      edges="$((event - 2)) $((event - 1)) $event"
    else
      edges="$((event - 1)) $event"
    fi
    for race in $edges; do
      for settle in 0 1; do
        echo "+scenario=$scenario +race_edge=$race +resolve=$settle" >>"$build/races.txt"
      done
    done
  done
done
xargs -P "$jobs" -I {} bash -c 'simulate {}' <"$build/races.txt" >"$build/races.out"
sort -V "$build/races.out"

total=$(grep -c "^resetrace: \(PASS\|FAIL\)" "$build/plain.out" "$build/races.out" | awk -F: '{sum += $2} END {print sum}')
failed=$(cat "$build/plain.out" "$build/races.out" | grep -c "^resetrace: FAIL" || true)
for scenario in $scenarios; do
  if grep -q "^resetrace: FAIL +scenario=$scenario" "$build/plain.out" "$build/races.out"; then
    echo "resetrace: scenario $scenario FAIL"
  else
    echo "resetrace: scenario $scenario PASS"
  fi
done
if [ "$failed" = 0 ]; then
  echo "RESETRACE PASS $total simulations"
else
  echo "RESETRACE FAIL $failed of $total simulations"
  exit 1
fi
