#!/bin/bash
set -uo pipefail

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "usage: $0 PAIR_NETLIST TOP_NETLIST WORK [PAIR_SDF TOP_SDF]"
  echo "mbist_sim: FAIL"
  exit 1
fi
pair_netlist="$1"
top_netlist="$2"
work="$3"
pair_sdf="${4:-}"
top_sdf="${5:-}"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/mbist/top_mbist_tb.v
cases=(tests/cases/mbist_stuck_pair_bit.txt tests/cases/mbist_stuck_table_bit.txt
       tests/cases/mbist_stuck_table_low_bit.txt)
run_timeout=${MBIST_TIMEOUT:-900}

fail() {
  echo "mbist_sim: $1"
  echo "mbist_sim: FAIL"
  exit 1
}

# SOURCES
# The RTL lists are the design descriptions' file lists. A partition netlist replaces the
# partition's RTL, so the top's RTL list then leaves out hstx_lane_pair.sv.
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

sources=()
defines=()
generation=-g2005
top_source=$top_netlist
if [ "$top_netlist" = rtl ]; then
  mapfile -t files < <(rtl_files designs/hstx_top.json) || fail "cannot read designs/hstx_top.json"
  for file in "${files[@]}"; do
    if [ "$pair_netlist" != rtl ] && [ "$file" = rtl/hstx_lane_pair.sv ]; then
      continue
    fi
    sources+=("$file")
  done
  defines+=(-DTOP_RTL)
  top_source=rtl/hstx_top.sv
else
  sources+=("$top_netlist")
fi
if [ "$pair_netlist" = rtl ]; then
  if [ "$top_netlist" != rtl ]; then
    mapfile -t files < <(rtl_files designs/hstx_lane_pair.json) || fail "cannot read designs/hstx_lane_pair.json"
    sources+=("${files[@]}")
  fi
  defines+=(-DPAIR_RTL)
else
  sources+=("$pair_netlist")
fi
if [ "$top_netlist" = rtl ] || [ "$pair_netlist" = rtl ]; then
  # The RTL needs SystemVerilog. Its concurrent assertions are left out.
  generation="-g2012 -gsupported-assertions"
fi
# DELAYS
# With SDF files both netlists must be the ones written with them, and the SRAM models
# keep their specify blocks, which carry the read arcs. Otherwise FUNCTIONAL leaves
# only the behaviour.
delay_files=()
run_flags=()
if [ -n "$top_sdf" ]; then
  if [ "$top_netlist" = rtl ] || [ "$pair_netlist" = rtl ]; then
    fail "SDF files go with netlists, not RTL"
  fi
  delay_files=("$pair_sdf" "$top_sdf")
  run_flags=(-sdf-warn)
  generation="$generation -gspecify -ginterconnect"
  defines+=("-DTOP_SDF=\"$top_sdf\"" "-DPAIR_SDF=\"$pair_sdf\"")
else
  defines+=(-DFUNCTIONAL)
fi
models=("$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

# INPUTS
status=0
for file in "${sources[@]}" "${models[@]}" "$bench" tests/xcheck/idle_word.vh "${cases[@]}" "${delay_files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "mbist_sim: missing $file"
    status=1
  fi
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "mbist_sim: $tool not on the PATH"; status=1; }
done
[ $status -eq 0 ] || fail "inputs missing"
mkdir -p "$work" || fail "cannot create $work"

# SCAN TIES
# The top's scan inputs are tied low. Their names and widths come from the top's own port
# list: scan_in_0 to scan_in_N in the netlist, whatever the RTL declares otherwise.
python3 - "$top_source" "$work/mbist_scan_ties.vh" <<'EOF' || fail "cannot read the scan inputs of $top_source"
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^\s*module\s+hstx_top\b", text, re.M)
if not start:
    sys.exit(f"no module hstx_top in {sys.argv[1]}")
body = text[start.start():text.index("endmodule", start.start())]
ports = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(scan_in\w*)", body)
with open(sys.argv[2], "w") as out:
    out.write("// Scan inputs of the top tied low, written by scripts/mbist_sim.sh.\n")
    for high, low, name in ports:
        width = abs(int(high) - int(low)) + 1 if high else 1
        out.write(f"    .{name}({width}'d0),\n")
print(f"mbist_sim: {len(ports)} scan input ports of hstx_top tied low")
EOF

# COMPILE
# Icarus prints a "sorry" for every edge path with ifnone in the cells' specify blocks,
# and with specify blocks kept a warning for every timing check, which it does not
# evaluate. Those lines are counted, and they and the RTL's notes on always_comb
# sensitivity are left out of the error listing.
image=$work/mbist.vvp
compile_log=$work/mbist_compile.log
rm -f "$image"
start_time=$SECONDS
# shellcheck disable=SC2086
if ! iverilog $generation "${defines[@]}" -I "$work" -I tests/xcheck -s top_mbist_tb \
     -o "$image" "$bench" "${sources[@]}" "${models[@]}" > "$compile_log" 2>&1 || [ ! -s "$image" ]; then
  grep -v "sorry: ifnone\|sorry: constant selects in always_\* processes\|Timing checks are not supported" "$compile_log" | head -20
  fail "bench does not compile, see $compile_log"
