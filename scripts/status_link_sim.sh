#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# status_link_sim.sh
# Status snapshot crossing under fast-domain resets
# ----------------------------------------------------------------------------
set -euo pipefail

SOURCE=${1:?status_link_sim: give the folder that holds rtl/}
WORK=${STATUS_LINK_SIM_WORK:-build/status_link_check/sim}
TIME_LIMIT=${STATUS_LINK_SIM_TIME_LIMIT:-900}

DESIGN=("$SOURCE/rtl/rfa_sync.sv" "$SOURCE/rtl/rfa_reset_sync.sv" "$SOURCE/rtl/rfa_status_link.sv")
BENCH=tests/status_link_tb.sv

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "status_link_sim: $tool not found"; exit 1; }
done
for file in "${DESIGN[@]}" "$BENCH"; do
  [ -f "$file" ] || { echo "status_link_sim: $file not found"; exit 1; }
done

mkdir -p "$WORK"
rm -f "$WORK/status_link.vvp" "$WORK/status_link.log" "$WORK/failures.txt"

# ============================================================================
# Build and run
# ============================================================================

if ! iverilog -g2012 -o "$WORK/status_link.vvp" -s status_link_tb \
       "${DESIGN[@]}" "$BENCH" > "$WORK/compile.log" 2>&1; then
  cat "$WORK/compile.log"
  echo "status_link_sim: FAIL, Icarus cannot build the testbench and $SOURCE/rtl"
  exit 1
fi

status=0
timeout "$TIME_LIMIT" vvp -n "$WORK/status_link.vvp" +failures="$WORK/failures.txt" \
  > "$WORK/status_link.log" 2>&1 || status=$?
cat "$WORK/status_link.log"

if [ "$status" -eq 124 ]; then
  echo "status_link_sim: FAIL, the simulation did not finish within $TIME_LIMIT s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^STATUS LINK SIM PASS' "$WORK/status_link.log"; then
  echo "status_link_sim: FAIL on $SOURCE/rtl (log $WORK/status_link.log, failures $WORK/failures.txt)"
  exit 1
fi
echo "status_link_sim: PASS on $SOURCE/rtl"
