#!/usr/bin/env bash
# Mutant equivalence proofs
set -u
cd "$(dirname "$0")"

# work folders go under FORMAL_OUT, relative to the repository root
OUT=${FORMAL_OUT:-build/formal}
case "$OUT" in /*) ;; *) OUT=../../$OUT ;; esac
mkdir -p "$OUT"

# set-up, task and expected result; a bad set-up must end in a counterexample
JOBS=(
  "queue_bound.sby prove PASS"
  "queue_bound.sby cover PASS"
  "queue_bound_bad.sby - FAIL"
  "row_index.sby prove PASS"
  "row_index.sby cover PASS"
  "row_index_bad.sby - FAIL"
  "reset_handshake.sby prove PASS"
  "reset_handshake.sby cover PASS"
  "reset_handshake_bad.sby - FAIL"
)

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "proofs: $tool not found"; echo "0 passed, ${#JOBS[@]} failed"; exit 1; }
done

passed=0
failed=0
for job in "${JOBS[@]}"; do
  read -r file task expected <<< "$job"
  name=${file%.sby}
  [ "$task" = - ] && task= || name=${name}_$task
  start=$SECONDS

  # run with a time limit; a time-out or crash gives no DONE line and fails
  timeout 1800 sby -f -d "$OUT/$name" "$file" $task > "$OUT/$name.log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$OUT/$name.log" | tail -n 1)
  if [ "$result" = "$expected" ]; then
    passed=$((passed + 1))
    verdict=ok
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-4s %-22s %-7s expected %-4s %4d s\n' "$verdict" "$name" "${result:-none}" "$expected" \
    $((SECONDS - start))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
