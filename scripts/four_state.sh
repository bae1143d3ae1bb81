#!/usr/bin/env bash
# Four-state check of the top level
set -u
cd "$(dirname "$0")/.."

# FOUR_STATE_DESIGN names another design file (release 1.1's patched copy),
# FOUR_STATE_OUT another output folder, and FOUR_STATE_NETLIST a final netlist to run instead of the RTL.
design=${FOUR_STATE_DESIGN:-design.json}
netlist=${FOUR_STATE_NETLIST:-}
if [ -n "$netlist" ]; then
  out=${FOUR_STATE_OUT:-build/four_state_netlist}
else
  out=${FOUR_STATE_OUT:-build/four_state}
fi
bench=tests/four_state/four_state_tb.sv
case_file=tests/cases/smoke.hex
mutation=tests/cases/four_state_netlist_bad/mutate.py

# pick the run
# --bad checks a copy of the RTL or of the netlist with the reset of m_axis_tvalid removed, and
# that run must fail.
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

# judge the run
judge() {
  [ "$status" -ne 124 ] || fail "simulation timed out"
  grep -q "^ERROR:" "$out/run.log" && fail "the design reported errors during the run"
  grep -q "^FOUR-STATE FAIL" "$out/run.log" && fail "$(grep -m 1 '^FOUR-STATE FAIL' "$out/run.log")"
  [ "$status" -eq 0 ] || fail "simulation exited with status $status"
  [ "$(grep -v '^$' "$out/run.log" | tail -n 1)" = "FOUR-STATE PASS" ] || fail "no FOUR-STATE PASS line"
  echo "1 passed, 0 failed"
  exit 0
}

# run the bench on a netlist
run_netlist() {
  local kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
  local cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  local primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  local top macros srams file flop_outputs delayed
  echo "four-state: netlist $netlist, design $design"

  # read the top and the macros from the design file
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
    || fail "no top in $design"
  mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")
  [ "${#macros[@]}" -gt 0 ] && [ -n "${macros[0]}" ] || fail "no macros in $design"
  srams=()
  for file in "${macros[@]}"; do
    srams+=("$kit/sg13g2_sram/verilog/$file.v")
  done
  srams+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

  # check the inputs
  local inputs=("$bench" "$case_file" "$netlist" "$cells" "$primitives" "${srams[@]}")
  [ "${1:-}" != --bad ] || inputs+=("$mutation")
  for file in "${inputs[@]}"; do
    [ -f "$file" ] || fail "missing $file"
  done
  grep -q "^module $top\b" "$netlist" || fail "no module $top in $netlist"

  # Delay the kit's flop and latch outputs by 10 ps, so that every flop samples before any flop changes
  # behind the zero-delay clock tree; the kit's tables keep an unknown reset unknown where Liberty's drop it.
  echo "four-state: building the cell models"
  flop_outputs=$(grep -cE '^\s*buf \((Q|Q_N), int_fwire_IQN?\);' "$cells")
  sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$cells" > "$out/cells.v"
  delayed=$(grep -c 'buf #0.01 (Q' "$out/cells.v")
  [ "$flop_outputs" -gt 0 ] && [ "$delayed" -eq "$flop_outputs" ] \
    || fail "delayed $delayed of $flop_outputs flop and latch outputs in $cells"
  echo "four-state: $delayed flop and latch outputs delayed"

  # copy the netlist without the reset of m_axis_tvalid for the broken run
  if [ "${1:-}" = --bad ]; then
    python3 "$mutation" "$netlist" "$out/kourou_rsd_bad.v" || fail "the netlist could not be broken"
    netlist=$out/kourou_rsd_bad.v
  fi

  # build, bench first so that the netlist takes its time scale
  echo "four-state: building in $out"
  timeout 600 iverilog -g2012 -Wportbind -DFUNCTIONAL -s four_state_tb -o "$out/four_state_tb.vvp" \
    "$bench" "$netlist" "$out/cells.v" "$primitives" "${srams[@]}" > "$out/build.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    grep -i "error" "$out/build.log" | head -20
    [ "$status" -ne 124 ] || fail "build timed out"
    fail "build failed, see $out/build.log"
  fi
  grep -q "module $top with dangling input port" "$out/build.log" \
    && fail "the bench leaves an input of $top open, see $out/build.log"

  # run with a time limit, scan_out apart
  echo "four-state: running"
  timeout 600 vvp -n "$out/four_state_tb.vvp" "+case=$case_file" +scan_chains 2>&1 | tee "$out/run.log"
  status=${PIPESTATUS[0]}
  echo "four-state: $((SECONDS - start)) s"
  grep "^scan_out not judged" "$out/run.log" | sed 's/^/four-state: /'

  judge
}

# take the netlist when one is named
[ -z "$netlist" ] || run_netlist "${1:-}"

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

judge
