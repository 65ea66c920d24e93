#!/bin/sh
# Reset race check of a gate-level netlist in Icarus: tests/resetrace/run.sh [NETLIST.v | DATABASE.odb]
# A first run finds the clk edge at which the firmware's tail write is loaded into the memory's pins;
# then rst_n is made unknown for the cycle before that edge, the one before it and the one after,
# with the synchronizer's second stage resolved each way. The report scenario does the same for a
# record held on the port and a record taken with the next one behind it.
# RESETRACE_SCENARIOS=tail leaves the report scenario out. Every run must print RESETRACE PASS.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
input=${1:-build/flow/6_final.odb}
build=${BUILD_DIR:-$root/build/resetrace}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

if [ ! -f "$input" ]; then
  echo "RESETRACE FAIL no database or netlist at $input"
  exit 1
fi

case "$input" in
  *.odb)
    netlist=$build/netlist.v
    echo "read_db $input
write_verilog $netlist" >"$build/write_netlist.tcl"
    openroad -exit -no_init "$build/write_netlist.tcl" >"$build/write_netlist.log" 2>&1 \
      || { tail -n 20 "$build/write_netlist.log"; exit 1; }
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
  >"$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log" | tail -n 30; exit 1; }

run() {
  log=$1
  shift
  timeout 600 vvp -n "$build/resetrace.vvp" "$@" >"$log" 2>&1 || { tail -n 20 "$log"; echo "RESETRACE FAIL vvp stopped"; return 1; }
  grep -E "^(resetrace|RESETRACE)" "$log"
  ! grep -q "^RESETRACE FAIL" "$log" && tail -n 1 "$log" | grep -qx "RESETRACE PASS"
}

failed=0

# Tail write: the cycle before the edge that loads it, the one before and the one after
run "$build/tail.log" +scenario=tail || failed=1
edge=$(sed -n 's/^resetrace: the tail write is loaded into the memory.s pins at clk edge \([0-9]*\)$/\1/p' "$build/tail.log")
if [ -z "$edge" ]; then
  echo "RESETRACE FAIL the tail run without a race gave no write edge"
  exit 1
fi
for race in $((edge - 1)) $edge $((edge + 1)); do
  for resolve in 0 1; do
    echo "resetrace: tail write, rst_n unknown in the cycle before clk edge $race, second stage resolved to $resolve"
    run "$build/tail_${race}_${resolve}.log" +scenario=tail +race_edge=$race +resolve=$resolve || failed=1
  done
done

# Report port: the cycle before a record is held, and before one is taken with the next behind it
if [ "${RESETRACE_SCENARIOS:-tail report}" != tail ]; then
  run "$build/report.log" +scenario=report || failed=1
  held=$(sed -n 's/^resetrace: a record is held through clk edge \([0-9]*\)$/\1/p' "$build/report.log")
  next=$(sed -n 's/^resetrace: a record is taken at clk edge \([0-9]*\) and the next one offered at once$/\1/p' "$build/report.log")
  if [ -z "$held" ] || [ -z "$next" ]; then
    echo "RESETRACE FAIL the report run without a race gave no edges"
    exit 1
  fi
  for race in $held $next; do
    for resolve in 0 1; do
      echo "resetrace: report port, rst_n unknown in the cycle before clk edge $race, second stage resolved to $resolve"
      run "$build/report_${race}_${resolve}.log" +scenario=report +race_edge=$race +resolve=$resolve || failed=1
    done
  done
fi

if [ $failed = 0 ]; then
  echo "RESETRACE PASS"
else
  echo "RESETRACE FAIL"
  exit 1
fi
