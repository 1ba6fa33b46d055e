#!/bin/bash
# Hold of the top with its partition copies read flat, for the top's ECO.
#
# The top's ECO times the partitions as blocks and measures the port budgets' reference
# from the top's registers alone; the flat netlist measures it from every register. This
# script times one state of the top's database flat at the slow and fast corners in the
# functional mode (scripts/flat_timing.sh) and writes:
#   LIST    each endpoint of the top's own cells whose hold slack lies under MARGIN at
#           either corner, as 'pin slack' with the lower slack, for the next ECO round;
#   JUDGED  appended lines 'flat_slow SLACK' and 'flat_fast SLACK', the worst hold over
#           the top's own endpoints, or MARGIN where none lies under it.
# Endpoints inside a partition copy are repaired by the partition's own ECO; they are
# counted here and left out of both files.
# A session that did not finish, or a missing file, fails the script. A negative slack
# does not, since finding it is the purpose.
set -uo pipefail

usage() {
  echo "usage: eco_flat_hold.sh --top-netlist FILE --top-spef PREFIX --pair-netlist FILE --pair-spef PREFIX"
  echo "         --margin NS --work DIR --list FILE --judged FILE"
  echo "  PREFIX_slow.spef and PREFIX_fast.spef are read for each level."
  exit 2
}

top_netlist= top_spef= pair_netlist= pair_spef= margin= work= list= judged=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --pair-netlist) pair_netlist=$2 ;;
    --pair-spef) pair_spef=$2 ;;
    --margin) margin=$2 ;;
    --work) work=$2 ;;
    --list) list=$2 ;;
    --judged) judged=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[[ $margin =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "eco_flat_hold: margin '$margin' is not a number of ns"; usage; }
for value in "$top_netlist" "$top_spef" "$pair_netlist" "$pair_spef" "$margin" "$work" "$list" "$judged"; do
  [ -n "$value" ] || usage
done

here=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$work"
mkdir -p "$work"
FLAT_LIST_MARGIN=$margin bash "$here/scripts/flat_timing.sh" --modes func --work "$work" \
  --top-netlist "$top_netlist" --top-spef-slow "${top_spef}_slow.spef" --top-spef-fast "${top_spef}_fast.spef" \
  --pair-netlist "$pair_netlist" --pair-spef-slow "${pair_spef}_slow.spef" --pair-spef-fast "${pair_spef}_fast.spef" \
  > "$work/flat_timing.log" 2>&1

failed=0
for corner in slow fast; do
  reports=$work/top/func/$corner
  status=$(cat "$reports/status" 2>/dev/null || echo none)
  if [ "$status" != 0 ] || ! grep -q "^flat_timing: done" "$reports/sta.log" 2>/dev/null; then
    echo "eco_flat_hold: the $corner session did not finish (status $status), see $reports/sta.log"
    grep -m1 "^Error" "$reports/sta.log" 2>/dev/null
    failed=1
  elif [ ! -f "$reports/hold_endpoints.txt" ]; then
    echo "eco_flat_hold: $reports/hold_endpoints.txt is missing"
    failed=1
  elif grep -qv '^-\?[0-9][0-9.]* [^ ]*$' "$reports/hold_endpoints.txt"; then
    echo "eco_flat_hold: a line of $reports/hold_endpoints.txt is not 'slack pin'"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# The lower slack of the two corners for each of the top's endpoints.
cat "$work/top/func/slow/hold_endpoints.txt" "$work/top/func/fast/hold_endpoints.txt" |
  awk '$2 !~ /^u_pair[0-9]\// { if (!($2 in low) || $1 < low[$2]) low[$2] = $1 }
       END { for (pin in low) print pin, low[pin] }' | sort > "$list"
for corner in slow fast; do
  file=$work/top/func/$corner/hold_endpoints.txt
  worst=$(awk -v m="$margin" '$2 !~ /^u_pair[0-9]\// && $1 < m { m = $1 } END { print m }' "$file")
  inside=$(grep -c ' u_pair[0-9]/' "$file")
  echo "flat_$corner $worst" >> "$judged"
  echo "eco_flat_hold: $corner corner, worst hold at the top's endpoints $worst ns," \
    "$(grep -vc ' u_pair[0-9]/' "$file") of them under $margin ns, $inside inside partition copies"
done
echo "eco_flat_hold: $(wc -l < "$list") endpoints in $list"
