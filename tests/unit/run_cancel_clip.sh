#!/bin/sh
# Unit bench of the cancel unit in Icarus: run_cancel_clip.sh [RTL_DIR], from the repository root
rtl=${1:-rtl}
build=${UNIT_BUILD:-build/unit}
bench=$(dirname "$0")/cancel_clip_tb.sv

fail() {
  echo "CANCEL CLIP FAIL $1"
  exit 1
}

[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for tool in iverilog vvp; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
for file in mps_pkg.sv mps_clock_gate.sv mps_sram_256x16.sv mps_cancel.sv; do
  [ -f "$rtl/$file" ] || fail "no $rtl/$file"
done
[ -d "$kit" ] || fail "no IHP SG13G2 library at $kit"
mkdir -p "$build" || fail "cannot create $build"

# The bench comes before the RTL, so that its timescale covers it
iverilog -g2012 -DFUNCTIONAL -o "$build/cancel_clip.vvp" -s cancel_clip_tb \
  "$rtl/mps_pkg.sv" "$bench" "$rtl/mps_clock_gate.sv" "$rtl/mps_sram_256x16.sv" "$rtl/mps_cancel.sv" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  -l "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  >"$build/compile.log" 2>&1 || { grep -v "sorry: ifnone\|warning: Timing checks" "$build/compile.log"; fail "compile"; }

timeout 300 vvp -n "$build/cancel_clip.vvp" >"$build/run.log" 2>&1
status=$?
grep -v '\$finish called' "$build/run.log"
[ $status -eq 0 ] || fail "vvp exit $status"
# a failed assertion in the RTL fails the bench too
grep -q "^ERROR" "$build/run.log" && fail "assertion"
verdict=$(grep "^CANCEL CLIP \(PASS\|FAIL\)" "$build/run.log" | tail -n 1)
[ "$verdict" = "CANCEL CLIP PASS" ] || fail "see $build/run.log"
