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
DESIGN=${CONTROLLER_SIM_DESIGN:-design.json}
BENCH=${CONTROLLER_SIM_BENCH:-tests/controller_tb.sv}
TARGETS=${CONTROLLER_SIM_TARGETS:-rtl netlist}

# The shift runs for the longest chain of the netlist's own stitching.
CHAINS=${CONTROLLER_SIM_CHAINS:-$(dirname "$NETLIST")/scan_chains.txt}

LIBERTY="$FLOW_HOME/platforms/asap7/lib/NLDM/*_TT_*.lib*"
MACRO_MODEL=model/fakeregfile_128x64.sv

for tool in iverilog vvp "$PYTHON"; do
  command -v "$tool" >/dev/null || { echo "controller_sim: $tool not found"; exit 1; }
done
for file in "$DESIGN" "$CHAINS" "$MACRO_MODEL" "$BENCH"; do
  [ -f "$file" ] || { echo "controller_sim: $file not found"; exit 1; }
done
for target in $TARGETS; do
  case $target in
    rtl) ;;
    netlist) [ -f "$NETLIST" ] || { echo "controller_sim: $NETLIST not found"; exit 1; } ;;
    *) echo "controller_sim: unknown target $target"; exit 1 ;;
  esac
done
case " $TARGETS " in
  *" netlist "*) ;;
  *) echo "controller_sim: the netlist is not run (CONTROLLER_SIM_TARGETS=$TARGETS)" ;;
esac

SHIFT_CYCLES=$(awk '$1 == "chain" && $6 > longest { longest = $6 } END { print longest + 0 }' "$CHAINS")
if [ "$SHIFT_CYCLES" -lt 3 ]; then
  echo "controller_sim: no chain lengths in $CHAINS"
  exit 1
fi

# ============================================================================
# Sources
# ============================================================================

mapfile -t RTL < <("$PYTHON" -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$DESIGN")

PACKAGE=""
for file in "${RTL[@]}"; do
  [ -f "$file" ] || { echo "controller_sim: $file of $DESIGN not found"; exit 1; }
  case $file in */rfa_pkg.sv) PACKAGE=$file ;; esac
done
[ -n "$PACKAGE" ] || { echo "controller_sim: $DESIGN lists no rfa_pkg.sv"; exit 1; }

# ============================================================================
# Register names
# ============================================================================

# The testbench loads and reads the reset hold counters and gate enables of
# u_clocking through macros. In a netlist each bit is a flop of its own,
# found by its register name, and the macro joins the state variables of
# the cell models.
write_registers() {
  "$PYTHON" - "$@" <<'EOF'
import re
import sys

target, cells, output, netlist = sys.argv[1:5]
registers = [
    ("LINE_RESET_COUNT",   ["line_reset_count"],                      3),
    ("LINE_ENABLE",        ["line_enable"],                           1),
    ("CORE_RESET_COUNT",   ["core_reset_count"],                      3),
    ("CORE_PIPE_ENABLE",   ["core_pipe_enable", "core_pipe_enabled"], 1),
    ("CORE_EGRESS_ENABLE", ["core_egress_enable"],                    1),
    ("CFG_RESET_COUNT",    ["cfg_reset_count"],                       3),
    ("CFG_ENABLE",         ["cfg_enable"],                            1),
]

lines = ["// Register names for the controller testbench, written by scripts/controller_sim.sh"]
if target == "rtl":
    for macro, names, width in registers:
        lines.append("`define %-18s dut.u_clocking.%s" % (macro, names[0]))
else:
    states = {}
    for module, body in re.findall(r"^module (\w+) \((.*?)^endmodule", open(cells).read(), re.S | re.M):
        found = re.search(r"^\s*reg\s+(\w+)", body, re.M)
        if found:
            states[module] = found.group(1)
    instance = re.compile(r"^\s*(\w+)\s+\\(u_clocking\.(\w+)(?:\[(\d+)\])?(?:\$\S*)?)\s+\(", re.M)
    flops = {}
    for cell, full_name, name, bit in instance.findall(open(netlist).read()):
        flops.setdefault((name, int(bit or 0)), []).append((cell, full_name))
    for macro, names, width in registers:
        bits = []
        for bit in reversed(range(width)):
            matches = [flop for name in names for flop in flops.get((name, bit), [])]
            if len(matches) != 1:
                sys.exit("controller_sim: %d flops for bit %d of u_clocking.%s in %s"
                         % (len(matches), bit, names[0], netlist))
            cell, full_name = matches[0]
            if cell not in states:
                sys.exit("controller_sim: no state variable in the model of %s" % cell)
            bits.append("dut.\\%s .%s" % (full_name, states[cell]))
        lines.append("`define %-18s {%s}" % (macro, ", ".join(bits)))

with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
EOF
}

# ============================================================================
# Build and run
# ============================================================================

# The cell models come first, so their timescale also covers the design.
# Icarus prints a "sorry" for every always_comb that reads a constant select
# in the RTL, so the compile log is shown on failure alone.
status=0
for target in $TARGETS; do
  if [ "$target" = rtl ]; then
    design=("${RTL[@]}")
    label="the RTL of $DESIGN"
  else
    design=("$PACKAGE" "$NETLIST")
    label=$NETLIST
  fi
  mkdir -p "$WORK/$target"

  "$PYTHON" scripts/liberty_cells.py --lib "$LIBERTY" --out "$WORK/$target/cells.v" "${design[@]}"

  if ! write_registers "$target" "$WORK/$target/cells.v" "$WORK/$target/controller_registers.svh" "$NETLIST"; then
    echo "controller_sim: FAIL, no register names for $label"
    status=1
    continue
  fi

  if ! iverilog -g2012 -o "$WORK/$target/controller.vvp" -s controller_tb -I "$WORK/$target" \
         "$WORK/$target/cells.v" "${design[@]}" "$MACRO_MODEL" "$BENCH" \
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
