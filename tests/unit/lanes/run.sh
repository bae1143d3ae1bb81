#!/bin/sh
# Chien/Forney lanes unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/lanes
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

echo "run.sh: generating vectors"
python3 "$root/tests/unit/lanes/gen_vectors.py" "$work/vectors.txt"

echo "run.sh: building the bench"
verilator --binary --timing -Wno-fatal -j 4 --assert -DFUNCTIONAL --Mdir "$work/obj_dir" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$root/rtl/rsd_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/chien_coefficient.sv" "$root/rtl/chien_lane.sv" \
  "$root/rtl/chien_forney.sv" "$root/tests/unit/lanes/lanes_tb.sv" \
  --top-module lanes_tb -o lanes_tb > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

echo "run.sh: running"
"$work/obj_dir/lanes_tb" +vectors="$work/vectors.txt" | tee "$work/run.log"
grep -q "lanes_tb: PASS" "$work/run.log"
