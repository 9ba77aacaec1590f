#!/bin/sh
# Ramp and ring segment unit testbenches
# usage: tb/unit/run_rampring.sh [output folder]

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rampring/unit}
ramp_rtl="qec_pkg.sv qec_sync.sv qec_clock_gate.sv qec_trim_channel.sv qec_ramp.sv qec_mailbox.sv"
ring_rtl="qec_pkg.sv qec_sync.sv qec_clock_gate.sv qec_fetch_window.sv qec_registers.sv qec_ring_node.sv qec_ring.sv"

# build one bench from an RTL folder and run it; $4 is pass or fail
run_bench() {
  name=$1
  rtl_dir=$2
  files=$3
  outcome=$4
  work=$out/$name
  mkdir -p "$work"
  sources=""
  for file in $files; do
    sources="$sources $rtl_dir/$file"
  done
  bench=${name%%_*}
  echo "== $name: build"
  # Each profile word is written by its own gated block, which Verilator reports as several drivers.
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-MULTIDRIVEN --Mdir "$work/obj" --top-module "qec_${bench}_tb" \
    -o "qec_${bench}_tb" $sources "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tb/unit/qec_${bench}_tb.sv" \
    > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "FAIL: build of $name"
    exit 1
  }
  echo "== $name: run"
  "$work/obj/qec_${bench}_tb" > "$work/run.log" 2>&1 || true
  grep "^FAIL\|checks,\|PASSED\|FAILED" "$work/run.log" | head -8
  grep "^FAIL cycle" "$work/run.log" | sed 's/^FAIL cycle [0-9]*: //; s/[0-9][0-9]*/N/g' | sort -u > "$work/failures"
  if [ "$outcome" = pass ]; then
    cp "$work/failures" "$out/$bench.failures"
    if ! grep -q "PASSED" "$work/run.log"; then
      echo "FAIL: $name, see $work/run.log"
      misses="$misses $name"
    fi
  fi
  if [ "$outcome" = fail ] && grep -q "PASSED" "$work/run.log"; then
    echo "FAIL: $name passed on broken RTL"
    exit 1
  fi
  # A broken copy must fail a check that the unbroken RTL meets.
  if [ "$outcome" = fail ] && [ -s "$out/$bench.failures" ] && ! comm -23 "$work/failures" "$out/$bench.failures" | grep -q .; then
    echo "FAIL: $name failed only checks that the unbroken RTL fails too, see $work/run.log"
    exit 1
  fi
}
misses=""

