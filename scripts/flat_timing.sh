#!/bin/bash
set -uo pipefail

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [--level top|pair] [--work DIR]
         [--top-out DIR] [--pair-out DIR]
         [--top-netlist FILE] [--top-spef FILE] [--top-spef-slow FILE] [--top-spef-fast FILE]
         [--pair-netlist FILE] [--pair-spef FILE] [--pair-spef-slow FILE] [--pair-spef-fast FILE]
         [--sdc MODE=FILE] [--modes "func shift mbist"] [--allowed COUNT]
EOF
  exit 2
}

level=top
work=build/flat_timing
modes="func shift mbist"
corners="slow fast"
allowed=0
declare -A netlist spef sdc

# A sign-off out folder holds the final netlist and one SPEF for each corner, named as the
# kit's Liberty files end (slow_1p08V_125C, fast_1p32V_m40C).
set_out() {
  local corner found
  netlist[$1]=$2/layout/final.v
  for corner in $corners; do
    found=("$2"/parasitics/$corner*.spef)
    spef[$1,$corner]=${found[0]}
    if [ ${#found[@]} -gt 1 ]; then
      spef[$1,$corner]="$2/parasitics/$corner*.spef matches ${#found[@]} files"
    fi
  done
}

# ARGUMENTS
# The flow's own 6_final.spef has one corner only, and --top-spef or --pair-spef gives it
# to both. Its netlist is then 6_1_fill.v, because 6_final.v leaves out the antenna
# diodes that the SPEF holds.
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level) level=$2 ;;
    --work) work=$2 ;;
    --modes) modes=$2 ;;
    --allowed) allowed=$2 ;;
    --top-out) set_out top "$2" ;;
    --pair-out) set_out pair "$2" ;;
    --top-netlist) netlist[top]=$2 ;;
    --pair-netlist) netlist[pair]=$2 ;;
    --top-spef) spef[top,slow]=$2; spef[top,fast]=$2 ;;
    --pair-spef) spef[pair,slow]=$2; spef[pair,fast]=$2 ;;
    --top-spef-slow) spef[top,slow]=$2 ;;
    --top-spef-fast) spef[top,fast]=$2 ;;
    --pair-spef-slow) spef[pair,slow]=$2 ;;
    --pair-spef-fast) spef[pair,fast]=$2 ;;
    --sdc) sdc[${2%%=*}]=${2#*=} ;;
    *) usage ;;
  esac
  shift 2
done
case $level in
  top) design=hstx_top; levels="top pair" ;;
  pair) design=hstx_lane_pair; levels="pair" ;;
  *) usage ;;
esac
for mode in $modes; do
  [ -n "${sdc[$mode]:-}" ] || sdc[$mode]=constraints/${design}_$mode.sdc
done

# INPUTS
# Every missing file is listed, and the sessions still run so that each of them fails
# on its own line.
missing=0
for name in $levels; do
  for file in "${netlist[$name]:-}" "${spef[$name,slow]:-}" "${spef[$name,fast]:-}"; do
    if [ ! -s "$file" ]; then
      echo "flat_timing: missing $name input '${file}'"
      missing=1
    fi
  done
done
for mode in $modes; do
  [ -s "${sdc[$mode]}" ] || { echo "flat_timing: missing SDC ${sdc[$mode]}"; missing=1; }
done
for name in $levels; do
  if [ -n "${spef[$name,slow]:-}" ] && [ "${spef[$name,slow]}" = "${spef[$name,fast]:-}" ]; then
    echo "flat_timing: note: one $name SPEF serves both corners"
  fi
done

# SESSIONS
# One sta session for each mode and corner, all at once. A session with both corners
# loaded mixes the generated clocks' latencies.
started=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    reports=$work/$level/$mode/$corner
    mkdir -p "$reports"
    rm -f "$reports"/*.rpt "$reports/sta.log" "$reports/status" "$reports/seconds"
    (
      begin=$SECONDS
      FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=${sdc[$mode]} \
      FLAT_REPORTS=$reports FLAT_UNANNOTATED_ALLOWED=$allowed \
      FLAT_TOP_NETLIST=${netlist[top]:-} FLAT_TOP_SPEF=${spef[top,$corner]:-} \
      FLAT_PAIR_NETLIST=${netlist[pair]:-} FLAT_PAIR_SPEF=${spef[pair,$corner]:-} \
        sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$reports/sta.log" 2>&1
      echo $? > "$reports/status"
      echo $((SECONDS - begin)) > "$reports/seconds"
    ) &
  done
done
wait

# RESULTS
# A session passes only when it finished, printed its figures and every slack is met.
field() {
  sed -n "s/^flat_timing: $1 check=$2 .*\b$3=\([^ ]*\).*/\1/p" "$4" | head -1
}

# Setup at the slow corner, hold at both.
checks_at() {
  [ $1 = slow ] && echo setup hold || echo hold
}

failed=0
printf "%-6s %-5s %-6s %10s %12s %10s %8s  %s\n" mode corner check "WNS (ns)" "TNS (ns)" boundary seconds result
judged=0
for mode in $modes; do
  for corner in $corners; do
    reports=$work/$level/$mode/$corner
    log=$reports/sta.log
    for check in $(checks_at $corner); do
      judged=$((judged + 1))
      status=$(cat "$reports/status" 2>/dev/null || echo none)
      wns=$(field slack $check wns "$log")
      tns=$(field slack $check tns "$log")
      edge=$(field boundary $check slack "$log")
      result=PASS
      reason=""
      if [ "$status" != 0 ]; then
        reason=$(grep -m1 "^Error" "$log" || echo "sta exited with status $status")
      elif ! grep -q "^flat_timing: done" "$log"; then
        reason="the session did not finish"
      elif [ -z "$wns" ] || [ -z "$tns" ] || [ -z "$edge" ]; then
        reason="figures not found in $log"
      elif awk -v w="$wns" -v t="$tns" -v e="$edge" 'BEGIN { exit !(w < 0 || t < 0 || e < 0) }'; then
        reason="negative slack"
      fi
      [ -n "$reason" ] && { result=FAIL; failed=$((failed + 1)); }
      printf "%-6s %-5s %-6s %10s %12s %10s %8s  %s\n" $mode $corner $check "${wns:--}" "${tns:--}" \
        "${edge:--}" "$(cat "$reports/seconds" 2>/dev/null || echo -)" "$result${reason:+ ($reason)}"
    done
  done
done

# WORST CROSSING PATHS
echo
for mode in $modes; do
  for corner in $corners; do
    sed -n "s/^flat_timing: boundary /$mode $corner /p" "$work/$level/$mode/$corner/sta.log" 2>/dev/null
  done
done

# PORT REGISTER CLOCK ARRIVAL
# Reported in func at both corners, and not judged here.
if [[ " $modes " == *" func "* ]]; then
  echo
  for corner in $corners; do
    sed -n "s/^flat_timing: latency /func $corner /p" "$work/$level/func/$corner/sta.log"
  done
fi

echo
echo "flat_timing: $level, $(echo $modes | wc -w) modes at 2 corners in $((SECONDS - started)) s, reports in $work/$level"
if [ $failed -eq 0 ] && [ $missing -eq 0 ]; then
  echo "flat_timing: PASS"
  exit 0
fi
echo "flat_timing: FAIL ($failed of $judged checks)"
exit 1
