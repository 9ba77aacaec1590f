#!/usr/bin/env bash
# Unit testbenches of the clock, reset, crossing, SRAM wrapper, ingress and framer RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
seeds=${UNIT_SEEDS:-"1 2 3"}
jobs=${UNIT_JOBS:-2}
rtl=$root/rtl
models=$root/tb/models
passed=0
failed=0

if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"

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

extra_args=""
bench control_tb "$rtl/qec_pkg.sv" "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" "$rtl/qec_clock_gate.sv" \
  "$rtl/qec_clock_reset.sv" "$rtl/qec_dsp_wake.sv" "$rtl/qec_fetch_target.sv" "$rtl/qec_xfer.sv" \
  "$models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tb/unit/control_tb.sv"

bench sram_tb "$rtl/qec_sram_512x32.sv" "$rtl/qec_sram_256x32.sv" "$models/qec_macro_monitor.sv" "$models"/*.v \
  "$root/tb/unit/sram_tb.sv"

# the ingress and framer run at both ADC rates
rate_25=yes
bench fifo_tb "$rtl/qec_pkg.sv" "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" "$rtl/qec_clock_gate.sv" \
  "$rtl/qec_clock_reset.sv" "$rtl/qec_ingress.sv" "$rtl/qec_framer.sv" "$rtl/qec_sram_512x32.sv" \
  "$rtl/qec_dsp_wake.sv" "$models/qec_macro_monitor.sv" "$models"/*.v "$root/tb/unit/fifo_tb.sv"

# With UNIT_FAULTS set, copies of the ingress with one line changed must each fail the FIFO bench at
# 25 MSPS: 1.0's full test on five pointer bits, storage written while full, the DC level fetch from
# the stored estimate, the deferred step with the current dc_shift, and a step pending without
# dc_enable. They take about two minutes, so a plain run leaves them out.
fault() {
  local name=$1
  local pattern=$2
  local replacement=$3
  local work=$build/fault_$name
  mkdir -p "$work/rtl"
  cp "$rtl"/*.sv "$work/rtl/"
  sed "s/$pattern/$replacement/" "$rtl/qec_ingress.sv" > "$work/rtl/qec_ingress.sv"
  if cmp -s "$rtl/qec_ingress.sv" "$work/rtl/qec_ingress.sv"; then
    echo "run.sh: fault $name found nothing to change"
    failed=$((failed + 1))
    return
  fi
  echo "run.sh: building fifo_tb with fault $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module fifo_tb -Mdir "$work/obj" -o fifo_tb "$work/rtl/qec_pkg.sv" "$work/rtl/qec_sync.sv" \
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
  else
    echo "run.sh: fault $name fails as it must: $(grep -m 1 '^ERROR' "$work/run.log")"
    passed=$((passed + 1))
  fi
}

if [ -n "${UNIT_FAULTS:-}" ]; then
  fault full_on_five_bits "(write_gray_q == {~read_pointer_sync\[5:4\], read_pointer_sync\[3:0\]})" \
    "(write_gray_q[4:0] == {~read_pointer_sync[4:3], read_pointer_sync[2:0]})"
  fault write_when_full "if (!full)" "if (1'b1)"
  fault fetch_stored "dc_levels\[channel\]      = dc_level;" "dc_levels[channel]      = dc_acc_q[19:8];"
  fault shift_current "difference >>> dc_shift_q;" "difference >>> config_value.dc_shift;"
  fault step_without_enable "dc_pending_q <= take \& config_value.dc_enable;" "dc_pending_q <= take;"
fi

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
