#!/bin/sh
# Counter bank unit bench
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${OUT:-$root/build/unit/counters}
source=${COUNTER_BANK:-$root/build/eco/src/rtl/counter_bank.sv}
seeds=${SEEDS:-"1 2 3"}

# --patch FILE runs the bench on a patched copy of the module (a bad case under tests/cases)
patch_file=
if [ $# -ge 1 ] && [ "$1" = --patch ]; then
  if [ $# -lt 2 ] || [ ! -f "$2" ]; then
    echo "usage: $0 [--patch FILE]"
    echo "0 passed, 1 failed"
    exit 2
  fi
  patch_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
fi

# The release 1.1 module, with FAILED_BLOCKS, comes from make eco-sources.
if [ ! -f "$source" ]; then
  echo "run.sh: $source not found; make eco-sources writes it"
  echo "0 passed, 1 failed"
  exit 1
fi

# copy the module and apply the patch
rm -rf "$work/rtl" "$work/obj"
mkdir -p "$work/rtl"
cp "$source" "$work/rtl/counter_bank.sv"
if [ -n "$patch_file" ]; then
  echo "run.sh: patching the copy in $work/rtl with $patch_file"
  if ! patch -s -p1 -d "$work" < "$patch_file"; then
    echo "run.sh: patch does not apply"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

echo "run.sh: building the bench on $work/rtl/counter_bank.sv, copied from $source"
if ! verilator --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique \
    --top-module counter_bank_tb -Mdir "$work/obj" -o counter_bank_tb \
    "$(dirname "$source")/sync_bit.sv" "$work/rtl/counter_bank.sv" "$root/tests/unit/counters/counter_bank_tb.sv" \
    > "$work/build.log" 2>&1; then
  grep -A3 "%Error" "$work/build.log" | head -20
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for seed in $seeds; do
  echo "run.sh: running seed $seed from a random start state"
  log=$work/run_$seed.log
  "$work/obj/counter_bank_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
  grep "^counter_bank_tb:" "$log"
  if grep -q "^counter_bank_tb: PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
