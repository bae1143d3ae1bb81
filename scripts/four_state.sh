#!/usr/bin/env bash
# Four-state check of the top level
set -u
cd "$(dirname "$0")/.."

# FOUR_STATE_DESIGN names another design file (release 1.1's patched copy),
# and FOUR_STATE_OUT another output folder.
design=${FOUR_STATE_DESIGN:-design.json}
out=${FOUR_STATE_OUT:-build/four_state}
bench=tests/four_state/four_state_tb.sv
case_file=tests/cases/smoke.hex

# pick the run
# --bad checks a copy of the RTL with the reset of m_axis_tvalid removed, and that run must fail.
case "${1:-}" in
  "") ;;
  --bad) out=$out/bad ;;
  *) echo "usage: $0 [--bad]"; echo "0 passed, 1 failed"; exit 2 ;;
esac
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "four-state: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# check the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# RTL in the order of the design file
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in $design"

# kit models of the SRAM macros and the clock gate cell
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "$bench" "$case_file" "${rtl[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# copy the RTL and remove the reset of m_axis_tvalid for the broken run
if [ "${1:-}" = --bad ]; then
  echo "four-state: broken copy of the RTL in $out/rtl, m_axis_tvalid without reset"
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "${rtl[@]}" "$out/rtl/"
  sed -i "/^ *m_axis_tvalid <= 1'b0;\$/d" "$out/rtl/output_reader.sv"
  removed=$(diff rtl/output_reader.sv "$out/rtl/output_reader.sv" | grep -c '^<')
  [ "$removed" -eq 1 ] || fail "expected to remove one reset line from output_reader.sv, removed $removed"
  for index in "${!rtl[@]}"; do
    rtl[index]="$out/rtl/$(basename "${rtl[index]}")"
  done
fi

# build, bench first so that the RTL takes its time scale
echo "four-state: building in $out"
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state_tb.vvp" \
    "$bench" "${rtl[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
  grep -i "error" "$out/build.log" | head -20
  fail "build failed, see $out/build.log"
fi

# run with a time limit
echo "four-state: running"
timeout 600 vvp -n "$out/four_state_tb.vvp" "+case=$case_file" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "four-state: $((SECONDS - start)) s"

# judge the run
[ "$status" -ne 124 ] || fail "simulation timed out"
grep -q "^ERROR:" "$out/run.log" && fail "the design reported errors during the run"
grep -q "^FOUR-STATE FAIL" "$out/run.log" && fail "$(grep -m 1 '^FOUR-STATE FAIL' "$out/run.log")"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
[ "$(grep -v '^$' "$out/run.log" | tail -n 1)" = "FOUR-STATE PASS" ] || fail "no FOUR-STATE PASS line"
echo "1 passed, 0 failed"
