#!/bin/sh
# Register-port timing over a sweep of the rclk phase, outside the sign-off bench. SIM_RTL gives
# another RTL file list in place of design.json's, and SIM_OUT another output folder.
set -e
cd "$(dirname "$0")/.."
out=${SIM_OUT:-build/regport_timing}
mkdir -p "$out"
start=$(date +%s)

. scripts/sim_sources.sh
rtl=${SIM_RTL:-$rtl}
for file in $rtl; do
  [ -f "$file" ] || { echo "REGPORT TIMING FAIL: no $file"; exit 1; }
done

nice verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${SIM_THREADS:-2}" \
  -CFLAGS -O1 --output-split-cfuncs 1000 +define+FUNCTIONAL --top-module vpr_regport_timing_tb -Mdir "$out/obj" \
  -o vpr_regport_timing_tb $kit_models $rtl model/vpr_model_pkg.sv tests/vpr_regport_timing_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "REGPORT TIMING FAIL: the bench does not build"; exit 1; }
echo "build $(( $(date +%s) - start )) s"

start=$(date +%s)
nice "$out/obj/vpr_regport_timing_tb" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
echo "run $(( $(date +%s) - start )) s"
grep -q "^REGPORT TIMING PASS" "$out/run.log"
