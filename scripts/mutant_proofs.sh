#!/bin/bash
# usage: scripts/mutant_proofs.sh [WORK]
set -uo pipefail

cd "$(dirname "$0")/.."
work=${1:-build/mutant_proofs}
mkdir -p "$work" || exit 1
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/hstx_top.json"))["files"]))')

# UNITS LEFT OUT
# A unit left out becomes ports of the miter: its outputs are inputs shared by both copies, and
# its inputs are outputs that must agree. That stands for any logic in its place.
lanes_out="hstx_video_in hstx_framer hstx_link_sched hstx_msg_in hstx_host_in hstx_seq_tracker
           hstx_axil_regs hstx_passthru"
tracker_out="hstx_video_in hstx_link_sched hstx_msg_in hstx_host_in hstx_axil_regs hstx_passthru
             hstx_mbist_ctrl hstx_lane_pair"

# Mutant 26 changes only a read register of lane A's resend buffer, so the lane units after the
# buffer are left out as well and every word the buffer passes to its FIFO must agree.
buffer_out="$lanes_out hstx_lane_fifo hstx_lane_merge hstx_lane_crc hstx_enc8b10b"

# MODELS
# sram: the 2P macros become their read registers (tests/cases/proof_sram_2p.sv), so that a
# read that the other copy does not make is seen. Their arrays are left out as a unit.
# pins: mbist_mode and mbist_start come from free requests through tests/cases/proof_mbist_pins.sv,
# which lets through only what the interface description allows.
# idle_mbist: mbist_mode and mbist_start are held low.
# scan_env: tests/cases/proof_scan_reset_env.sv is read, for a patch that places it above the
# partitions.

# SEQUENTIAL EQUIVALENCE
# prove FOLDER, after FOLDER/miter.ys has stashed the two copies as gold and gate
prove() {
  local folder=$1
  {
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    # No -ignore_gold_x, because once setundef has run it hides every bit at which the gold
    # copy is 0 and the gate copy is 1.
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    # Every flop is on lane_clk once the other units are left out, so a reset acts in the
    # cycle in which it is low.
    echo "async2sync"
    echo "dffunmap"
    echo "setundef -zero -init"
    echo "opt -fast -nosdff -nodffe"
    echo "techmap"
    echo "dfflegalize -cell \$_DFF_P_ 01"
    echo "opt -fast -nosdff -nodffe"
    echo "abc -g AND"
    echo "opt_clean"
    echo "write_aiger -zinit $folder/miter.aig"
  } >> "$folder/miter.ys"
  yosys -q -l "$folder/miter.log" -s "$folder/miter.ys" > /dev/null 2>&1 || return 1
  (cd "$folder" && yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > dprove.log 2>&1) || return 1
  grep -q "^Networks are equivalent" "$folder/dprove.log"
}

