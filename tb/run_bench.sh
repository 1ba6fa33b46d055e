#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

BUILD=build/tb
JOBS=2

# A patch given with --rtl-patch is applied to a copy of the RTL in a build folder of its own, to see a
# check fail on a broken design.
RTL_PATCH=""
if [[ ${1:-} == --rtl-patch ]]; then
  RTL_PATCH=$(realpath "$2")
  BUILD=build/tb_patched
  shift 2
fi

PERIOD=7.272
TESTS=(
  "+test=workload"
  "+test=replay"
  "+test=pulse"
  "+test=resets"
  "+test=window"
  "+test=mbist"
  "+test=axil"
  "+test=backpressure +seed=1"
  "+test=timeout"
  "+test=padding"
  "+test=backpressure +seed=2"
  "+test=backpressure +seed=3"
)
if [[ $# -gt 0 ]]; then
  TESTS=("$@")
fi

mkdir -p "$BUILD"

# CLOCK GATE MODEL
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$CELLS/sg13g2_stdcell.v" > "$BUILD/sg13g2_slgcp_1.v"
awk '/^primitive ihp_latch /,/^endprimitive/' "$CELLS/sg13g2_udp.v" >> "$BUILD/sg13g2_slgcp_1.v"
if ! grep -q '^endprimitive' "$BUILD/sg13g2_slgcp_1.v"; then
  echo "clock gate model not found in $CELLS"
  exit 1
fi

# BUILD
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("designs/hstx_top.json"))["files"]))')
if [[ " ${RTL[*]} " != *" rtl/hstx_pkg.sv "* ]]; then
  RTL=(rtl/hstx_pkg.sv "${RTL[@]}")
fi
if [[ -n $RTL_PATCH ]]; then
  rm -rf "$BUILD/src"
  mkdir -p "$BUILD/src"
  cp --parents "${RTL[@]}" "$BUILD/src"
  if ! patch -s -p1 -d "$BUILD/src" < "$RTL_PATCH"; then
    echo "patch $RTL_PATCH does not apply"
    exit 1
  fi
  RTL=("${RTL[@]/#/$BUILD/src/}")
fi

verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module hstx_tb -j "$JOBS" \
  -Mdir "$BUILD/obj" -Itb \
  "${RTL[@]}" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$BUILD/sg13g2_slgcp_1.v" \
  tb/hstx_tb.sv > "$BUILD/build.log" 2>&1
if [[ $? -ne 0 || ! -x $BUILD/obj/Vhstx_tb ]]; then
  grep -m 20 '%Error' "$BUILD/build.log"
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
for args in "${TESTS[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vhstx_tb" $args "+period_ns=$PERIOD" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'total %0.2f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#TESTS[@]}"
[[ $failed -eq 0 ]]
