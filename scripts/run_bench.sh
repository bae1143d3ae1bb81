#!/usr/bin/env bash
# Top-level testbench runs
set -u
cd "$(dirname "$0")/.."

PERIOD_NS=${CLK_PERIOD_NS:-8.695}

# build and logs go under BENCH_OUT when it is set
OUT=${BENCH_OUT:-build/tb}
mkdir -p "$OUT/logs"

# --patch FILE runs the bench on a patched copy of the RTL (a bad case under tests/cases),
# and --revert FILE on a copy with that patch taken back (the RTL before a mend)
patches=()
while [ $# -gt 0 ]; do
  case "$1" in
    --patch|--revert)
      [ $# -ge 2 ] && [ -f "$2" ] || { echo "usage: $0 [--patch FILE | --revert FILE]... [RUN]..."; echo "0 passed, 1 failed"; exit 2; }
      patches+=("$1 $2")
      shift 2 ;;
    *) break ;;
  esac
done

# BENCH_TOP=reset_handshake_tb runs the reset and CONFIG handshake bench instead,
# BENCH_TOP=config_reset_tb the directed bench of a register-port reset at a
# CONFIG send, BENCH_TOP=stream_words_tb the stream port bench,
# BENCH_TOP=stream_flush_tb the frame buffer flush bench of the low-power RTL,
# and BENCH_FILE another copy of the main bench (release 1.1's)
BENCH_TOP=${BENCH_TOP:-kourou_rsd_tb}
case "$BENCH_TOP" in
  kourou_rsd_tb)
    BENCH_FILE=${BENCH_FILE:-tb/kourou_rsd_tb.sv}
    RUNS=(
      "+test=workload"
      "+test=latency"
      "+test=depths +seed=3"
      "+test=lengths +seed=4"
      "+test=review +seed=5"
      "+test=registers +seed=6"
      "+test=resets_core +seed=7"
      "+test=resets_register +seed=8"
      "+test=resets_both +seed=9"
      "+test=resets_transfer +seed=10"
      "+test=resets_read +seed=11"
      "+test=stress +seed=12"
    ) ;;
  reset_handshake_tb)
    BENCH_FILE=tests/bench/reset_handshake_tb.sv
    RUNS=("+seed=1" "+seed=2" "+seed=3") ;;
  stream_words_tb)
    BENCH_FILE=tests/bench/stream_words_tb.sv
    RUNS=("+seed=1" "+seed=2") ;;
  stream_flush_tb)
    BENCH_FILE=tests/bench/stream_flush_tb.sv
    RUNS=("+seed=1" "+seed=2 +stall=20 +gaps=10") ;;
  config_reset_tb)
    BENCH_FILE=tests/bench/config_reset_tb.sv
    RUNS=("+phase_ns=3.3" "+phase_ns=14.1") ;;
  *)
    echo "unknown BENCH_TOP $BENCH_TOP"
    echo "0 passed, 1 failed"
    exit 2 ;;
esac

# RTL in tool order: package first, then the rest alphabetically (RTL_FILES replaces the list)
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  rtl=(rtl/rsd_pkg.sv)
  for f in $(ls rtl/*.sv | sort); do
    [ "$f" = rtl/rsd_pkg.sv ] || rtl+=("$f")
  done
fi

# copy the RTL and apply the patches
if [ ${#patches[@]} -gt 0 ]; then
  rm -rf "$OUT/rtl"
  mkdir -p "$OUT/rtl"
  cp "${rtl[@]}" "$OUT/rtl/"
  for entry in "${patches[@]}"; do
    read -r how patch_file <<< "$entry"
    direction=()
    [ "$how" = --revert ] && direction=(-R)
    echo "patching the RTL copy in $OUT/rtl with $how $patch_file"
    if ! patch -s -p1 "${direction[@]}" -d "$OUT" < "$patch_file"; then
      echo "patch $patch_file does not apply"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  for index in "${!rtl[@]}"; do
    rtl[index]="$OUT/rtl/$(basename "${rtl[index]}")"
  done
fi

# kit models of the cells and SRAM macros
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# build, with a compiler cache where one is installed
command -v ccache > /dev/null && export OBJCACHE=ccache
echo "building the bench in $OUT/obj"
if ! verilator --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL --top-module "$BENCH_TOP" \
    -Mdir "$OUT/obj" -o "$BENCH_TOP" "${rtl[@]}" "${models[@]}" "$BENCH_FILE" \
    > "$OUT/logs/build.log" 2>&1; then
  grep -E "%Error" "$OUT/logs/build.log" | head -20
  echo "build failed, see $OUT/logs/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# select runs by name when names are given (scripts/run_bench.sh registers resets_core)
selected=()
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [ $# -eq 0 ]; then
    selected+=("$run")
  else
    for want in "$@"; do
      case "$name" in "$want"|"test=$want"|"test=$want,"*) selected+=("$run") ;; esac
    done
  fi
done

# repeat each selected run with the seeds in SEEDS when it is set (SEEDS="1 2 3")
if [ -n "${SEEDS:-}" ]; then
  seeded=()
  for run in "${selected[@]}"; do
    for seed in $SEEDS; do
      seeded+=("$(echo "$run" | sed 's/ +seed=[0-9]*//') +seed=$seed")
    done
  done
  selected=("${seeded[@]}")
fi

# run, reading the scenarios from CASES_DIR when it is set, with the plusargs in
# BENCH_PLUSARGS added to every run
extra=()
[ -n "${CASES_DIR:-}" ] && extra+=("+cases=$CASES_DIR")
[ -n "${BENCH_PLUSARGS:-}" ] && read -r -a more <<< "$BENCH_PLUSARGS" && extra+=("${more[@]}")
passed=0
failed=0
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$OUT/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/$BENCH_TOP" $run "${extra[@]}" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed "s/^/  $name: /"
  printf '%-32s %6.1f s  %s\n' "$name" "$seconds" "$last"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
