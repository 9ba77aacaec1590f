#!/usr/bin/env bash
# Unit testbenches of the clock, reset, crossing, mailbox, SRAM wrapper, ingress and framer RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
seeds=${UNIT_SEEDS:-"1 2 3"}
jobs=${UNIT_JOBS:-2}
only=${UNIT_ONLY:-}
rtl=$root/rtl
models=$root/tb/models
passed=0
failed=0

# The framer's read slot: "register" for its one-hot read-slot register, which the FIFO bench then
# checks at every clk_dsp cycle, and "decode" for release 1.1's framer, which decodes the slot from
# the read pointer.
framer_slot=register

if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"

# UNIT_ONLY names the one bench to run, with its broken copies
selected() {
  [ -z "$only" ] || [ "$only" = "$1" ]
}

# build one bench: name, then its sources
build_bench() {
  local name=$1
  shift
  echo "run.sh: building $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module "$name" -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "run.sh: $name did not build, see $build/$name.build.log"
    return 1
  fi
}

# run one bench with one seed and judge it by its closing line; a third argument names a variant
run_bench() {
  local name=$1
  local seed=$2
  local variant=$3
  shift 3
  local log=$build/$name$variant.seed$seed.log
  echo "run.sh: running $name$variant, seed $seed"
  if ! timeout 600 "$build/$name/$name" +seed="$seed" "$@" > "$log" 2>&1; then
    echo "run.sh: $name seed $seed ended abnormally, see $log"
    failed=$((failed + 1))
    return
  fi
  grep -E "^$name: " "$log" | sed 's/^/  /'
  if grep -qE "^$name: [0-9]+ passed, 0 failed$" "$log" && ! grep -q "^ERROR" "$log"; then
    passed=$((passed + 1))
  else
    echo "run.sh: $name seed $seed FAILED, see $log"
    failed=$((failed + 1))
  fi
}

bench() {
  local name=$1
  shift
  selected "$name" || return 0
  if build_bench "$name" "$@"; then
    for seed in $seeds; do
      run_bench "$name" "$seed" "" ${extra_args:-}
      if [ -n "${rate_25:-}" ]; then
        run_bench "$name" "$seed" _25msps ${extra_args:-} +rate=25
      fi
    done
  else
    failed=$((failed + 1))
  fi
}

extra_args="+episodes=1000"
bench xfer_tb "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" "$rtl/qec_clock_gate.sv" "$rtl/qec_xfer.sv" \
  "$models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tb/unit/xfer_tb.sv"

# The crossing bench must fail on a copy of the crossing whose copy clock gate opens while no capture
# is due.
xfer_fault() {
  local name=$1
  local message=$2
  local script=$3
  local work=$build/xfer_fault_$name
  selected xfer_tb || return 0
  mkdir -p "$work"
  sed "$script" "$rtl/qec_xfer.sv" > "$work/qec_xfer.sv"
  if cmp -s "$rtl/qec_xfer.sv" "$work/qec_xfer.sv"; then
    echo "run.sh: broken crossing $name found nothing to change"
    failed=$((failed + 1))
    return
  fi
  echo "run.sh: building xfer_tb with broken crossing $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module xfer_tb -Mdir "$work/obj" -o xfer_tb "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" \
      "$rtl/qec_clock_gate.sv" "$work/qec_xfer.sv" "$models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tb/unit/xfer_tb.sv" \
      > "$work/build.log" 2>&1; then
    echo "run.sh: broken crossing $name did not build, see $work/build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$work/obj/xfer_tb" +seed=1 +episodes=100 > "$work/run.log" 2>&1
  if grep -qE "^xfer_tb: [0-9]+ passed, 0 failed$" "$work/run.log" && ! grep -q "^ERROR" "$work/run.log"; then
    echo "run.sh: broken crossing $name passed the crossing bench, see $work/run.log"
    failed=$((failed + 1))
  elif ! grep -q "^ERROR.*$message" "$work/run.log"; then
    echo "run.sh: broken crossing $name failed the crossing bench, but without an error on \"$message\", see $work/run.log"
    failed=$((failed + 1))
  else
    echo "run.sh: broken crossing $name fails as it must: $(grep -m 1 "^ERROR.*$message" "$work/run.log")"
    passed=$((passed + 1))
  fi
}

