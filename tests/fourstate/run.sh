#!/bin/sh
# Four-state simulation of the RTL in Icarus; extra arguments go to vvp (e.g. +fault=valid_x), and
# DESIGN_JSON names another design description, such as the ECO's patched copy
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c "import json; print(\" \".join(json.load(open(\"$design\"))[\"files\"]))")

# The testbench comes first, so its timescale also covers the RTL
iverilog -g2012 -DFUNCTIONAL -o "$build/fourstate.vvp" -s mps_fourstate_tb \
  tests/fourstate/mps_fourstate_tb.sv $rtl \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  >"$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log"; exit 1; }

timeout 300 vvp -n "$build/fourstate.vvp" "$@" | tee "$build/run.log"
# A failed assertion in the RTL fails the check too
if grep -q "^ERROR" "$build/run.log"; then exit 1; fi
tail -n 1 "$build/run.log" | grep -qx "FOURSTATE PASS"
