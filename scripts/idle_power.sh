#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# idle_power.sh
# Workload activity on the netlist and the idle power ratio
# ----------------------------------------------------------------------------
set -euo pipefail

# POWER_ODB selects the database, POWER_CORNER the Liberty corner.
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "${POWER_ODB:-$root/build/flow/results/asap7/rfa/base/4_cts.odb}")
work=$root/build/figures/power/$(basename "$(dirname "$design")")/$(basename "$design" .odb)
threads=${POWER_THREADS:-3}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

cd "$root"
mkdir -p "$work"
if [ ! -r "$design" ]; then
  echo "FAIL: database $design cannot be read"
  exit 1
fi

# ============================================================================
# Netlist and cell models
# ============================================================================

# Both are rewritten only when their sources change, because a new file date
# makes Verilator build the whole netlist again (ten to fifteen minutes).
if [ ! -f "$work/rfa.v" ] || [ "$design" -nt "$work/rfa.v" ]; then
  echo "read_db $design
write_verilog $work/rfa.v" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi

if [ ! -f "$work/cells.sv" ] || [ "$work/rfa.v" -nt "$work/cells.sv" ] \
   || [ scripts/liberty_cells.py -nt "$work/cells.sv" ]; then
  python3 scripts/liberty_cells.py --out "$work/cells.sv" \
    --lib "$lib_dir/asap7sc7p5t_*_RVT_TT_nldm_*" \
    --lib "$lib_dir/asap7sc7p5t_*_LVT_TT_nldm_*" \
    --lib "$lib_dir/asap7sc7p5t_*_SLVT_TT_nldm_*" \
    "$work/rfa.v"
fi

# ============================================================================
# Testbench on the netlist
# ============================================================================

# POWER_DESIGN names the design list whose bench runs, design.json by default.
bench_design=${POWER_DESIGN:-design.json}
bench_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$bench_design")
for file in $bench_files; do
  if [ ! -f "$file" ]; then
    echo "FAIL: bench file $file of $bench_design not found"
    exit 1
  fi
done

echo "idle_power: building the workload on $work/rfa.v"
verilator --binary --timing --trace-vcd --trace-underscore -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module rfa_activity_tb -Mdir "$work/obj" -o activity \
  tests/rfa_activity_tb.vlt "$work/cells.sv" "$work/rfa.v" model/fakeregfile_128x64.sv \
  $bench_files tests/rfa_activity_tb.sv > "$work/build.log" 2>&1

# full run, for the verdict and the windows
"$work/obj/activity" +test=workload +period_ns=1 > "$work/bench.log" 2>&1
if ! grep -qx "BENCH PASS" "$work/bench.log" || grep -q "BENCH FAIL" "$work/bench.log"; then
  echo "FAIL: the workload does not pass on the netlist, see $work/bench.log"
  exit 1
fi

figure() {
  local value
  value=$(awk -v key="$1" '$1 == "FIGURE" && $2 == key { print $3 }' "$work/bench.log")
  if [ -z "$value" ]; then
    echo "FAIL: the workload printed no FIGURE $1" >&2
    exit 1
  fi
  echo "$value"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)

# Line-down windows: at a frame end, and mid-frame in 400GbE and 4 x 100GbE
idle_windows=(idle drop_400 drop_quad)
declare -A window_start window_end
window_start[load]=$load_start
window_end[load]=$load_end
window_start[idle]=$(figure idle_start_ns)
window_end[idle]=$(figure idle_end_ns)
for window in drop_400 drop_quad; do
  window_start[$window]=$(figure "${window}_start_ns")
  window_end[$window]=$(figure "${window}_end_ns")
done

# one dump per window, side by side
runs=()
for window in load "${idle_windows[@]}"; do
  "$work/obj/activity" +test=workload +period_ns=1 +dump_file="$work/$window.vcd" \
    +dump_from_ns="${window_start[$window]}" +dump_to_ns="${window_end[$window]}" > "$work/$window.log" 2>&1 &
  runs+=($!)
done
for run in "${runs[@]}"; do
  wait "$run"
done

# Every dump run passes the load window on its way, so its figures must match.
for window in "${idle_windows[@]}"; do
  if [ "$(awk '$1 == "FIGURE" && $2 == "load_start_ns" { print $3 }' "$work/$window.log")" != "$load_start" ]; then
    echo "FAIL: the $window dump run does not repeat the workload run"
    exit 1
  fi
done
for window in load "${idle_windows[@]}"; do
  if ! grep -q "^dump " "$work/$window.log"; then
    echo "FAIL: no $window dump, see $work/$window.log"
    exit 1
  fi
done

# ============================================================================
# Power
# ============================================================================

idle_list=""
for window in "${idle_windows[@]}"; do
  idle_list+=" $window $work/$window.vcd ${window_start[$window]} ${window_end[$window]}"
done
POWER_ODB=$design \
POWER_LOAD_VCD=$work/load.vcd POWER_LOAD_WINDOW="$load_start $load_end" \
POWER_IDLE_WINDOWS="$idle_list" \
  openroad -exit -no_init -threads "$threads" scripts/idle_power.tcl 2>&1 | tee "$work/power.log"
