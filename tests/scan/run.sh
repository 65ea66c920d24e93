#!/bin/sh
# Scan shift simulation of a stitched netlist in Verilator: tests/scan/run.sh [DATABASE.odb | NETLIST.v]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
input=${1:-build/flow/6_final.odb}
build=${BUILD_DIR:-$root/build/scan}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

if [ ! -f "$input" ]; then
  echo "SCAN FAIL no database or netlist at $input"
  exit 1
fi

# Netlist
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

# Cell models from the typical Liberty, which has no clock gates
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v"

# The flow's own list of chains, where it lies beside the database
listing=$(dirname "$input")/scan_chains.txt
python3 tests/scan/chains.py "$netlist" "$build/chains.svh" "$build/cells.v" tests/scan/clock_gate_cells.v \
  $([ -f "$listing" ] && echo --listing "$listing")

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module mps_scan_tb --Mdir "$build/obj" -o scan -I"$build" \
  tests/scan/mps_scan_tb.sv "$netlist" "$build/cells.v" tests/scan/clock_gate_cells.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  >"$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

timeout 600 "$build/obj/scan" | tee "$build/run.log"
if grep -q "^SCAN FAIL" "$build/run.log"; then exit 1; fi
grep -qx "SCAN PASS" "$build/run.log"