xfer_fault copy_gate_inverted "at an edge without a capture" \
  "s/\.enable      ((request_sync != acknowledge_q) | ~dst_por_n),/.enable      ((~request_sync != acknowledge_q) | ~dst_por_n),/"

extra_args=""
bench mailbox_tb "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" "$rtl/qec_clock_gate.sv" "$rtl/qec_mailbox.sv" \
  "$models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tb/unit/mailbox_tb.sv"

# The newest-word crossing bench must fail on broken copies of the crossing: the source writing the pair
# being read, a binary slot index, a copy one step early (before a slot number sampled after the name
# can arrive), change detection that never fires again after the first read, a named pair whose slot
# number is not watched, a newest pair that is not watched, the source rewriting the newest slot,
# dst_pending dropped at the name edge, the named pair's slot number recorded at the name instead of at
# the copy, a pending read out of reset, and the older pair named. The unbroken crossing must pass, and
# each broken copy must fail more episodes than it.
mailbox_baseline=$build/mailbox_fault_baseline.log
mailbox_baseline_failed=
if selected mailbox_tb; then
  if [ -x "$build/mailbox_tb/mailbox_tb" ]; then
    timeout 600 "$build/mailbox_tb/mailbox_tb" +seed=1 +episodes=1000 > "$mailbox_baseline" 2>&1
  else
    echo "run.sh: no mailbox bench to compare the broken copies with" > "$mailbox_baseline"
  fi
  mailbox_baseline_failed=$(sed -n 's/^mailbox_tb: [0-9]* passed, \([0-9]*\) failed$/\1/p' "$mailbox_baseline")
  echo "run.sh: unbroken mailbox, seed 1, 1000 episodes: ${mailbox_baseline_failed:-no result} failed"
fi

mailbox_fault() {
  local name=$1
  local message=$2
  local script=$3
  local work=$build/mailbox_fault_$name
  selected mailbox_tb || return 0
  mkdir -p "$work"
  sed "$script" "$rtl/qec_mailbox.sv" > "$work/qec_mailbox.sv"
  if cmp -s "$rtl/qec_mailbox.sv" "$work/qec_mailbox.sv"; then
    echo "run.sh: broken mailbox $name found nothing to change"
    failed=$((failed + 1))
    return
  fi
  echo "run.sh: building mailbox_tb with broken mailbox $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module mailbox_tb -Mdir "$work/obj" -o mailbox_tb "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" \
      "$rtl/qec_clock_gate.sv" "$work/qec_mailbox.sv" "$models/sky130_fd_sc_hd__sdlclkp_4.v" \
      "$root/tb/unit/mailbox_tb.sv" > "$work/build.log" 2>&1; then
    echo "run.sh: broken mailbox $name did not build, see $work/build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$work/obj/mailbox_tb" +seed=1 +episodes=1000 > "$work/run.log" 2>&1
  local episodes_failed
  episodes_failed=$(sed -n 's/^mailbox_tb: [0-9]* passed, \([0-9]*\) failed$/\1/p' "$work/run.log")
  if [ -z "$mailbox_baseline_failed" ]; then
    echo "run.sh: broken mailbox $name has no unbroken run to compare with, see $mailbox_baseline"
    failed=$((failed + 1))
  elif grep -qE "^mailbox_tb: [0-9]+ passed, 0 failed$" "$work/run.log" && ! grep -q "^ERROR" "$work/run.log"; then
    echo "run.sh: broken mailbox $name passed the mailbox bench, see $work/run.log"
    failed=$((failed + 1))
  elif ! grep -q "^ERROR.*$message" "$work/run.log"; then
    echo "run.sh: broken mailbox $name failed the mailbox bench, but without an error on \"$message\", see $work/run.log"
    failed=$((failed + 1))
  elif grep -q "^ERROR.*$message" "$mailbox_baseline" && [ "${episodes_failed:-0}" -le "$mailbox_baseline_failed" ]; then
    echo "run.sh: broken mailbox $name failed ${episodes_failed:-no} episodes, no more than the unbroken one, see $work/run.log"
    failed=$((failed + 1))
  else
    echo "run.sh: broken mailbox $name fails as it must, $episodes_failed episodes: $(grep -m 1 "^ERROR.*$message" "$work/run.log")"
    passed=$((passed + 1))
  fi
}

mailbox_fault pair_being_read "torn read: read slot" \
  "s/assign write_pair  = ~reading_sync;/assign write_pair  = reading_sync;/"
