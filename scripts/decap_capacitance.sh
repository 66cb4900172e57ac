#!/bin/bash
# Capacitance and leakage of the kit's decap cells at the three corners, from an
# AC analysis of their subcircuits with the kit's MOS models. The Liberty views
# give the cells no capacitance.
set -euo pipefail
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
models=$kit/libs.tech/ngspice/models
cells=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
for file in $models/cornerMOSlv.lib $cells; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The MOS models are Verilog-A, compiled for ngspice's OSDI interface.
for model in psp103 psp103_nqs; do
  [ -f $kit/libs.tech/ngspice/osdi/$model.osdi ] || { echo "missing $model.osdi"; exit 1; }
  echo "osdi '$kit/libs.tech/ngspice/osdi/$model.osdi'" >> $work/.spiceinit
done

for corner in "tt 1.2 25" "ss 1.08 125" "ff 1.32 -40"; do
  set -- $corner
  cat > $work/decap_$1.sp <<DECK
* decap cells at $1, $2 V, $3 C
.lib $models/cornerMOSlv.lib mos_$1
.include $cells
.temp $3
V4 supply4 0 DC $2 AC 1
X4 supply4 0 sg13g2_decap_4
V8 supply8 0 DC $2 AC 1
X8 supply8 0 sg13g2_decap_8
.control
op
let leak4 = -i(V4) * $2
let leak8 = -i(V8) * $2
print leak4 leak8
ac lin 1 1e6 1e6
let cap4 = -imag(i(V4)) / (2 * pi * frequency)
let cap8 = -imag(i(V8)) / (2 * pi * frequency)
print cap4 cap8
.endc
.end
DECK
  (cd $work && ngspice -b decap_$1.sp > decap_$1.log 2>&1) || { cat $work/decap_$1.log; exit 1; }
  values=$(grep -E "^(leak|cap)[48] " $work/decap_$1.log | awk '{print $1, $3}')
  [ $(echo "$values" | wc -l) -eq 4 ] || { echo "corner $1: unreadable output"; cat $work/decap_$1.log; exit 1; }
  echo "$values" | awk -v corner=$1 '
    /^cap/  {cap[$1] = $2 * 1e15}
    /^leak/ {leak[$1] = $2 * 1e9}
    END {printf "%s  decap_4 %.2f fF %.3f nW  decap_8 %.2f fF %.3f nW\n", corner, cap["cap4"], leak["leak4"], cap["cap8"], leak["leak8"]}'
done