# WHOLE TOP
# miter NAME PATCH SCAN_MODE(0, 1 or free) "UNITS LEFT OUT" ["MODELS"]
miter() {
  local name=$1 patch=$2 scan=$3 cut=$4 models=${5:-}
  local folder=$work/$name
  local sources=("${rtl[@]}")
  local tests=()
  [[ " $models " == *" sram "* ]] && tests+=(tests/cases/proof_sram_2p.sv tests/cases/proof_sram_array.sv)
  [[ " $models " == *" pins "* ]] && tests+=(tests/cases/proof_mbist_pins.sv)
  [[ " $models " == *" scan_env "* ]] && tests+=(tests/cases/proof_scan_reset_env.sv)
  rm -rf "$folder"
  for copy in gold gate; do
    mkdir -p "$folder/$copy"
    cp --parents "${rtl[@]}" "${tests[@]}" "$folder/$copy"
  done
  sources+=("${tests[@]}")
  patch -s -p1 -d "$folder/gate" < "$patch" || return 1

  # The pins keep their names at the environment's outputs, so only u_mbist sees them.
  if [[ " $models " == *" pins "* ]]; then
    for copy in gold gate; do
      sed -i -e 's/^  input  logic mbist_mode,/  input  logic mode_request,/' \
             -e 's/^  input  logic mbist_start,/  input  logic start_request,/' \
             -e 's/^  hstx_mbist_ctrl u_mbist (/  logic mbist_mode;\n  logic mbist_start;\n\n  proof_mbist_pins u_mbist_pins (.clk (lane_clk), .mode_request, .start_request, .mbist_mode, .mbist_start);\n\n&/' \
        "$folder/$copy/rtl/hstx_top.sv"
      [[ $(grep -c 'mode_request\|start_request' "$folder/$copy/rtl/hstx_top.sv") -eq 3 ]] || return 1
    done
  fi

  # Partitions 1 to 3 keep the design's module under another name and are left out. Each
  # partition has its own slice registers, so partition 0 stands for all four.
  if [[ " $cut " != *" hstx_lane_pair "* ]]; then
    for copy in gold gate; do
      sed 's/^module hstx_lane_pair (/module hstx_lane_pair_other (/' rtl/hstx_lane_pair.sv \
        > "$folder/$copy/rtl/hstx_lane_pair_other.sv"
      sed -i 's/^  hstx_lane_pair u_pair\([123]\) (/  hstx_lane_pair_other u_pair\1 (/' "$folder/$copy/rtl/hstx_top.sv"
    done
    sources+=(rtl/hstx_lane_pair_other.sv)
    cut="$cut hstx_lane_pair_other"
  fi

  local boxes="--blackboxed-module RM_IHPSG13_1P_256x48_c2_bm_bist --blackboxed-module sg13g2_slgcp_1"
  if [[ " $models " == *" sram "* ]]; then
    boxes="$boxes --blackboxed-module proof_sram_array"
  else
    boxes="$boxes --blackboxed-module RM_IHPSG13_2P_256x32_c2_bm_bist"
  fi
  for unit in $cut; do
    boxes="$boxes --blackboxed-module $unit"
  done
  {
    for copy in gold gate; do
      echo "read_liberty -lib $cells"
      echo "read_verilog -DFUNCTIONAL -lib $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
      [[ " $models " == *" sram "* ]] || echo "read_verilog -DFUNCTIONAL -lib $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
      echo "read_slang --top hstx_top --single-unit --ignore-timing --ignore-assertions $boxes ${sources[*]/#/$folder/$copy/}"
      echo "hierarchy -top hstx_top"
      echo "proc"
      echo "flatten"
      echo "memory_map"
      echo "opt_clean"
      echo "expose -evert t:RM_* t:hstx_* t:sg13g2_* t:proof_*"
      if [[ $scan != free ]]; then
        echo "delete -port w:scan_mode"
        echo "connect -set scan_mode 1'b$scan"
      fi
      if [[ " $models " == *" idle_mbist "* ]]; then
        echo "delete -port w:mbist_mode w:mbist_start"
        echo "connect -set mbist_mode 1'b0"
        echo "connect -set mbist_start 1'b0"
      fi
      echo "rename hstx_top $copy"
      echo "design -stash $copy"
    done
  } > "$folder/miter.ys"
  prove "$folder"
}

# LANE RELEASED LATE
# A lane held in reset up to two more edges after a reset, while its slots are idle, against
# the same lane released at once.
lane_release() {
  local folder=$work/lane_late_release
  local lane=(rtl/hstx_pkg.sv rtl/hstx_sram_2p_256x32.sv rtl/hstx_enc8b10b.sv rtl/hstx_lane_crc.sv
              rtl/hstx_lane_merge.sv rtl/hstx_lane_fifo.sv rtl/hstx_resend_buf.sv rtl/hstx_lane.sv
              tests/cases/proof_lane_late_release.sv)
  rm -rf "$folder"
  mkdir -p "$folder"
  {
    for copy in gold gate; do
      echo "read_verilog -DFUNCTIONAL -lib $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
      echo "read_slang --top proof_lane_$copy --single-unit --ignore-timing --ignore-assertions --blackboxed-module RM_IHPSG13_2P_256x32_c2_bm_bist ${lane[*]}"
      echo "hierarchy -top proof_lane_$copy"
      echo "proc"
      echo "flatten"
      echo "memory_map"
      echo "opt_clean"
      echo "expose -evert t:RM_*"
      echo "rename proof_lane_$copy $copy"
      echo "design -stash $copy"
    done
  } > "$folder/miter.ys"
  prove "$folder"
}

# PARTITION ALONE
# pair_miter NAME PATCH SCAN_MODE(0 or 1) TOP, with TOP hstx_lane_pair or proof_pair_scan_env
pair_miter() {
  local name=$1 patch=$2 scan=$3 top=$4
  local folder=$work/$name
  local pair
  mapfile -t pair < <(python3 -c 'import json; print("\n".join(json.load(open("designs/hstx_lane_pair.json"))["files"]))')
  pair+=(tests/cases/proof_scan_reset_env.sv)
  rm -rf "$folder"
  for copy in gold gate; do
    mkdir -p "$folder/$copy"
    cp --parents "${pair[@]}" "$folder/$copy"
  done
  patch -s -p1 -d "$folder/gate" < "$patch" || return 1
  {
    for copy in gold gate; do
      echo "read_verilog -DFUNCTIONAL -lib $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
      echo "read_slang --top $top --single-unit --ignore-timing --ignore-assertions --blackboxed-module RM_IHPSG13_2P_256x32_c2_bm_bist ${pair[*]/#/$folder/$copy/}"
      echo "hierarchy -top $top"
      echo "proc"
      echo "flatten"
      echo "memory_map"
      echo "opt_clean"
      echo "expose -evert t:RM_*"
      echo "delete -port w:scan_mode"
      echo "connect -set scan_mode 1'b$scan"
      echo "rename $top $copy"
      echo "design -stash $copy"
    done
  } > "$folder/miter.ys"
  prove "$folder"
}

