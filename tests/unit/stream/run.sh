#!/bin/sh
# Build and run the stream bench with the kit models and the decode-side stand-ins
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/stream/stream_tb}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$out" "$out/sram"

echo "building SRAM wrapper bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
  --top-module sram_tb -Mdir "$out/sram" -o sram_tb \
  "$root/rtl/sram_256x16.sv" \
  "$root/rtl/sram_512x32.sv" \
  "$root/rtl/sram_64x64.sv" \
  "$root/tests/unit/stream/sram_tb.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/sram/build.log" 2>&1 || { tail -30 "$out/sram/build.log"; exit 1; }
echo "running SRAM wrapper bench"
"$out/sram/sram_tb" | tee "$out/sram/run.log"
grep -q "^PASS" "$out/sram/run.log"

echo "building stream bench in $out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
  --x-assign unique --x-initial unique \
  --top-module stream_tb -Mdir "$out" -o stream_tb \
  "$root/rtl/rsd_pkg.sv" \
  "$root/rtl/buffer_manager.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/config_receiver.sv" \
  "$root/rtl/counter_bank.sv" \
  "$root/rtl/input_writer.sv" \
  "$root/rtl/kourou_rsd.sv" \
  "$root/rtl/output_reader.sv" \
  "$root/rtl/register_port.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/sram_512x32.sv" \
  "$root/rtl/sync_bit.sv" \
  "$root/tests/unit/stream/standin_chien_forney.sv" \
  "$root/tests/unit/stream/standin_decode_control.sv" \
  "$root/tests/unit/stream/standin_key_equation_solver.sv" \
  "$root/tests/unit/stream/stream_tb.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

for seed in $seeds; do
  echo "running seed $seed from a random start state"
  "$out/stream_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 | tee "$out/run_$seed.log"
  grep -q "^PASS" "$out/run_$seed.log"
done
echo "stream bench passed"
