#!/bin/sh
# Estimator and fit unit testbench
# usage: tb/unit/run_estfit.sh [output folder]

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/estfit/unit}
rtl="$root/rtl/qec_clock_gate.sv $root/rtl/qec_multiplier.sv $root/rtl/qec_divider.sv $root/rtl/qec_estimator.sv $root/rtl/qec_fit.sv"
models="$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v"

# build and run one FFT size
for points in 16 32; do
  work=$out/p$points
  mkdir -p "$work"
  echo "== $points points: stimulus"
  sed "s/localparam int FFT_POINTS = 16;/localparam int FFT_POINTS = $points;/" "$root/rtl/qec_pkg.sv" > "$work/qec_pkg.sv"
  if ! grep -q "FFT_POINTS = $points;" "$work/qec_pkg.sv"; then
    echo "FAIL: cannot set FFT_POINTS in a copy of qec_pkg.sv"
    exit 1
  fi
  python3 "$root/tb/unit/qec_estfit_ref.py" --points "$points" --out "$work/case"
  echo "== $points points: build"
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --Mdir "$work/obj" --top-module qec_estfit_tb \
    -o qec_estfit_tb "$work/qec_pkg.sv" $rtl $models "$root/tb/unit/qec_estfit_tb.sv" > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "FAIL: build at $points points"
    exit 1
  }
  echo "== $points points: run"
  "$work/obj/qec_estfit_tb" +stimulus="$work/case/stimulus.txt" +expected="$work/case/expected.txt" > "$work/run.log" 2>&1 || true
  grep "FAIL\|cycles\|chirps,\|binned cut\|PASS" "$work/run.log" | grep -v "done after" | head -30
  if ! grep -q "^PASS" "$work/run.log"; then
    echo "FAIL: bench at $points points, see $work/run.log"
    exit 1
  fi
done

# bad input: each run must stop on its own assertion
work=$out/p16
check_stop() {
  name=$1
  message=$2
  shift 2
  echo "== bad input: $name"
  if "$work/obj/qec_estfit_tb" +stimulus="$work/case/stimulus.txt" +expected="$work/case/expected.txt" "$@" \
      > "$work/$name.log" 2>&1; then
    echo "FAIL: $name ran to the end"
    exit 1
  fi
  if ! grep -q "$message" "$work/$name.log"; then
    echo "FAIL: $name stopped without the assertion, see $work/$name.log"
    exit 1
  fi
  grep -m 1 "$message" "$work/$name.log"
}
check_stop held_reads "written before the fit read it" +stall_reads=300
check_stop second_round "while the fit is busy" +collide=100
check_stop rate_stuck "table write .*, expected" +rate_stuck=1

# Expected values with a wrong scaling of d1 and d2: the RTL must fail each. Three run always, the
# rest with UNIT_FAULTS set.
check_scaling() {
  name=$1
  case_dir=$work/fault_$name
  echo "== wrong scaling: $name"
  python3 "$root/tb/unit/qec_estfit_ref.py" --points 16 --fault "$name" --out "$case_dir" | grep "^fault"
  if "$work/obj/qec_estfit_tb" +stimulus="$case_dir/stimulus.txt" +expected="$case_dir/expected.txt" \
      > "$case_dir/run.log" 2>&1 && grep -q "^PASS" "$case_dir/run.log"; then
    echo "FAIL: the fit passed with $name"
    exit 1
  fi
  if ! grep -q "table write .*, expected" "$case_dir/run.log"; then
    echo "FAIL: $name stopped without a table write check, see $case_dir/run.log"
    exit 1
  fi
  grep -m 1 "table write .*, expected" "$case_dir/run.log"
}
scalings="c_squared_24 d1_scaled_58_bits d1_one_low"
if [ -n "${UNIT_FAULTS:-}" ]; then
  scalings="$scalings origin_term_k4 b_term_k4 b_shift_7 d1_shift_15 d1_truncated_early b_truncated_early"
fi
for name in $scalings; do
  check_scaling "$name"
done

# A copy of the estimator that counts a chirp binned cut must fail on that chirp's sum writes.
echo "== broken estimator: chirps binned cut counted in their rounds"
broken=$out/cut_counted
mkdir -p "$broken"
sed "s/        skip_q <= bin_cut;/        skip_q <= 1'b0;/" "$root/rtl/qec_estimator.sv" > "$broken/qec_estimator.sv"
if cmp -s "$root/rtl/qec_estimator.sv" "$broken/qec_estimator.sv"; then
  echo "FAIL: cut_counted found nothing to change in qec_estimator.sv"
  exit 1
fi
broken_rtl=$(echo "$rtl" | sed "s|$root/rtl/qec_estimator.sv|$broken/qec_estimator.sv|")
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --Mdir "$broken/obj" --top-module qec_estfit_tb \
  -o qec_estfit_tb "$work/qec_pkg.sv" $broken_rtl $models "$root/tb/unit/qec_estfit_tb.sv" > "$broken/build.log" 2>&1 || {
  tail -20 "$broken/build.log"
  echo "FAIL: build of cut_counted"
  exit 1
}
if "$broken/obj/qec_estfit_tb" +stimulus="$work/case/stimulus.txt" +expected="$work/case/expected.txt" \
    > "$broken/run.log" 2>&1 && grep -q "^PASS" "$broken/run.log"; then
  echo "FAIL: the estimator passed with cut chirps counted"
  exit 1
fi
if ! grep -q "sum write .*, expected" "$broken/run.log"; then
  echo "FAIL: cut_counted stopped without a sum write check, see $broken/run.log"
  exit 1
fi
grep -m 1 "sum write .*, expected" "$broken/run.log"

echo "PASS: estimator and fit unit bench"
