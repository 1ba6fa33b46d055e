#!/bin/bash
# Usage: scripts/gatesim_seeds.sh GATESIM_DIR FIRST LAST [JOBS]
#
# Runs the final netlist's gate simulation, as built by the sign-off command's gatesim
# check, from more random start seeds than that check draws. GATESIM_DIR is the check's
# folder of one netlist (build/signoff/LEVEL/gatesim/final). Every run file of seed 1
# (run.TEST.seed1.log.cmd) is repeated with +verilator+seed+N for N from FIRST to LAST,
# so each seed starts every register, memory and bench variable from another random
# state. A run passes only when it exits with status 0 and prints BENCH PASS, with no
# BENCH FAIL and no failed assertion. The script fails when it finds no run file, when
# a run fails or times out, or when a log cannot be read.
set -u
dir=${1:?gatesim folder}
first=${2:?first seed}
last=${3:?last seed}
jobs=${4:-8}
out=${SEEDS_OUT:-$dir/seeds}
mkdir -p "$out" || exit 1

shopt -s nullglob
cmds=("$dir"/run.*.seed1.log.cmd)
if [ ${#cmds[@]} -eq 0 ]; then
  echo "gatesim-seeds: FAIL no run files in $dir"
  exit 1
fi

list=$out/runs.txt
: > "$list"
for cmd in "${cmds[@]}"; do
  name=$(basename "$cmd" .seed1.log.cmd)
  base=$(sed -e 's/ +verilator+seed+[0-9]*//g' "$cmd")
  for seed in $(seq "$first" "$last"); do
    printf '%s\t%s\t%s\n' "$name.seed$seed" "$seed" "$base" >> "$list"
  done
done

run_one() {
  local tag=$1 seed=$2 base=$3 out=$4
  local log=$out/$tag.log
  timeout 600 bash -c "$base +verilator+seed+$seed" > "$log" 2>&1
  local rc=$?
  if [ $rc -ne 0 ]; then
    echo "FAIL $tag status $rc"
  elif ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL $tag no BENCH PASS"
  elif grep -q 'BENCH FAIL\|Assertion failed' "$log"; then
    echo "FAIL $tag $(grep -m1 'BENCH FAIL\|Assertion failed' "$log")"
  else
    echo "PASS $tag"
  fi
}
export -f run_one

results=$out/results.txt
while IFS=$'\t' read -r tag seed base; do
  printf '%s\0%s\0%s\0%s\0' "$tag" "$seed" "$base" "$out"
done < "$list" | xargs -0 -n 4 -P "$jobs" bash -c 'run_one "$@"' _ > "$results"

total=$(wc -l < "$list")
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
grep '^FAIL ' "$results"
if [ "$passed" -eq "$total" ] && [ "$failed" -eq 0 ]; then
  echo "gatesim-seeds: PASS $passed of $total runs, seeds $first to $last, ${#cmds[@]} tests"
  exit 0
fi
echo "gatesim-seeds: FAIL $passed of $total runs passed, $failed failed, seeds $first to $last"
exit 1
