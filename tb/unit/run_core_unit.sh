#!/bin/sh
# Build and run the data path core unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/core/unit
mkdir -p "$build"

echo "building the core testbench in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -j 4 --Mdir "$build" --top-module xbar_core_tb -o xbar_core_tb \
  "$root/rtl/xbar_pkg.sv" \
  "$root/tb/models/fakeregfile_128x64.sv" \
  "$root/rtl/xbar_sram_2p.sv" \
  "$root/rtl/xbar_buffer.sv" \
  "$root/rtl/xbar_chunk_allocator.sv" \
  "$root/rtl/xbar_copy_queue.sv" \
  "$root/rtl/xbar_mgmt_queue.sv" \
  "$root/rtl/xbar_fanout_arbiter.sv" \
  "$root/rtl/xbar_crossbar.sv" \
  "$root/rtl/xbar_core.sv" \
  "$root/tb/unit/xbar_core_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "running ${TEST:-all}"
"$build/xbar_core_tb" +test=${TEST:-all} +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^xbar_core_tb ${TEST:-all}: PASS" "$build/run.log"
