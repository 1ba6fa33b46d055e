#!/bin/bash
set -uo pipefail

usage() {
  cat <<'EOF'
usage: tests/cases/flat_timing_cases.sh [--level top|pair] [--work DIR] [--allowed COUNT]
         [--top-out DIR | --top-netlist FILE --top-spef-slow FILE --top-spef-fast FILE]
         [--pair-out DIR | --pair-netlist FILE --pair-spef-slow FILE --pair-spef-fast FILE]
         [--func-sdc FILE]
EOF
  exit 2
}

level=top
work=build/flat_timing/cases
allowed=0
func_sdc=""
declare -A input

# ARGUMENTS
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level) level=$2 ;;
    --work) work=$2 ;;
    --allowed) allowed=$2 ;;
    --func-sdc) func_sdc=$2 ;;
    --top-out|--pair-out)
      name=${1#--}; name=${name%-out}
      input[$name,netlist]=$2/layout/final.v
      for corner in slow fast; do
        found=("$2"/parasitics/$corner*.spef)
        input[$name,$corner]=${found[0]}
      done ;;
    --top-netlist|--pair-netlist)
      name=${1#--}; input[${name%-netlist},netlist]=$2 ;;
    --top-spef-slow|--top-spef-fast|--pair-spef-slow|--pair-spef-fast)
      name=${1#--}; input[${name%%-*},${name##*-}]=$2 ;;
    *) usage ;;
  esac
  shift 2
done
case $level in
  top) levels="top pair" ;;
  pair) levels="pair" ;;
  *) usage ;;
esac
mkdir -p "$work"

# Runs flat timing in func on the given inputs, with the overrides in "$@".
flat() {
  local name=$1
  shift
  local arguments=(--level $level --work "$work/$name" --modes func --allowed $allowed)
  for part in $levels; do
    arguments+=(--$part-netlist "${input[$part,netlist]:-}" --$part-spef-slow "${input[$part,slow]:-}"
                --$part-spef-fast "${input[$part,fast]:-}")
  done
  [ -n "$func_sdc" ] && arguments+=(--sdc func=$func_sdc)
  bash scripts/flat_timing.sh "${arguments[@]}" "$@" > "$work/$name.log" 2>&1
}

# Passes when the case's run failed and its log shows the expected reason.
status=0
expect() {
  local name=$1 run_status=$2 pattern=$3
  if [ "$run_status" -eq 0 ]; then
    echo "case $name: FAIL (flat timing passed on a bad input)"
    status=1
  elif grep -qE "$pattern" "$work/$name.log"; then
    echo "case $name: fails as expected: $(grep -m1 -oE "$pattern.*" "$work/$name.log" | cut -c1-120)"
  else
    echo "case $name: FAIL (failed for another reason, see $work/$name.log)"
    grep -m1 -E "FAIL|missing" "$work/$name.log" | cut -c1-160
    status=1
  fi
}

# REFERENCE
# The unchanged inputs give the total negative slack that the clock case must fall below.
flat reference
reference_status=$?
reference_tns=$(awk '$1 == "func" && $2 == "slow" && $3 == "setup" { print $5; exit }' "$work/reference.log")
echo "reference: $(grep -m1 '^func *slow' "$work/reference.log" || echo "no result") (exit $reference_status)"
if ! [[ $reference_tns =~ ^-?[0-9.]+$ ]]; then
  echo "flat_timing_cases: the reference run gave no setup slack, so no case can be judged"
  tail -3 "$work/reference.log"
  echo "flat_timing_cases: FAIL"
  exit 1
fi

# TIGHT LANE CLOCK
# The base SDC of the reference goes to the case's file, which adds the uncertainty.
if [ -n "$func_sdc" ]; then
  FLAT_BASE_SDC=$func_sdc flat tight_lane_clk --sdc func=tests/cases/flat_timing_tight_lane_clk.sdc
else
  flat tight_lane_clk --sdc func=tests/cases/flat_timing_tight_lane_clk.sdc
fi
run_status=$?
tight_tns=$(awk '$1 == "func" && $2 == "slow" && $3 == "setup" { print $5; exit }' "$work/tight_lane_clk.log")
if [[ $tight_tns =~ ^-?[0-9.]+$ ]] && awk -v t="$tight_tns" -v r="$reference_tns" 'BEGIN { exit !(t < r) }'; then
  expect tight_lane_clk $run_status "slow +setup .*FAIL \(negative slack\)"
else
  echo "case tight_lane_clk: FAIL (setup TNS '$tight_tns' is not below the reference $reference_tns)"
  status=1
