#!/bin/sh
# Scan shift simulation of a stitched database: scripts/sim_scan_shift.sh [database], default build/vpr/scan.odb.
set -e
cd "$(dirname "$0")/.."
database=${1:-${SCAN_DB:-build/vpr/scan.odb}}
[ $# -gt 0 ] && shift
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
out=${SIM_OUT:-build/scan_shift}
threads=${SIM_THREADS:-2}
mkdir -p "$out"
start=$(date +%s)

for file in "$database" "$chains"; do
  [ -f "$file" ] || { echo "SCAN SHIFT FAIL: $file not found"; exit 1; }
done

# NETLIST
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
write_verilog $out/vpr_scan.v
EOF
openroad -no_init -exit -threads "$threads" "$out/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
  || { tail -n 20 "$out/netlist.log"; echo "SCAN SHIFT FAIL: no netlist"; exit 1; }

# CELL MODELS
# Standard cells take their function from the slow Liberty. The macros are
# empty shells, because their enables are held low while scan_en is high.
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
macro_libs=""
for master in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$out/vpr_scan.v" | sort -u); do
  macro_libs="$macro_libs read_liberty -lib $lib/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib;"
done
yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; $macro_libs
             write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v" > "$out/cells.log" 2>&1 \
  || { tail -n 20 "$out/cells.log"; echo "SCAN SHIFT FAIL: no cell models"; exit 1; }

# BUILD AND RUN
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  -CFLAGS -O1 --output-split-cfuncs 2000 --top-module vpr_scan_tb -Mdir "$out/obj" -o vpr_scan_tb \
  "$out/cells.v" "$out/macros.v" "$out/vpr_scan.v" tests/vpr_scan_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "SCAN SHIFT FAIL: the netlist does not build"; exit 1; }

"$out/obj/vpr_scan_tb" +chains="$chains" "$@" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
echo "$database, $(( $(date +%s) - start )) s"
grep -q "^SCAN SHIFT PASS" "$out/run.log"
