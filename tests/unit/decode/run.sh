#!/bin/sh
# Build and run the decode control unit testbench on every scenario
set -e
cd "$(dirname "$0")/../../.."

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OBJ=build/decode/obj

echo "writing scenarios"
python3 tests/unit/decode/make_scenarios.py

echo "building testbench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
  --x-assign unique --x-initial unique \
  --top-module tb_decode_control --Mdir $OBJ -o tb_decode_control \
  rtl/rsd_pkg.sv rtl/decode_control.sv rtl/erasure_scan.sv rtl/error_map.sv rtl/retry_controller.sv \
  rtl/solver_feeder.sv rtl/sram_256x16.sv rtl/sram_64x64.sv rtl/syndrome_store.sv rtl/syndrome_unit.sv \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/unit/decode/tb_decode_control.sv > build/decode/verilator.log 2>&1 || {
    grep -A3 "%Error" build/decode/verilator.log
    exit 1
  }

failures=0
for scenario in ${SCENARIOS:-round2 stale span3 cap limits rules neighbour edges random random2 random3 stream saturate worst heavy}; do
  echo "running $scenario"
  # run with the planned latencies, then with a fast and a slow solver
  for timing in "40 10" "4 0" "400 30"; do
    set -- $timing
    log=build/decode/$scenario-$1.log
    $OBJ/tb_decode_control +verilator+rand+reset+2 +verilator+seed+${SEED:-1} \
      +solver_latency=$1 +chien_tail=$2 +scenario=build/unit/decode/$scenario.txt > $log 2>&1 || true
    if grep -q "^PASS" $log; then
      echo "$(grep "^PASS" $log), solver latency $1"
    else
      grep -m 10 "ERROR\|FAIL\|Error" $log || echo "FAIL $scenario: no verdict"
      failures=$((failures + 1))
    fi
  done
done
# restores and a third round at the input rate
for scenario in worst heavy; do
  log=build/decode/$scenario-paced.log
  $OBJ/tb_decode_control +verilator+rand+reset+2 +spacing=2040 \
    +scenario=build/unit/decode/$scenario.txt > $log 2>&1 || true
  if grep -q "^PASS" $log; then
    echo "$(grep "^PASS" $log), one block every 2040 cycles"
  else
    grep -m 10 "ERROR\|FAIL\|Error" $log || echo "FAIL $scenario paced: no verdict"
    failures=$((failures + 1))
  fi
done

# core reset in mid-traffic, at several points of a block
for reset_at in 700 2500 3333 4100; do
  log=build/decode/reset-$reset_at.log
  $OBJ/tb_decode_control +verilator+rand+reset+2 +verilator+seed+${SEED:-1} +reset_at=$reset_at \
    +scenario=build/unit/decode/heavy.txt > $log 2>&1 || true
  if grep -q "^PASS" $log; then
    echo "$(grep "^PASS" $log), reset at cycle $reset_at"
  else
    grep -m 10 "ERROR\|FAIL\|Error" $log || echo "FAIL reset at $reset_at: no verdict"
    failures=$((failures + 1))
  fi
done

echo "$failures runs failed"
test $failures -eq 0
