#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/release_manifest/cases}
python=${PYTHON_EXE:-python3}
levels="hstx_lane_pair hstx_top"
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

manifest() {
  "$python" scripts/release_manifest.py "$@"
}

gds() {
  "$python" tests/cases/release_manifest_gds.py "$@"
}

result() {
  local name=$1 ok=$2 detail=$3 log=$4
  if [ "$ok" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS  $name: $detail"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $detail"
    sed 's/^/      /' "$log"
  fi
}

# The items that compare reports as differing, on one line.
differing() {
  sed -n 's/^release_manifest: \([^ ]* [^ ]*\) differs.*/\1/p' "$1" | tr '\n' ' ' | sed 's/ $//'
}

# STAND-IN BUILD
# Every input of both levels, with small text views and a small GDS. The SPEF headers
# carry a date and a tool version, as OpenROAD writes them.
stand_in() {
  local build=$1 level eco handoff corner mode
  for level in $levels; do
    eco=$build/$level/results/ihp-sg13g2/$level/eco
    handoff=$build/handoff/$level
    mkdir -p "$eco" "$handoff"
    gds write "$eco/6_final_filled.gds" $level || return 1
    cp "$eco/6_final_filled.gds" "$handoff/$level.gds"
    printf 'module %s (clk);\n  input clk;\nendmodule\n' $level > "$eco/6_final.v"
    cp "$eco/6_final.v" "$handoff/$level.v"
    printf 'module %s (VDD, VSS, clk);\n  inout VDD;\n  inout VSS;\n  input clk;\nendmodule\n' $level \
      > "$handoff/$level.pg.v"
    printf 'VERSION 5.8 ;\nDESIGN %s ;\nDIEAREA ( 0 0 ) ( 16320 7560 ) ;\nEND DESIGN\n' $level > "$eco/6_final.def"
    printf 'VERSION 5.8 ;\nMACRO %s\n  SIZE 16.32 BY 7.56 ;\nEND %s\nEND LIBRARY\n' $level $level > "$handoff/$level.lef"
    for corner in slow typ fast; do
      printf 'library (%s_%s) {\n  time_unit : "1ns";\n}\n' $level $corner > "$handoff/${level}_$corner.lib"
      printf '*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n*DATE "%s"\n*VERSION "%s"\n\n*D_NET clk 0.5\n*END\n' \
        $level "08:00:00 Monday January 5, 2026" "26Q2" > "$handoff/${level}_$corner.spef"
    done
    for mode in func shift mbist; do
      printf 'create_clock -name clk -period 7.272 [get_ports clk]\n' > "$handoff/${level}_$mode.sdc"
    done
  done
}

reference=$work/reference
if ! stand_in "$reference" > "$work/stand_in.log" 2>&1; then
  echo "FAIL  stand-in build: the small GDS was not written"
  sed 's/^/      /' "$work/stand_in.log"
  echo "release_manifest_cases: 0 passed, 1 failed"
  exit 1
fi
top_gds=hstx_top/results/ihp-sg13g2/hstx_top/eco/6_final_filled.gds
pair_gds=hstx_lane_pair/results/ihp-sg13g2/hstx_lane_pair/eco/6_final_filled.gds

# REFERENCE
manifest write "$reference" "$work/reference.txt" > "$work/reference.log" 2>&1
code=$?
lines=$(wc -l < "$work/reference.txt" 2> /dev/null || echo 0)
[ $code -eq 0 ] && [ "$lines" -eq 40 ] && ok=1 || ok=0
result reference $ok "write exit $code, $lines items" "$work/reference.log"

# NEW DATES
# Both GDS files of the top saved again with later dates, and new SPEF header lines.
redated=$work/redated
cp -r "$reference" "$redated"
gds redate "$reference/$top_gds" "$redated/$top_gds" > "$work/redated.log"
gds redate "$reference/handoff/hstx_top/hstx_top.gds" "$redated/handoff/hstx_top/hstx_top.gds" >> "$work/redated.log"
sed -i -e 's/^\*DATE .*/*DATE "09:30:00 Tuesday January 6, 2026"/' -e 's/^\*VERSION .*/*VERSION "26Q3"/' \
  "$redated"/handoff/*/*.spef
manifest write "$redated" "$work/redated.txt" >> "$work/redated.log" 2>&1
manifest compare "$work/reference.txt" "$work/redated.txt" >> "$work/redated.log" 2>&1
code=$?
! cmp -s "$reference/$top_gds" "$redated/$top_gds" && [ $code -eq 0 ] && ok=1 || ok=0
result new_dates $ok "bytes differ, compare exit $code: $(tail -1 "$work/redated.log")" "$work/redated.log"

# SAVED AGAIN BY KLAYOUT
# KLayout writes cells and elements in its own order. The record stream changes and the
# base layers must not.
resaved=$work/resaved
cp -r "$reference" "$resaved"
gds resave "$reference/$pair_gds" "$resaved/$pair_gds" > "$work/resaved.log" 2>&1
manifest write "$resaved" "$work/resaved.txt" >> "$work/resaved.log" 2>&1
manifest compare "$work/reference.txt" "$work/resaved.txt" >> "$work/resaved.log" 2>&1
code=$?
items=$(differing "$work/resaved.log")
[ $code -eq 1 ] && [ "$items" = "hstx_lane_pair gds" ] && ok=1 || ok=0
result resaved $ok "compare exit $code, differing: ${items:-none}" "$work/resaved.log"

# MOVED INSTANCE
# One cell of the top one placement site (0.48 um) to the right.
moved=$work/moved
cp -r "$reference" "$moved"
gds move "$moved/$top_gds" > "$work/moved.log" 2>&1
manifest write "$moved" "$work/moved.txt" >> "$work/moved.log" 2>&1
manifest compare "$work/reference.txt" "$work/moved.txt" >> "$work/moved.log" 2>&1
code=$?
items=$(differing "$work/moved.log")
expected="hstx_top base_layers hstx_top base_layers.placements hstx_top gds"
[ $code -eq 1 ] && [ "$items" = "$expected" ] && ok=1 || ok=0
result moved_instance $ok "compare exit $code, differing: ${items:-none}" "$work/moved.log"

# BAD INPUTS
# Each must stop write with its reason, and leave no manifest.
bad_input() {
  local name=$1 pattern=$2 code
  manifest write "$work/$name" "$work/$name.txt" > "$work/$name.log" 2>&1
  code=$?
  [ $code -ne 0 ] && [ ! -e "$work/$name.txt" ] && grep -qE "$pattern" "$work/$name.log" && ok=1 || ok=0
  result $name $ok "write exit $code: $(grep -m1 -oE "ERROR: .{0,100}" "$work/$name.log")" "$work/$name.log"
}

cp -r "$reference" "$work/missing_def"
rm "$work/missing_def/hstx_lane_pair/results/ihp-sg13g2/hstx_lane_pair/eco/6_final.def"
bad_input missing_def "lacks 1 of its 32 inputs: hstx_lane_pair/.*/eco/6_final.def$"

cp -r "$reference" "$work/truncated_gds"
head -c 1000 "$reference/handoff/hstx_top/hstx_top.gds" > "$work/truncated_gds/handoff/hstx_top/hstx_top.gds"
bad_input truncated_gds "hstx_top.gds (has a broken GDS record|ends without a GDS ENDLIB)"

cp -r "$reference" "$work/not_gds"
cp "$reference/hstx_top/results/ihp-sg13g2/hstx_top/eco/6_final.def" "$work/not_gds/$top_gds"
bad_input not_gds "6_final_filled.gds does not start with a GDS HEADER record"

cp -r "$reference" "$work/no_base_layers"
gds write "$work/no_base_layers/$top_gds" hstx_top --no-base
bad_input no_base_layers "has no shapes on the layers below Metal1"

echo "release_manifest_cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
