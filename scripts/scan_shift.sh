#!/usr/bin/env bash
# Scan shift simulation of the gate-level netlist
set -u
cd "$(dirname "$0")/.."

netlist=build/flow/final/kourou_rsd.v
out=build/scan_shift
bad=0
simulators="verilator icarus"
harness=tests/scan_shift
mutation=tests/cases/scan_shift_bad/mutate.py

usage() {
  echo "usage: $0 [NETLIST.v | DATABASE.odb] [--bad] [--out DIR] [--simulator verilator|icarus]"
  echo "0 passed, 1 failed"
  exit 2
}

# read the arguments
# --bad checks a copy of the netlist with one scan input rewired, and that run must fail.
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift ;;
    --simulator) [ $# -ge 2 ] || usage; simulators=$2; shift ;;
    -*) usage ;;
    *) netlist=$1 ;;
  esac
  shift
done
[ -n "${simulators// /}" ] || usage
for simulator in $simulators; do
  case "$simulator" in verilator|icarus) ;; *) usage ;; esac
done
[ "$bad" -eq 0 ] || out=$out/bad
mkdir -p "$out"
rm -f "$out/cells.v" "$out/srams.v" "$out/chains.json" "$out/patterns.txt"
start=$SECONDS

fail() {
  echo "scan-shift: $1"
  echo "scan-shift: SCAN-SHIFT FAIL"
  echo "0 passed, 1 failed"
  exit 1
}

elapsed() {
  echo "scan-shift: $1 after $((SECONDS - start)) s"
}

# check the tools
tools="python3 yosys timeout"
case "$netlist" in *.odb) tools="$tools openroad" ;; esac
case " $simulators " in *" verilator "*) tools="$tools verilator make c++" ;; esac
case " $simulators " in *" icarus "*) tools="$tools iverilog vvp" ;; esac
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# check the inputs
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libraries=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
)
inputs=("$netlist" "$cell_library" "${sram_libraries[@]}" "$harness/scan_shift_tb.sv" \
  "$harness/clock_gates.v" "$harness/scan_chains.py" "$harness/write_netlist.tcl")
[ "$bad" -eq 0 ] || inputs+=("$mutation")
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "scan-shift: checking $netlist in $out"

# write the netlist of a database
if [[ "$netlist" == *.odb ]]; then
  echo "scan-shift: writing the netlist of $netlist"
  rm -f "$out/netlist.v"
  SCAN_SHIFT_DATABASE=$netlist SCAN_SHIFT_NETLIST=$out/netlist.v \
    timeout 600 openroad -exit -no_init "$harness/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $out/netlist.log"
  netlist=$out/netlist.v
  [ -s "$netlist" ] || fail "no netlist was written, see $out/netlist.log"
fi

# copy the netlist with one scan input rewired for the broken run
if [ "$bad" -eq 1 ]; then
  python3 "$mutation" "$netlist" "$out/kourou_rsd_bad.v" || fail "the netlist could not be broken"
  netlist=$out/kourou_rsd_bad.v
fi

# Build the cell models from the Liberty
# The Liberty reader gives every flop, latch and gate its function but skips
# the clock gates, which tests/scan_shift/clock_gates.v supplies. The SRAMs are
# empty shells with their ports, because only the flops take part in shifting.
echo "scan-shift: building the cell models"
sram_reads=""
for library in "${sram_libraries[@]}"; do
  sram_reads="$sram_reads read_liberty -lib $library;"
done
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cell_library; $sram_reads
  write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/srams.v" > /dev/null 2>&1 \
  || fail "yosys could not build the cell models, see $out/models.log"
models=("$out/cells.v" "$out/srams.v" "$harness/clock_gates.v")

# trace the chains
echo "scan-shift: tracing the chains of $netlist"
python3 "$harness/scan_chains.py" trace "$netlist" --models "${models[@]}" --out "$out/chains.json"
status=$?
[ "$status" -le 1 ] || fail "the chains could not be traced"
[ "$status" -eq 0 ] || echo "scan-shift: the trace found problems, simulating all the same"
elapsed "traced"

# write the patterns
cycles=$(python3 "$harness/scan_chains.py" patterns --chains "$out/chains.json" --out "$out/patterns.txt") \
  || fail "the patterns could not be written"
[[ "$cycles" =~ ^[0-9]+$ ]] || fail "unreadable pattern length: $cycles"
echo "scan-shift: $cycles shift cycles on every chain"

# simulate and compare
verdict=0
sources=("$harness/scan_shift_tb.sv" "$netlist" "${models[@]}")
arguments=("+patterns=$out/patterns.txt" "+cycles=$cycles")
for simulator in $simulators; do
  work=$out/$simulator
  rm -rf "$work"
  mkdir -p "$work"
  echo "scan-shift: $simulator: building"
  if [ "$simulator" = verilator ]; then
    # Every flop starts from a random value, so no chain passes on a reset state.
    timeout 1200 verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 \
      || fail "$simulator: build failed, see $work/build.log"
    command=("$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+5)
  else
    # Every flop starts unknown, so an unknown bit that reaches scan_out is a mismatch.
    timeout 600 iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift_tb.vvp" "${sources[@]}" \
      > "$work/build.log" 2>&1 || fail "$simulator: build failed, see $work/build.log"
    command=(vvp -n "$work/scan_shift_tb.vvp")
  fi
  elapsed "$simulator: built"

  echo "scan-shift: $simulator: shifting"
  timeout 900 "${command[@]}" "${arguments[@]}" "+results=$work/results.txt" 2>&1 | tee "$work/run.log" \
    | grep "^scan-shift:\|ERROR"
  status=${PIPESTATUS[0]}
  [ "$status" -ne 124 ] || fail "$simulator: simulation timed out"
  [ "$status" -eq 0 ] || fail "$simulator: simulation exited with status $status, see $work/run.log"
  grep -q "^SCAN-SHIFT DONE: $cycles cycles" "$work/run.log" || fail "$simulator: the simulation did not finish"
  elapsed "$simulator: simulated"

  python3 "$harness/scan_chains.py" compare --chains "$out/chains.json" --patterns "$out/patterns.txt" \
    --results "$work/results.txt" --cycles "$cycles" --simulator "$simulator" || verdict=1
done

# judge the run
echo "scan-shift: $((SECONDS - start)) s"
if [ "$verdict" -ne 0 ]; then
  echo "scan-shift: SCAN-SHIFT FAIL"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "scan-shift: SCAN-SHIFT PASS"
echo "1 passed, 0 failed"
