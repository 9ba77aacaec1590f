#!/usr/bin/env bash
# Segment FFT and fast adder unit testbenches
# usage: tb/unit/run_fft.sh [output folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/fft}
jobs=${UNIT_JOBS:-2}
rtl=$root/rtl
unit=$root/tb/unit
passed=0
failed=0
not_run=0

# Cycles from a segment's first sample to out_valid: release 1.1's 37 and 72 at 16 and 32 points, and
# 38 and 73 once the last stage's result is registered ahead of the bin capture.
latency_16=38
latency_32=73

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_fft.sh: $tool not found"
    echo "fft: 0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$out"

# build a bench: folder, top module, then options and sources
build() {
  local work=$1
  local top=$2
  shift 2
  mkdir -p "$work"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$work/obj" -o "$top" "$@" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "run_fft.sh: $top did not build in $work, see $work/build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# run a built bench and judge it by its PASS line; $3 is pass or fail, $4 the message a failure must show
judge() {
  local work=$1
  local top=$2
  local outcome=$3
  local message=$4
  local log=$5
  shift 5
  timeout 600 "$work/obj/$top" "$@" > "$log" 2>&1
  if [ "$outcome" = pass ]; then
    grep -E "^adder_tb: width|^points|^PASS|FAIL|ERROR" "$log" | head -12 | sed 's/^/  /'
    if grep -q "^PASS" "$log" && ! grep -q "FAIL\|ERROR" "$log"; then
      passed=$((passed + 1))
    else
      echo "run_fft.sh: $top FAILED, see $log"
      failed=$((failed + 1))
    fi
  else
    if grep -q "^PASS" "$log"; then
      echo "run_fft.sh: $top passed a bad input, see $log"
      failed=$((failed + 1))
    elif ! grep -q "$message" "$log"; then
      echo "run_fft.sh: $top stopped without the expected message, see $log"
      failed=$((failed + 1))
    else
      echo "  fails as it must: $(grep -m 1 "$message" "$log")"
      passed=$((passed + 1))
    fi
  fi
}

# fast adder on the RTL
echo "run_fft.sh: adder bench on rtl/qec_fast_adder.sv"
if [ -f "$rtl/qec_fast_adder.sv" ]; then
  if build "$out/adder" adder_tb "$rtl/qec_fast_adder.sv" "$unit/adder_tb.sv"; then
    judge "$out/adder" adder_tb pass "" "$out/adder/run.log" +seed=1
  fi
else
  echo "  NOT RUN: this RTL has no rtl/qec_fast_adder.sv, which comes with the 100 MHz FFT"
  not_run=$((not_run + 1))
fi

# The bench must pass the prefix stand-in and fail it with one group term broken.
echo "run_fft.sh: adder bench on the prefix stand-in"
if build "$out/adder_model" adder_tb "$unit/adder_model.sv" "$unit/adder_tb.sv"; then
  judge "$out/adder_model" adder_tb pass "" "$out/adder_model/run.log" +seed=1
fi
echo "run_fft.sh: adder bench on the stand-in with a broken prefix term"
if build "$out/adder_broken" adder_tb +define+BROKEN_PREFIX "$unit/adder_model.sv" "$unit/adder_tb.sv"; then
  judge "$out/adder_broken" adder_tb fail "ERROR width" "$out/adder_broken/run.log" +seed=1
fi

# the FFT at both sizes
fft_sources=("$rtl/qec_pkg.sv" "$rtl/qec_clock_gate.sv" "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" "$rtl/qec_fft_twiddle.sv"
  "$rtl/qec_fft_butterfly.sv" "$rtl/qec_fft.sv")
if [ -f "$rtl/qec_fast_adder.sv" ]; then
  fft_sources+=("$rtl/qec_fast_adder.sv")
fi

for points in 16 32; do
  work=$out/p$points
  latency_name=latency_$points
  latency=${!latency_name}
  echo "run_fft.sh: FFT at $points points, expected latency $latency cycles"
  mkdir -p "$work"
  if ! python3 "$unit/qec_fft_ref.py" --points "$points" --out "$work/case" > "$work/reference.log" 2>&1; then
    tail -5 "$work/reference.log"
    echo "run_fft.sh: the reference failed at $points points"
    failed=$((failed + 1))
    continue
  fi
  tail -1 "$work/reference.log" | sed 's/^/  /'
  if build "$work" qec_fft_tb -GPOINTS="$points" "${fft_sources[@]}" "$unit/qec_fft_tb.sv"; then
    judge "$work" qec_fft_tb pass "" "$work/run.log" +latency="$latency" \
      +stimulus="$work/case/stimulus.txt" +expected="$work/case/expected.txt"
  fi
done
if [ "$latency_16" -eq 37 ]; then
  echo "run_fft.sh: latencies 37 and 72 are release 1.1's; the FFT with its last stage registered takes 38 and 73"
fi

# bad inputs at 16 points: a latency one cycle off, and one expected value off by one
work=$out/p16
if [ -x "$work/obj/qec_fft_tb" ]; then
  echo "run_fft.sh: FFT bench with the latency one cycle long"
  judge "$work" qec_fft_tb fail "latency [0-9]*, expected" "$work/bad_latency.log" +latency=$((latency_16 + 1)) \
    +stimulus="$work/case/stimulus.txt" +expected="$work/case/expected.txt"
  echo "run_fft.sh: FFT bench with one expected image value off by one"
  awk 'NR == 500 { $4 = $4 + 1 } { print }' "$work/case/expected.txt" > "$work/case/expected_bad.txt"
  judge "$work" qec_fft_tb fail "image .*, expected" "$work/bad_value.log" +latency="$latency_16" \
    +stimulus="$work/case/stimulus.txt" +expected="$work/case/expected_bad.txt"
fi

# The top-level bench keeps the loopback tone on bin 1, whose butterflies never read stage 1's sum
# path, so sign-off's mutants leave a group propagate term of that adder alive (group_propagate[47],
# level 3, bit 8). This bench sweeps the tone over bins 1 to 7 and must fail the same mutant, with
# that term inverted where level 4 combines it in the 13-bit adders.
work=$out/p16_mutant
echo "run_fft.sh: FFT bench on stage 1's adders with a group propagate term inverted"
mkdir -p "$work"
if ! sed 's/| (group_propagate\[level-1\]\[index\] & group_generate/| (((WIDTH == 13 \&\& level == 4 \&\& index == 8) ? ~group_propagate[level-1][index] : group_propagate[level-1][index]) \& group_generate/' \
    "$rtl/qec_fast_adder.sv" > "$work/qec_fast_adder.sv" || cmp -s "$rtl/qec_fast_adder.sv" "$work/qec_fast_adder.sv"; then
  echo "run_fft.sh: found no group term to invert in rtl/qec_fast_adder.sv"
  failed=$((failed + 1))
elif build "$work" qec_fft_tb -GPOINTS=16 "$rtl/qec_pkg.sv" "$rtl/qec_clock_gate.sv" "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" \
    "$rtl/qec_fft_twiddle.sv" "$rtl/qec_fft_butterfly.sv" "$rtl/qec_fft.sv" "$work/qec_fast_adder.sv" "$unit/qec_fft_tb.sv"; then
  judge "$work" qec_fft_tb fail "tone .*, expected" "$work/run.log" +latency="$latency_16" \
    +stimulus="$out/p16/case/stimulus.txt" +expected="$out/p16/case/expected.txt"
fi

if [ "$not_run" -gt 0 ]; then
  echo "fft: $not_run not run, for want of the 100 MHz RTL"
fi
echo "fft: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