fi

# LOOSE HOLD
# The slow corner's hold row must fail too, not only the fast corner's.
if [ -n "$func_sdc" ]; then
  FLAT_BASE_SDC=$func_sdc flat hold_lane_clk --sdc func=tests/cases/flat_timing_hold_lane_clk.sdc
else
  flat hold_lane_clk --sdc func=tests/cases/flat_timing_hold_lane_clk.sdc
fi
run_status=$?
if grep -qE "^func +fast +hold .*FAIL \(negative slack\)" "$work/hold_lane_clk.log"; then
  expect hold_lane_clk $run_status "func +slow +hold .*FAIL \(negative slack\)"
else
  echo "case hold_lane_clk: FAIL (the fast corner's hold row did not fail either, see $work/hold_lane_clk.log)"
  status=1
fi

# MISSING SPEF
flat missing_spef --pair-spef-slow "$work/no_such_file.spef"
expect missing_spef $? "missing input"

# UNANNOTATED NETS
# The partition's SPEF cut after its first half of nets.
nets=$(grep -c '^\*D_NET' "${input[pair,slow]}")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' \
  "${input[pair,slow]}" > "$work/half.spef"
flat half_spef --pair-spef-slow "$work/half.spef"
expect half_spef $? "drivers are not fully annotated"

# UNKNOWN CELL
# One standard cell of the partition renamed to a master that no Liberty view holds.
sed '0,/^ *sg13g2_buf_[0-9]* /s//  sg13g2_buf_unknown /' "${input[pair,netlist]}" > "$work/unknown_cell.v"
flat unknown_cell --pair-netlist "$work/unknown_cell.v"
expect unknown_cell $? "sg13g2_buf_unknown"

# EMPTY PARTITION
# At the top, a partition netlist with the ports alone links, and must still fail.
if [ $level = top ]; then
  awk '/^ *(sg13g2_|RM_IHPSG13)/ { skip = 1 } skip { if (/\);$/) skip = 0; next } !/^ *assign/' \
    "${input[pair,netlist]}" > "$work/empty_pair.v"
  flat empty_pair --pair-netlist "$work/empty_pair.v"
  expect empty_pair $? "holds no cells"
fi

# THE ECO'S FLAT HOLD READING
# eco_flat_hold.sh reads SPEF prefixes, so the inputs are linked under such names. On
# the unchanged inputs it must give a well-formed list and two judged lines; with the
# partition's slow SPEF missing it must fail.
if [ $level = top ]; then
  links=$work/eco_flat_inputs
  mkdir -p "$links"
  for part in top pair; do
    for corner in slow fast; do
      ln -sfn "$(realpath "${input[$part,$corner]}")" "$links/${part}_$corner.spef"
    done
  done
  eco_flat() {
    local name=$1
    shift
    rm -f "$work/$name.judged" "$work/$name.list"
    bash flow/common/eco_flat_hold.sh --top-netlist "${input[top,netlist]}" --pair-netlist "${input[pair,netlist]}" \
      --margin 0.08 --work "$work/$name" --list "$work/$name.list" --judged "$work/$name.judged" "$@" \
      > "$work/$name.log" 2>&1
  }
  eco_flat eco_flat_reference --top-spef "$links/top" --pair-spef "$links/pair"
  run_status=$?
  if [ $run_status -eq 0 ] && [ "$(awk '$1 ~ /^flat_(slow|fast)$/ && $2 ~ /^-?[0-9.]+$/' "$work/eco_flat_reference.judged" | wc -l)" = 2 ] &&
     ! grep -qvE '^[^ ]+ -?[0-9.]+$' "$work/eco_flat_reference.list" && ! grep -q '^u_pair[0-9]/' "$work/eco_flat_reference.list"; then
    echo "case eco_flat_reference: passes as expected: $(tr '\n' ' ' < "$work/eco_flat_reference.judged")$(wc -l < "$work/eco_flat_reference.list") endpoints"
  else
    echo "case eco_flat_reference: FAIL (exit $run_status, see $work/eco_flat_reference.log)"
    status=1
  fi
  ln -sfn "$work/no_such_file.spef" "$links/gone_slow.spef"
  ln -sfn "$(realpath "${input[pair,fast]}")" "$links/gone_fast.spef"
  eco_flat eco_flat_missing --top-spef "$links/top" --pair-spef "$links/gone"
  expect eco_flat_missing $? "the slow session did not finish"
fi

if [ $status -eq 0 ]; then
  echo "flat_timing_cases: PASS"
else
  echo "flat_timing_cases: FAIL"
fi
exit $status
