#!/bin/sh
# Database-full simulation at POSTINGS_PER_KEYFRAME = 32, outside the sign-off bench.
set -e
cd "$(dirname "$0")/.."
out=build/capacity
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${SIM_THREADS:-3}" \
  -CFLAGS -O1 --output-split-cfuncs 1000 +define+FUNCTIONAL --top-module vpr_capacity_tb -Mdir "$out/obj" -o vpr_capacity_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl model/vpr_model_pkg.sv tests/vpr_capacity_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

"$out/obj/vpr_capacity_tb" | tee "$out/run.log"
grep -q "^CAPACITY PASS" "$out/run.log"