# copy the RTL with one line changed by a sed script
break_rtl_script() {
  name=$1
  file=$2
  script=$3
  broken=$out/$name/rtl
  mkdir -p "$broken"
  cp "$root"/rtl/*.sv "$broken/"
  sed "$script" "$root/rtl/$file" > "$broken/$file"
  if cmp -s "$root/rtl/$file" "$broken/$file"; then
    echo "FAIL: $name found nothing to change in $file"
    exit 1
  fi
}

break_rtl() {
  break_rtl_script "$1" "$2" "s/$3/$4/"
}

run_bench ramp "$root/rtl" "$ramp_rtl" pass
run_bench ring "$root/rtl" "$ring_rtl" pass

# bad input: commits taken inside the window, committed state cleared by a soft reset, and a strobe that
# also announces the chirp starting on its edge
break_rtl ramp_window qec_ramp.sv "(window_open_q \&\& chirp_profile_q == 3'(profile))" "1'b0"
run_bench ramp_window "$out/ramp_window/rtl" "$ramp_rtl" fail
break_rtl_script ramp_kept qec_ramp.sv \
  '/if (!por_n)$/{N;s/if (!por_n)\(\n *committed_q <=\)/if (!por_n || !rst_n)\1/}'
run_bench ramp_kept "$out/ramp_kept/rtl" "$ramp_rtl" fail
break_rtl ramp_same_edge qec_ramp.sv "config_value.ramp_enable \&\& window_next" \
  "config_value.ramp_enable \&\& (window_next || ramp_profile_strobe)"
run_bench ramp_same_edge "$out/ramp_same_edge/rtl" "$ramp_rtl" fail

# bad input for the event: the chirp start written one edge late, as from the registered pin, or its
# registers updated late, a number that ignores the slots or looks at one pair only or may repeat the
# last chirp start cut, a trimmed chirp
# never cut or a neutral one cut by a soft reset, the event's fields cleared by it, a cut or a state
# change left unwritten, the state from before the edge written, a commit held through a window opened
# on the chirp-start edge, and a strobe at W + 1 that holds the commit past W + 2
break_rtl ramp_event_late qec_ramp.sv "assign chirp_start_now = ramp_chirp_start \&\& domain_running;" \
  "assign chirp_start_now = chirp_start_q;"
run_bench ramp_event_late "$out/ramp_event_late/rtl" "$ramp_rtl" fail
break_rtl ramp_event_shown_late qec_ramp.sv "end else if (chirp_start_now) begin" "end else if (chirp_start_q) begin"
run_bench ramp_event_shown_late "$out/ramp_event_shown_late/rtl" "$ramp_rtl" fail
break_rtl ramp_held_number qec_ramp.sv "sequence_used\[event_slots\[slot\].sequence_number\] = 1'b1;" \
  "sequence_used[0] = 1'b1;"
run_bench ramp_held_number "$out/ramp_held_number/rtl" "$ramp_rtl" fail
break_rtl ramp_one_pair qec_ramp.sv "for (int slot = 0; slot < 8; slot++) begin" "for (int slot = 0; slot < 4; slot++) begin"
run_bench ramp_one_pair "$out/ramp_one_pair/rtl" "$ramp_rtl" fail
break_rtl ramp_cut_number_reused qec_ramp.sv "^    sequence_used\[cut_sequence_q\] = 1'b1;" ""
run_bench ramp_cut_number_reused "$out/ramp_cut_number_reused/rtl" "$ramp_rtl" fail
break_rtl ramp_never_cut qec_ramp.sv "assign cut_sequence_next = (!domain_running \&\& event_applied_q) ? sequence_q : cut_sequence_q;" \
  "assign cut_sequence_next = cut_sequence_q;"
run_bench ramp_never_cut "$out/ramp_never_cut/rtl" "$ramp_rtl" fail
break_rtl ramp_neutral_cut qec_ramp.sv "(!domain_running \&\& event_applied_q)" "(!domain_running \&\& sequence_q != 4'd0)"
run_bench ramp_neutral_cut "$out/ramp_neutral_cut/rtl" "$ramp_rtl" fail
break_rtl ramp_event_cleared qec_ramp.sv "^      cut_sequence_q <= cut_sequence_next;" \
  "      cut_sequence_q <= cut_sequence_next; if (!rst_n) begin event_profile_q <= '0; event_bank_q <= 1'b0; event_applied_q <= 1'b0; end"
run_bench ramp_event_cleared "$out/ramp_event_cleared/rtl" "$ramp_rtl" fail
break_rtl ramp_cut_unwritten qec_ramp.sv " || (cut_sequence_next != cut_sequence_q)" ""
run_bench ramp_cut_unwritten "$out/ramp_cut_unwritten/rtl" "$ramp_rtl" fail
break_rtl ramp_state_unwritten qec_ramp.sv "^                       (committed_next != committed_q);" "                       1'b0;"
run_bench ramp_state_unwritten "$out/ramp_state_unwritten/rtl" "$ramp_rtl" fail
break_rtl ramp_state_before_edge qec_ramp.sv "event_word.state = committed_next;" "event_word.state = committed_q;"
run_bench ramp_state_before_edge "$out/ramp_state_before_edge/rtl" "$ramp_rtl" fail
break_rtl ramp_window_chained qec_ramp.sv "commit_blocked\[profile\] = !window_chained_q \&\&" "commit_blocked[profile] ="
run_bench ramp_window_chained "$out/ramp_window_chained/rtl" "$ramp_rtl" fail
break_rtl ramp_strobe_holds qec_ramp.sv "commit_blocked\[profile\] = !window_chained_q \&\&" \
  "commit_blocked[profile] = (strobe_q \&\& profile_q == 3'(profile)) || !window_chained_q \&\&"
run_bench ramp_strobe_holds "$out/ramp_strobe_holds/rtl" "$ramp_rtl" fail

# bad input for the ring: no busy bit on a second fetch, and a header taken wherever no payload is due
break_rtl ring_busy qec_registers.sv "|| header_busy;" ";"
run_bench ring_busy "$out/ring_busy/rtl" "$ring_rtl" fail
break_rtl ring_framing qec_ring_node.sv "ring_in_valid \&\& low_seen_q;" "ring_in_valid \&\& !payload_expected_q;"
run_bench ring_framing "$out/ring_framing/rtl" "$ring_rtl" fail

if [ -n "$misses" ]; then
  echo "FAIL:$misses on the unbroken RTL, while every broken copy failed a check of its own"
  exit 1
fi
echo "PASS: ramp and ring segment unit benches"