mailbox_fault binary_index "older copy: copy went back" \
  "s/assign write_index = {index_q\[write_pair\]\[0\], ~index_q\[write_pair\]\[1\]};/assign write_index = index_q[write_pair] + 2'd1;/"
mailbox_fault copy_early "torn read: read slot" "s/assign capture = (step_q == 2'd3);/assign capture = (step_q == 2'd2);/"
mailbox_fault never_rearmed "last word: episode" \
  "s/assign change  = (latest_sync != reading_q) | (index_sync\[reading_q\] != seen_index_q);/assign change  = ((latest_sync != reading_q) | (index_sync[reading_q] != seen_index_q)) \& (seen_index_q == '0) \& ~reading_q;/"
mailbox_fault named_pair_unwatched "last word: episode" \
  "s/assign change  = (latest_sync != reading_q) | (index_sync\[reading_q\] != seen_index_q);/assign change  = (latest_sync != reading_q);/"
mailbox_fault newest_pair_unwatched "last word: episode" \
  "s/assign change  = (latest_sync != reading_q) | (index_sync\[reading_q\] != seen_index_q);/assign change  = (index_sync[reading_q] != seen_index_q);/"
mailbox_fault newest_slot_rewritten "torn read" \
  "s/assign write_index = {index_q\[write_pair\]\[0\], ~index_q\[write_pair\]\[1\]};/assign write_index = index_q[write_pair];/"
mailbox_fault pending_ends_at_name "last word: episode" \
  "s/assign dst_pending = change | (step_q != 2'd0);/assign dst_pending = change;/"
mailbox_fault seen_at_name "last word: episode" "s/^      reading_q <= latest_sync;/&\n      seen_index_q <= index_sync[latest_sync];/; s/^        seen_index_q <= index_sync\[reading_q\];/        seen_index_q <= seen_index_q;/"
mailbox_fault pending_out_of_reset "reset: dst_pending" "s/      seen_index_q <= '0;/      seen_index_q <= '1;/"
mailbox_fault older_pair_named "older copy\|last word" "s/      reading_q <= latest_sync;/      reading_q <= ~latest_sync;/"

bench control_tb "$rtl/qec_pkg.sv" "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" "$rtl/qec_clock_gate.sv" \
  "$rtl/qec_clock_reset.sv" "$rtl/qec_dsp_wake.sv" "$rtl/qec_fetch_target.sv" "$rtl/qec_xfer.sv" \
  "$models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tb/unit/control_tb.sv"

