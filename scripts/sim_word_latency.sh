#!/bin/sh
# Word latency, idle macro and vocabulary read-back checks on the RTL, bound into vpr under runs
# of the sign-off bench; extra arguments go to every run. SIM_RTL_REPLACE="rtl/FILE.sv=OTHER.sv"
# builds with OTHER.sv in place of that RTL file (for the failing cases).
set -e
cd "$(dirname "$0")/.."
out=${SIM_OUT:-build/word_latency}
threads=${SIM_THREADS:-2}
runs=${WORD_LATENCY_RUNS:-"smoke query insert full stalls regport core_reset port_reset both_resets errors scoring"}
mkdir -p "$out"
start=$(date +%s)

# BUILD
. scripts/sim_sources.sh
if [ -n "${SIM_RTL_REPLACE:-}" ]; then
  original=${SIM_RTL_REPLACE%%=*}
  replacement=${SIM_RTL_REPLACE#*=}
  case " $rtl " in
    *" $original "*) ;;
    *) echo "WORD LATENCY FAIL: $original is not an RTL file of design.json"; exit 1 ;;
  esac
  [ -f "$replacement" ] || { echo "WORD LATENCY FAIL: no $replacement"; exit 1; }
  rtl=$(echo " $rtl " | sed "s| $original | $replacement |")
fi

# The bench's main initial block becomes a single C++ function of about
# 280,000 lines. It is compiled at -O0, because gcc takes about 30 minutes on it at -O1.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  -CFLAGS -O0 --output-split-cfuncs 1000 +define+FUNCTIONAL --top-module vpr_tb -Mdir "$out/obj" -o vpr_tb \
  $kit_models $rtl model/vpr_model_pkg.sv tb/vpr_tb.sv tests/vpr_word_latency_check.sv tests/vpr_idle_macros_check.sv \
  tests/vpr_readback_check.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "WORD LATENCY FAIL: the bench does not build"; exit 1; }
echo "build $(( $(date +%s) - start )) s"

# RUNS
# Verilator stops at the first $error by default. The error limit is raised
# so that a failing run still reaches its summary line. The runs that read the
# vocabulary back through the register port must show read-backs.
readback_runs="regport core_reset both_resets"
failed=0
for test in $runs; do
  start=$(date +%s)
  case " $readback_runs " in
    *" $test "*) reads=+readback_reads ;;
    *) reads= ;;
  esac
  "$out/obj/vpr_tb" +test="$test" +verilator+error+limit+100000 $reads "$@" > "$out/$test.log" 2>&1 || true
  grep "word latency:" "$out/$test.log" | head -3
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$out/$test.log" || echo "BENCH FAIL: no verdict")
  latency=$(grep "^WORD LATENCY" "$out/$test.log" || echo "WORD LATENCY FAIL: no summary")
  idle=$(grep "^IDLE MACROS" "$out/$test.log" || echo "IDLE MACROS FAIL: no summary")
  grep "idle macros:" "$out/$test.log" | head -3
  readback=$(grep "^READBACK" "$out/$test.log" || echo "READBACK FAIL: no summary")
  grep "readback:" "$out/$test.log" | head -3
  echo "$test: $bench; $latency; $idle; $readback; $(( $(date +%s) - start )) s"
  grep -q "^BENCH PASS" "$out/$test.log" || failed=1
  grep -q "^WORD LATENCY PASS" "$out/$test.log" || failed=1
  grep -q "^IDLE MACROS PASS" "$out/$test.log" || failed=1
  grep -q "^READBACK PASS" "$out/$test.log" || failed=1
done
exit $failed
