#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# controller_sim.sh
# Controller programming sequence on the RTL and a netlist
# ----------------------------------------------------------------------------
set -euo pipefail

NETLIST=${1:-${NETLIST:-build/flow/results/asap7/rfa/base/1_2_yosys.v}}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${CONTROLLER_SIM_WORK:-build/controllersim}
PYTHON=${PYTHON:-python3}

# The shift runs for the longest chain of the netlist's own stitching.
CHAINS=${CONTROLLER_SIM_CHAINS:-$(dirname "$NETLIST")/scan_chains.txt}

LIBERTY="$FLOW_HOME/platforms/asap7/lib/NLDM/*_TT_*.lib*"
MACRO_MODEL=model/fakeregfile_128x64.sv

for tool in iverilog vvp "$PYTHON"; do
  command -v "$tool" >/dev/null || { echo "controller_sim: $tool not found"; exit 1; }
done
for file in design.json "$NETLIST" "$CHAINS" "$MACRO_MODEL" tests/controller_tb.sv; do
  [ -f "$file" ] || { echo "controller_sim: $file not found"; exit 1; }
done

SHIFT_CYCLES=$(awk '$1 == "chain" && $6 > longest { longest = $6 } END { print longest + 0 }' "$CHAINS")
if [ "$SHIFT_CYCLES" -lt 3 ]; then
  echo "controller_sim: no chain lengths in $CHAINS"
  exit 1
fi

mkdir -p "$WORK/rtl" "$WORK/netlist"

# ============================================================================
# Sources
# ============================================================================

mapfile -t RTL < <("$PYTHON" -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
')

# ============================================================================
# Build and run
# ============================================================================

# The cell models come first, so their timescale also covers the design.
# Icarus prints a "sorry" for every always_comb that reads a constant select
# in the RTL, so the compile log is shown on failure alone.
status=0
for target in rtl netlist; do
  if [ "$target" = rtl ]; then
    design=("${RTL[@]}")
    label="the RTL"
  else
    design=(rtl/rfa_pkg.sv "$NETLIST")
    label=$NETLIST
  fi

  "$PYTHON" scripts/liberty_cells.py --lib "$LIBERTY" --out "$WORK/$target/cells.v" "${design[@]}"

  if ! iverilog -g2012 -o "$WORK/$target/controller.vvp" -s controller_tb \
         "$WORK/$target/cells.v" "${design[@]}" "$MACRO_MODEL" tests/controller_tb.sv \
         > "$WORK/$target/compile.log" 2>&1; then
    cat "$WORK/$target/compile.log"
    echo "controller_sim: FAIL, Icarus cannot build the testbench and $label"
    status=1
    continue
  fi

  # vvp exits 0 on $finish and non-zero on $fatal; the pass line is needed too.
  run=0
  vvp -n "$WORK/$target/controller.vvp" +shift_cycles="$SHIFT_CYCLES" > "$WORK/$target/controller.log" 2>&1 || run=$?
  cat "$WORK/$target/controller.log"

  if [ "$run" -ne 0 ] || ! grep -q '^CONTROLLER SIM PASS' "$WORK/$target/controller.log"; then
    echo "controller_sim: FAIL on $label (log $WORK/$target/controller.log)"
    status=1
  else
    echo "controller_sim: PASS on $label"
  fi
done

exit $status