fi
echo "mbist_sim: compiled in $((SECONDS - start_time)) s, $(grep -c 'sorry: ifnone' "$compile_log") ifnone paths ignored"

# RUNS
# The good run and the cases run side by side, each into $work/mbist_NAME.log, and are
# judged in turn once all have ended.
declare -A pids
begin=$SECONDS

start_run() {
  local name=$1
  shift
  timeout "$run_timeout" vvp -n "$image" "${run_flags[@]}" "$@" > "$work/mbist_$name.log" 2>&1 &
  pids[$name]=$!
}

# Every SDF entry must be found. Icarus reports a conditional arc as not supported and
# keeps the unconditional one that write_sdf gives beside it. Any other message fails.
sdf_errors() {
  grep "^SDF " "$1" | grep -v "COND not supported\.$"
}

# finish_run NAME waits for a run and checks that it ended with one result.
finish_run() {
  local name=$1
  local log=$work/mbist_$name.log
  wait "${pids[$name]}"
  local code=$?
  echo "mbist_sim: $name ended after $((SECONDS - begin)) s"
  if [ $code -eq 124 ]; then
    echo "mbist_sim: $name timed out after $run_timeout s"
    return 1
  fi
  if [ $code -ne 0 ]; then
    tail -5 "$log"
    echo "mbist_sim: $name simulation exited with $code"
    return 1
  fi
  grep "^MBIST" "$log" | sed "s/^MBIST/$name/"
  if ! grep -q "^MBIST done$" "$log" || [ "$(grep -c '^MBIST result ' "$log")" -ne 1 ]; then
    echo "mbist_sim: $name did not finish with one result line"
    return 1
  fi
  if [ ${#delay_files[@]} -gt 0 ]; then
    echo "mbist_sim: $name annotated $(grep -c '^ *(INSTANCE [^)]' "$top_sdf") cells of" \
         "$(basename "$top_sdf") and $(grep -c '^ *(INSTANCE [^)]' "$pair_sdf") of $(basename "$pair_sdf")" \
         "on 4 copies, $(sdf_errors "$log" | wc -l) errors," \
         "$(grep -c 'COND not supported\.$' "$log") conditional arcs left to their unconditional ones"
    if [ "$(sdf_errors "$log" | wc -l)" -ne 0 ]; then
      sdf_errors "$log" | head -10
      echo "mbist_sim: $name SDF annotation failed"
      return 1
    fi
    # The AXI clock output leaves lane_clk through the clock tree and the divider gate,
    # so a zero delay there means that the SDF files did not act.
    if ! grep -q "^MBIST s_axil_aclk rises [0-9.]* ns after lane_clk$" "$log" ||
       grep -q "^MBIST s_axil_aclk rises 0.000 ns" "$log"; then
      echo "mbist_sim: $name shows no clock tree delay, so the SDF files did not act"
      return 1
    fi
  fi
  return 0
}

names=(good)
start_run good
for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .txt)
  mapfile -t plusargs < <(grep -v '^\s*#' "$case_file" | tr -s ' \t' '\n' | grep '^+')
  if [ ${#plusargs[@]} -eq 0 ]; then
    echo "mbist_sim: $case_file holds no plusargs"
    status=1
    continue
  fi
  names+=("$name")
  start_run "$name" "${plusargs[@]}"
done

# Good macros: every check passes.
good=0
if finish_run good; then
  log=$work/mbist_good.log
  if grep -q "^MBIST result PASS " "$log" && ! grep -q "^MBIST check .* FAIL$" "$log" &&
     [ "$(grep -c "^MBIST check " "$log")" -eq 10 ] &&
     [ "$(grep -c '^MBIST macro .* PASS$' "$log")" -eq 18 ]; then
    echo "mbist_sim: good macros PASS"
    good=1
  else
    echo "mbist_sim: good macros FAIL"
    status=1
  fi
else
  echo "mbist_sim: good macros FAIL"
  status=1
fi

# Bad inputs: the fault is forced, mbist_fail reports it, and every other check passes,
# so the fault is the only reason for the failing result. That holds only if the good
# run passed, so a case is not judged otherwise.
for name in "${names[@]:1}"; do
  if ! finish_run "$name"; then
    echo "mbist_sim: $name FAIL, the case did not run to a result"
    status=1
    continue
  fi
  log=$work/mbist_$name.log
  if [ $good -eq 0 ]; then
    echo "mbist_sim: $name not judged, as the good run failed"
    status=1
  elif grep -q "^MBIST fault " "$log" && grep -q "^MBIST check fault site found PASS$" "$log" &&
     grep -q "^MBIST check mbist_fail 1 at mbist_done FAIL$" "$log" &&
     grep -q "^MBIST result FAIL " "$log" &&
     [ "$(grep -c '^MBIST check .* FAIL$' "$log")" -eq 1 ] &&
     [ "$(grep -c '^MBIST macro .* PASS$' "$log")" -eq 18 ]; then
    echo "mbist_sim: $name fails as expected, the forced fault raised mbist_fail: PASS"
  else
    echo "mbist_sim: $name FAIL, the forced fault was not reported by mbist_fail alone"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "mbist_sim: PASS"
else
  echo "mbist_sim: FAIL"
fi
exit $status
