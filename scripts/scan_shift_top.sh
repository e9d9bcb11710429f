#!/usr/bin/env bash
# Scan shift simulation of the top
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top_netlist=${1:-$root/build/xbar_top/views/xbar_top.v}
port_netlist=${2:-$root/build/xbar_port/views/xbar_port.v}
build=${3:-$root/build/scan/xbar_top}
threads=${SCAN_THREADS:-4}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for netlist in "$top_netlist" "$port_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "scan_shift_top: no netlist at $netlist" >&2
    exit 1
  fi
done
top_netlist=$(cd "$(dirname "$top_netlist")" && pwd)/$(basename "$top_netlist")
port_netlist=$(cd "$(dirname "$port_netlist")" && pwd)/$(basename "$port_netlist")
mkdir -p "$build/cells"
echo "scan_shift_top: top netlist $top_netlist"
echo "scan_shift_top: partition netlist $port_netlist"
echo "scan_shift_top: build folder $build"

# Gather the cell and macro models
# As for the partition, the kit's RVT logic models are copied under the other
# thresholds' names without their primitives, and the sequential cells come
# from the testbench folder.
cell_files=("$root/tb/scan/asap7_sequential_cells.sv" "$root/tb/models/fakeregfile_128x64.sv")
for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v; do
  cell_files+=("$file")
  for vt in L SL; do
    copy=$build/cells/$(basename "$file" .v | sed "s/_RVT_/_${vt}VT_/").v
    sed -e '/^primitive/,/^endprimitive/d' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$file" > "$copy"
    cell_files+=("$copy")
  done
done

# Count the flops that the chains must hold
top_scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$top_netlist" || true)
port_scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$port_netlist" || true)
retime_flops=$(grep -cE '^\s*DFF[HL]QNx[0-9]+_ASAP7_75t_[A-Z]+\s+\\?scan_retime_[0-9]+\b' "$top_netlist" || true)
partitions=$(grep -cE '^\s*xbar_port\s' "$top_netlist" || true)
macros=$(grep -cE '^\s*fakeregfile_128x64\s' "$top_netlist" || true)
echo "scan_shift_top: top netlist has $top_scan_flops scan flops, $retime_flops retiming flops, $partitions partitions, $macros SRAM macros"
echo "scan_shift_top: partition netlist has $port_scan_flops scan flops"
if [ "$partitions" -ne 4 ]; then
  echo "scan_shift_top: FAIL, the top netlist holds $partitions partitions, not 4"
  exit 1
fi

# Build
start=$(date +%s)
echo "scan_shift_top: building with Verilator, $threads jobs"
verilator --binary --timing --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir "$build/obj" --top-module xbar_top_scan_tb -o xbar_top_scan_tb \
  "${cell_files[@]}" "$port_netlist" "$top_netlist" "$root/tb/scan/xbar_top_scan_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "scan_shift_top: build failed"; exit 1; }
built=$(date +%s)
echo "scan_shift_top: built in $((built - start)) s"

# Run
status=0
"$build/obj/xbar_top_scan_tb" +verilator+rand+reset+2 +top_scan_flops="$top_scan_flops" \
  +port_scan_flops="$port_scan_flops" +retime_flops="$retime_flops" "${@:4}" \
  2>&1 | tee "$build/run.log" || status=$?
echo "scan_shift_top: ran in $(($(date +%s) - built)) s"

# Pass only on a clean exit with the verdict in the log
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$build/run.log"; then
  echo "scan_shift_top: FAIL, see $build/run.log"
  exit 1
fi
echo "scan_shift_top: PASS"
