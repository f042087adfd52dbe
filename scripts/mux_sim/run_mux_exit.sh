#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${MUX_EXIT_OUT:-build/mux_exit}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
trials=${MUX_EXIT_TRIALS:-1000}
mux=${MUX_EXIT_MUX:-rtl/top/port_clk_mux.sv}

if ! command -v verilator >/dev/null; then
  echo "MUX EXIT FAIL: verilator not found (not run)"
  exit 1
fi
cells=(
  "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$models"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$models"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)
for file in "$mux" "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "MUX EXIT FAIL: no $file (not run)"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module mux_exit_tb -Mdir "$out/obj" scripts/mux_sim/mux_exit_tb.sv \
    rtl/common/clock_gate.sv rtl/common/clock_mux2.sv rtl/common/clock_or2.sv rtl/common/reset_sync.sv \
    rtl/common/sync_2ff.sv rtl/top/mux_enable_sync.sv "$mux" "${cells[@]}" \
    >"$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  echo "MUX EXIT FAIL: the testbench did not build, see $out/build.log"
  exit 1
fi

"$out/obj/Vmux_exit_tb" "+trials=$trials" "$@" >"$out/sim.log" 2>&1
grep -E '^mux exit:|Assertion failed' "$out/sim.log" | head -n 5
if grep -q 'Assertion failed' "$out/sim.log" || ! grep -q '^MUX EXIT PASS$' "$out/sim.log"; then
  grep -m 1 '^MUX EXIT FAIL' "$out/sim.log"
  echo "MUX EXIT FAIL"
  exit 1
fi
echo "MUX EXIT PASS"
