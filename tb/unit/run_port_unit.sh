#!/bin/sh
# Build and run the port partition unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/port/unit
mkdir -p "$build"

echo "building the partition testbench in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -j 4 --Mdir "$build" --top-module xbar_port_tb -o xbar_port_tb \
  "$root/rtl/xbar_pkg.sv" \
  "$root/rtl/xbar_sync.sv" \
  "$root/rtl/xbar_reset_sync.sv" \
  "$root/rtl/xbar_clock_divider.sv" \
  "$root/tb/models/AO22x1_ASAP7_75t_R.sv" \
  "$root/rtl/xbar_clock_mux.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/xbar_clock_gate.sv" \
  "$root/rtl/xbar_port_reset.sv" \
  "$root/rtl/xbar_header_decode.sv" \
  "$root/rtl/xbar_rx_gearbox.sv" \
  "$root/rtl/xbar_route_registers.sv" \
  "$root/rtl/xbar_route.sv" \
  "$root/rtl/xbar_rx_credits.sv" \
  "$root/rtl/xbar_egress_staging.sv" \
  "$root/rtl/xbar_tx_credits.sv" \
  "$root/rtl/xbar_tx_gearbox.sv" \
  "$root/rtl/xbar_port.sv" \
  "$root/tb/unit/xbar_port_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "running"
"$build/xbar_port_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^PASS xbar_port_tb" "$build/run.log"