bench sram_tb "$rtl/qec_clock_gate.sv" "$rtl/qec_sram_512x32.sv" "$rtl/qec_sram_256x32.sv" "$models/qec_macro_monitor.sv" "$models"/*.v \
  "$root/tb/unit/sram_tb.sv"

# The SRAM bench must fail on copies of the 512x32 wrapper whose port clock gates are broken: an enable
# taken from the unregistered request, which opens the gate one edge early, both gates left open, and
# port 1's gate left open in scan mode.
sram_fault() {
  local name=$1
  local message=$2
  local script=$3
  local work=$build/sram_fault_$name
  selected sram_tb || return 0
  mkdir -p "$work"
  sed "$script" "$rtl/qec_sram_512x32.sv" > "$work/qec_sram_512x32.sv"
  if cmp -s "$rtl/qec_sram_512x32.sv" "$work/qec_sram_512x32.sv"; then
    echo "run.sh: broken wrapper $name found nothing to change"
    failed=$((failed + 1))
    return
  fi
  echo "run.sh: building sram_tb with broken wrapper $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module sram_tb -Mdir "$work/obj" -o sram_tb "$rtl/qec_clock_gate.sv" "$work/qec_sram_512x32.sv" \
      "$rtl/qec_sram_256x32.sv" "$models/qec_macro_monitor.sv" "$models"/*.v "$root/tb/unit/sram_tb.sv" \
      > "$work/build.log" 2>&1; then
    echo "run.sh: broken wrapper $name did not build, see $work/build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$work/obj/sram_tb" +seed=1 > "$work/run.log" 2>&1
  if grep -qE "^sram_tb: [0-9]+ passed, 0 failed$" "$work/run.log" && ! grep -q "^ERROR" "$work/run.log"; then
    echo "run.sh: broken wrapper $name passed the SRAM bench, see $work/run.log"
    failed=$((failed + 1))
  elif ! grep -q "^ERROR.*$message" "$work/run.log"; then
    echo "run.sh: broken wrapper $name failed the SRAM bench, but without an error on \"$message\", see $work/run.log"
    failed=$((failed + 1))
  else
    echo "run.sh: broken wrapper $name fails as it must: $(grep -m 1 "^ERROR.*$message" "$work/run.log")"
    grep -E "^sram_tb: .*(FAILED|[0-9]+ failed)$" "$work/run.log" | sed 's/^/  /'
    passed=$((passed + 1))
  fi
}

sram_fault gate_from_request "frame port 0 clock rose" \
  "s/\.enable      (~select0_n_q & ~scan_mode),/.enable      (en0 \& rst0_n \& ~scan_mode),/"
sram_fault gates_open "clock rose" "s/\.enable      (~select\([01]\)_n_q & ~scan_mode),/.enable      (1'b1),/"
sram_fault scan_open "frame port 1 clock rose" "s/\.enable      (~select1_n_q & ~scan_mode),/.enable      (~select1_n_q),/"

# the ingress and framer run at both ADC rates
case $framer_slot in
  decode)
    slot_define=+define+SLOT_DECODE
    echo "run.sh: the FIFO bench checks the decoded read slot; the read-slot register of the 100 MHz RTL is not checked"
    if grep -q "read_slot_q" "$rtl/qec_framer.sv"; then
      echo "run.sh: the framer has a read-slot register, set framer_slot=register in run.sh"
      failed=$((failed + 1))
    fi
    ;;
  register)
    slot_define=+define+SLOT_REGISTER
    echo "run.sh: the FIFO bench checks the framer's read-slot register"
    ;;
esac
# Verilator splits the FIFO bench's long initial block into several functions and loses a fork's join
# state across the split, so that bench is built with its functions whole.
unsplit="--output-split-cfuncs 0"
rate_25=yes
bench fifo_tb $unsplit "$slot_define" "$rtl/qec_pkg.sv" "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" "$rtl/qec_clock_gate.sv" \
  "$rtl/qec_clock_reset.sv" "$rtl/qec_ingress.sv" "$rtl/qec_framer.sv" "$rtl/qec_sram_512x32.sv" \
  "$rtl/qec_dsp_wake.sv" "$models/qec_macro_monitor.sv" "$models"/*.v "$root/tb/unit/fifo_tb.sv"

# With UNIT_FAULTS set, copies of the RTL with one line changed must each fail the FIFO bench at
# 25 MSPS: the 6-bit Gray full test of the 32-word FIFO, full at 20 steps ahead but not at the wrapped
# difference, pointer codes without the offset of 12 (so the wrap from 39 to 0 changes three bits),
# storage written while full, the DC level fetch from the stored estimate, the deferred step with the
# current dc_shift, and a step pending without dc_enable. The framer's faults follow its read slot: a
# decode that wraps one step early, or a register that turns on pops alone, turns one edge late or is
# cleared by a clk_dsp soft reset, and in both the read word registered a cycle ahead of the pop. The
# framer's chirp-start record cleared by a clk_dsp soft reset, and a cut never put on bin_cut, never
# carried to the half, never taken from the crossing or carried to the other half, must fail too. So
# must the framer's late pairing broken five ways: pops held while the chirp-start crossing is pending,
# a first sample popped in a move paired at once, its chirp paired without the newest chirp start's
# profile, a chirp left unpaired at the end of the move kept instead of dropped, and the pairing done
# before the crossing is still. They take a few minutes, so a plain run leaves them out.
fault_edit() {
  local name=$1
  local file=$2
  local message=$3
  local script=$4
  local work=$build/fault_$name
  selected fifo_tb || return 0
  mkdir -p "$work/rtl"
  cp "$rtl"/*.sv "$work/rtl/"
  sed "$script" "$rtl/$file" > "$work/rtl/$file"
  if cmp -s "$rtl/$file" "$work/rtl/$file"; then
    echo "run.sh: fault $name found nothing to change"
    failed=$((failed + 1))
    return
  fi
  echo "run.sh: building fifo_tb with fault $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module fifo_tb -Mdir "$work/obj" -o fifo_tb $unsplit "$slot_define" "$work/rtl/qec_pkg.sv" "$work/rtl/qec_sync.sv" \
      "$work/rtl/qec_reset_sync.sv" "$work/rtl/qec_clock_gate.sv" "$work/rtl/qec_clock_reset.sv" \
      "$work/rtl/qec_ingress.sv" "$work/rtl/qec_framer.sv" "$work/rtl/qec_sram_512x32.sv" \
      "$work/rtl/qec_dsp_wake.sv" "$models/qec_macro_monitor.sv" "$models"/*.v "$root/tb/unit/fifo_tb.sv" \
      > "$work/build.log" 2>&1; then
    echo "run.sh: fault $name did not build, see $work/build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$work/obj/fifo_tb" +seed=1 +rate=25 > "$work/run.log" 2>&1
  if grep -qE "^fifo_tb: [0-9]+ passed, 0 failed$" "$work/run.log"; then
    echo "run.sh: fault $name passed the FIFO bench, see $work/run.log"
    failed=$((failed + 1))
  elif [ -n "$message" ] && ! grep -q "^ERROR.*$message" "$work/run.log"; then
    echo "run.sh: fault $name failed the FIFO bench, but without an error on \"$message\", see $work/run.log"
    failed=$((failed + 1))
  else
    echo "run.sh: fault $name fails as it must: $(grep -m 1 "^ERROR.*$message" "$work/run.log")"
    passed=$((passed + 1))
  fi
}

fault() {
  fault_edit "$1" "$2" "" "s/$3/$4/"
}

if [ -n "${UNIT_FAULTS:-}" ]; then
  fault full_plain_gray qec_ingress.sv "assign full  = (pointer_distance == .*;" \
    "assign full  = (write_gray_q == {~read_pointer_sync[5:4], read_pointer_sync[3:0]});"
  fault full_one_lap_only qec_ingress.sv " | (pointer_distance == 6'(64 - FIFO_DEPTH))" ""
  fault codes_without_offset qec_pkg.sv "FIFO_CODE_START = 6'(32 - FIFO_DEPTH);" "FIFO_CODE_START = 6'd0;"
  fault write_when_full qec_ingress.sv "slot_write\[slot\] = !full \&\& " "slot_write[slot] = "
  fault fetch_stored qec_ingress.sv "dc_levels\[channel\]      = dc_level;" "dc_levels[channel]      = dc_acc_q[19:8];"
  fault shift_current qec_ingress.sv "difference >>> dc_shift_q;" "difference >>> config_value.dc_shift;"
  fault step_without_enable qec_ingress.sv "dc_pending_q <= take \& config_value.dc_enable;" "dc_pending_q <= take;"
  fault_edit record_soft_reset qec_framer.sv "binned a chirp that was never sent" \
    "/Keep the latest chirp start/,/last_cut_q      <= 1'b0;/s/rst_aon_n/rst_n/g"
  fault_edit cut_unreported qec_framer.sv "binned with bin_cut" \
    "s/assign bin_cut    = half_meta_q\[bin_select\].cut | (cancel_half \& (paired_half_q == bin_select));/assign bin_cut    = 1'b0;/"
  fault_edit cut_not_carried qec_framer.sv "binned with bin_cut" \
    "s/assign cancel_half    = event_cancel \& paired_q;/assign cancel_half    = 1'b0;/"
  fault_edit cut_ignored qec_framer.sv "binned with bin_cut" \
    "s/^  assign event_cancel    = event_update \& (last_sequence_q != 4'd0)$/  assign event_cancel    = 1'b0 \& (last_sequence_q != 4'd0)/"
  fault_edit cut_other_half qec_framer.sv "binned with bin_cut" "s/      paired_half_q <= take_half;/      paired_half_q <= ~take_half;/"
  fault_edit pops_held qec_framer.sv "held a pop" \
    "s/^  assign pop = words_waiting \& ~discarding \& accept_q;/  assign pop = words_waiting \& ~discarding \& accept_q \& ~event_pending;/"
  fault_edit wait_ignored qec_framer.sv "dropped at the classification of its first sample" \
    "s/^  assign start_wait  = start_chirp \& word_wait_q \& event_pending;/  assign start_wait  = 1'b0;/"
  fault_edit late_profile_kept qec_framer.sv "paired once the crossing was still, binned with" \
    "/^      end else if (pair_late \& (write_half_q == 1'(half))) begin/,+1d"
  fault_edit late_drop_removed qec_framer.sv "had no chirp start when it was paired" \
    "s/^  assign drop_late   = settle \& writing_q \& ~event_available;/  assign drop_late   = 1'b0;/"
  fault_edit settle_while_moving qec_framer.sv "dropped while its first sample waited" \
    "s/^  assign settle      = awaiting_q \& ~event_pending \& ~start_chirp;/  assign settle      = awaiting_q \& ~start_chirp;/"

  # The read word registered a cycle ahead of the pop, from the slot that the pointer will hold after
  # the edge: right while the gate is open, stale at the first edge after a gap.
  case $framer_slot in
    decode)
      fault_edit slot_wraps_early qec_framer.sv "read slot" \
        "s/assign read_slot = fifo_slot(read_binary_q);/assign read_slot = (read_binary_q == 6'd39) ? 5'd0 : fifo_slot(read_binary_q);/"
      fault_edit word_ahead_of_pop qec_framer.sv "gap at" "
        s/^  logic \[FIFO_WORD_BITS-1:0\]  read_word;/&\n  logic [FIFO_WORD_BITS-1:0]  word_ahead;\n  logic [FIFO_WORD_BITS-1:0]  word_ahead_q;\n  logic [4:0]                 slot_ahead;/
        s/^  assign pop = words_waiting \& ~discarding \& accept_q;/&\n  assign slot_ahead = fifo_slot(advance ? read_binary_next : read_binary_q);\n  always_comb begin\n    word_ahead = '0;\n    for (int slot = 0; slot < FIFO_DEPTH; slot++)\n      word_ahead = word_ahead | (fifo_words[slot] \& {FIFO_WORD_BITS{slot_ahead == 5'(slot)}});\n  end\n  always_ff @(posedge clk) word_ahead_q <= word_ahead;/
        s/^      word_q <= read_word;/      word_q <= word_ahead_q;/"
      ;;
    register)
      fault_edit slot_without_discard qec_framer.sv "read slot" \
        "s/^        read_slot_q   <= {read_slot_q\[FIFO_DEPTH-2:0\], read_slot_q\[FIFO_DEPTH-1\]};/        if (pop) read_slot_q <= {read_slot_q[FIFO_DEPTH-2:0], read_slot_q[FIFO_DEPTH-1]};/"
      fault_edit slot_one_step_late qec_framer.sv "read slot" "
        s/^  logic                       advance;/&\n  logic                       advance_late_q;/
        /^        read_slot_q   <= {read_slot_q\[FIFO_DEPTH-2:0\], read_slot_q\[FIFO_DEPTH-1\]};/d
        s/^      discard_done_q <= discard_request_sync \& (discard_done_q | ~words_waiting);/&\n      advance_late_q <= advance;\n      if (advance_late_q) read_slot_q <= {read_slot_q[FIFO_DEPTH-2:0], read_slot_q[FIFO_DEPTH-1]};/"
      fault_edit slot_cleared_by_soft_reset qec_framer.sv "read slot" \
        "s/^      discard_done_q <= discard_request_sync \& (discard_done_q | ~words_waiting);/&\n      if (!rst_n) read_slot_q <= FIFO_DEPTH'(1);/"
      fault_edit word_ahead_of_pop qec_framer.sv "gap at" "
        s/^  logic \[FIFO_WORD_BITS-1:0\]  read_word;/&\n  logic [FIFO_WORD_BITS-1:0]  word_ahead;\n  logic [FIFO_WORD_BITS-1:0]  word_ahead_q;\n  logic [FIFO_DEPTH-1:0]      slot_ahead;/
        s/^  assign pop = words_waiting \& ~discarding \& accept_q;/&\n  assign slot_ahead = advance ? {read_slot_q[FIFO_DEPTH-2:0], read_slot_q[FIFO_DEPTH-1]} : read_slot_q;\n  always_comb begin\n    word_ahead = '0;\n    for (int slot = 0; slot < FIFO_DEPTH; slot++)\n      word_ahead = word_ahead | (fifo_words[slot] \& {FIFO_WORD_BITS{slot_ahead[slot]}});\n  end\n  always_ff @(posedge clk) word_ahead_q <= word_ahead;/
        s/^      word_q <= read_word;/      word_q <= word_ahead_q;/"
      ;;
  esac
fi

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