# PROOFS
# start KIND NAME ARGUMENTS, with KIND miter or pair_miter
declare -A pids
start() {
  local kind=$1 name=$2
  shift
  "$kind" "$@" &
  pids[$name]=$!
}

start miter space_ok_reset tests/cases/mutant_space_ok_reset.patch free "$tracker_out"
start miter mbist_hold_reset_scan tests/cases/mutant_mbist_hold_reset.patch 1 "$lanes_out"
start miter bank_0_every_replay tests/cases/mutant_26_bank_0_every_replay.patch 0 "$buffer_out" "sram pins"
start miter bank_0_every_replay_scan tests/cases/mutant_26_bank_0_every_replay.patch 1 "$buffer_out" "sram idle_mbist"
lane_release &
pids[lane_late_release]=$!

# Mutant 107 in scan mode is proved at the partition under tests/cases/proof_scan_reset_env.sv.
# scan_reset_env shows that the environment passes every sequence the slices send, whatever
# the partitions and the units left out do.
env_cut="$lanes_out hstx_mbist_ctrl hstx_clkgen hstx_lane_pair"
start miter scan_reset_env tests/cases/proof_scan_reset_env.patch 1 "$env_cut" scan_env
start pair_miter scan_reset_select_pair tests/cases/mutant_scan_reset_select.patch 0 hstx_lane_pair
start pair_miter scan_reset_select_pair_scan tests/cases/mutant_scan_reset_select.patch 1 proof_pair_scan_env

# BAD INPUTS
# A change that shows at the top's ports must come out different, or the miter proves nothing.
# bad_bist_read shows only in a run that starts with the BIST enables high, which the pin
# environment must let through. With free pins, a start edge in the last cycle of mbist_mode
# lets mutant 26 reach mbist_fail, so the environment is what its proof rests on.
# bad_pair_reset_two_edges loses a slot in the second cycle after a reset, which the scan
# environment must let through, and bad_scan_reset_env blocks one that a slice can send.
# With free partition inputs mutant 107 is different, as it is for mutant 26 without its pins.
declare -A bads
start_bad() {
  local kind=$1 name=$2
  shift
  "$kind" "$@" &
  bads[$name]=$!
}

start_bad miter bad_lane_reset tests/cases/proof_bad_lane_reset.patch 0 "$lanes_out"
start_bad miter bad_bist_read tests/cases/proof_bad_bist_read.patch 0 "$buffer_out" "sram pins"
start_bad miter bank_0_every_replay_free_pins tests/cases/mutant_26_bank_0_every_replay.patch 0 "$buffer_out" sram
start_bad miter bad_scan_reset_env tests/cases/proof_bad_scan_reset_env.patch 1 "$env_cut" scan_env
start_bad pair_miter bad_pair_reset_two_edges tests/cases/proof_bad_reset_two_edges.patch 1 proof_pair_scan_env
start_bad pair_miter scan_reset_select_free_inputs tests/cases/mutant_scan_reset_select.patch 1 hstx_lane_pair

failed=0
for name in "${!pids[@]}"; do
  if wait "${pids[$name]}"; then
    echo "mutant_proofs: $name equivalent ($(grep -o 'Time = *[0-9.]* sec' "$work/$name/dprove.log" | tail -1))"
  else
    echo "mutant_proofs: $name NOT PROVED, see $work/$name"
    failed=1
  fi
done
for name in "${!bads[@]}"; do
  if wait "${bads[$name]}"; then
    echo "mutant_proofs: $name proved equivalent, see $work/$name"
    failed=1
  elif grep -qi "^Networks are not equivalent" "$work/$name/dprove.log" 2>/dev/null; then
    echo "mutant_proofs: $name found different ($(grep -o 'asserted in frame [0-9]*' "$work/$name/dprove.log" | tail -1)), as it must be"
  else
    echo "mutant_proofs: $name undecided or not run, see $work/$name"
    failed=1
  fi
done
[[ $failed -eq 0 ]] && echo "mutant_proofs: PASS" || echo "mutant_proofs: FAIL"
exit $failed
