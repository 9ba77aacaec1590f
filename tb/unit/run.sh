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

# run one bench with one seed and judge it by its closing line
run_bench() {
  local name=$1
  local seed=$2
  shift 2
  local log=$build/$name.seed$seed.log
  echo "run.sh: running $name, seed $seed"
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
      run_bench "$name" "$seed" ${extra_args:-}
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

bench fifo_tb "$rtl/qec_pkg.sv" "$rtl/qec_sync.sv" "$rtl/qec_reset_sync.sv" "$rtl/qec_clock_gate.sv" \
  "$rtl/qec_clock_reset.sv" "$rtl/qec_ingress.sv" "$rtl/qec_framer.sv" "$rtl/qec_sram_512x32.sv" \
  "$rtl/qec_dsp_wake.sv" "$models/qec_macro_monitor.sv" "$models"/*.v "$root/tb/unit/fifo_tb.sv"

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
