#!/bin/sh
# Icarus four-state run of vpr from unknown state through both resets; extra arguments go to the simulation.
set -e
cd "$(dirname "$0")/.."
out=build/four_state
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -s vpr_four_state_tb -o "$out/sim" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl tests/vpr_four_state_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

vvp -n "$out/sim" "$@" > "$out/run.log" 2>&1 || true
grep -E "FOUR STATE|control output unknown" "$out/run.log" | head -8
grep -q "^FOUR STATE PASS" "$out/run.log"
