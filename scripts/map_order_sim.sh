#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# map_order_sim.sh
# Frame-map order simulation on one RTL copy
# ----------------------------------------------------------------------------
set -euo pipefail

SOURCE=${1:?map_order_sim: give the folder that holds rtl/}
TOOL=${MAP_ORDER_SIM_TOOL:-verilator}
RUN_SET=${MAP_ORDER_SIM_RUNS:-full}
WORK=${MAP_ORDER_SIM_WORK:-build/map_order/sim}
JOBS=${MAP_ORDER_SIM_JOBS:-4}
RUN_LIMIT=${MAP_ORDER_SIM_RUN_LIMIT:-120}
TIME_LIMIT=${MAP_ORDER_SIM_TIME_LIMIT:-600}
PYTHON=${PYTHON:-python3}

BENCH=tests/map_order_tb.sv
CELLS=tb/models/kit_cells.sv
MACRO_MODEL=model/fakeregfile_128x64.sv

case "$TOOL" in
  verilator) TOOLS=(verilator make timeout) ;;
  icarus)    TOOLS=(iverilog vvp timeout) ;;
  *)         echo "map_order_sim: MAP_ORDER_SIM_TOOL must be verilator or icarus, not $TOOL"; exit 1 ;;
esac
case "$RUN_SET" in
  full | short) ;;
  *) echo "map_order_sim: MAP_ORDER_SIM_RUNS must be full or short, not $RUN_SET"; exit 1 ;;
esac
[ "$JOBS" -ge 1 ] && [ "$JOBS" -le 4 ] || { echo "map_order_sim: MAP_ORDER_SIM_JOBS must be 1 to 4"; exit 1; }

for tool in "${TOOLS[@]}" "$PYTHON" awk; do
  command -v "$tool" >/dev/null || { echo "map_order_sim: $tool not found"; exit 1; }
done
for file in design.json "$BENCH" "$CELLS" "$MACRO_MODEL"; do
  [ -f "$file" ] || { echo "map_order_sim: $file not found"; exit 1; }
done

mapfile -t RTL < <("$PYTHON" -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + "/" + name)
' "$SOURCE")
for file in "${RTL[@]}"; do
  [ -f "$file" ] || { echo "map_order_sim: $file not found"; exit 1; }
done

rm -rf "$WORK"
mkdir -p "$WORK/failed"
start_time=$(date +%s)

# ============================================================================
# Build
# ============================================================================

# The cell models come first, so that the bench timescale covers the design.
# Verilator randomizes every register at power-up from the run's seed.
if [ "$TOOL" = verilator ]; then
  if ! verilator --binary --timing --assert -j "$JOBS" --build-jobs "$JOBS" \
         -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-TIMESCALEMOD -Wno-ZERODLY \
         --x-initial unique --x-assign unique --top-module map_order_tb \
         -Mdir "$WORK/obj" -o map_order_tb \
         "$CELLS" "${RTL[@]}" "$MACRO_MODEL" "$BENCH" > "$WORK/build.log" 2>&1; then
    tail -40 "$WORK/build.log"
    echo "map_order_sim: FAIL, Verilator cannot build the testbench and $SOURCE/rtl"
    exit 1
  fi
  SIMULATOR=$WORK/obj/map_order_tb
else
  # Icarus prints a "sorry" for every always_comb that reads a constant
  # select, so the compile log is shown on failure alone.
  if ! iverilog -g2012 -o "$WORK/map_order.vvp" -s map_order_tb \
         "$CELLS" "${RTL[@]}" "$MACRO_MODEL" "$BENCH" > "$WORK/build.log" 2>&1; then
    cat "$WORK/build.log"
    echo "map_order_sim: FAIL, Icarus cannot build the testbench and $SOURCE/rtl"
    exit 1
  fi
  SIMULATOR=$WORK/map_order.vvp
fi

# ============================================================================
# Runs
# ============================================================================

# The full set holds the directed runs, the sweeps below and 7000 random
# mixes. The short set, for the four-state simulation, keeps the directed
# runs, coarser sweeps of the in-flight core transfer and of the stages,
# and 20 random mixes.
directed_runs() {
  echo "+test=traffic"
  echo "+test=backlog"
  echo "+test=backlog +from=64 +to=128"
  echo "+test=quick"
  echo "+test=quick +fast"
  echo "+test=fields"
  echo "+test=idle"
  echo "+test=cfg_reset_backlog"
  echo "+test=clear_while_held"
  echo "+test=clear_map"
  for first in line core clear; do
    echo "+test=transfer_then_map +first=$first"
  done
}

# A core transfer with the old map still in flight when a core reset comes
# right after the line lands the new one, swept over one frame of the
# traffic, since the line must find a frame start before the core lands the
# new map.
gate_then_map_runs() {
  local lead delay width
  for lead in $(seq 0 "$1" 136); do
    for delay in 0 1 2; do
      for width in $2; do
        echo "+test=gate_then_map +lead=$lead +delay=$delay +width=$width"
      done
    done
  done
}

# one reset of each domain at each stage of a map change
stage_runs() {
  local delays=$1 widths=$2 leads=$3
  local domain stage delay width lead second
  for domain in line core cfg all; do
    for stage in before line_land core_start core_land flush release; do
      for delay in $delays; do
        for width in $widths; do
          for lead in $leads; do
            for second in "" " +second"; do
              echo "+test=stage +domain=$domain +stage=$stage +delay=$delay +width=$width +lead=$lead$second"
            done
          done
        done
      done
    done
  done
}

# a second reset at a later stage of the same change
double_runs() {
  local domain stage delay lead again again_stage again_delay
  for domain in line core cfg; do
    for stage in line_land core_start; do
      for delay in 0 2; do
        for lead in 0 3 5; do
          for again in line core cfg; do
            for again_stage in line_land core_land flush release; do
              for again_delay in 0 0.2 0.4 0.6 0.8 1.2 2 4; do
                echo "+test=stage +second +domain=$domain +stage=$stage +delay=$delay +width=30 +lead=$lead" \
                     "+again=$again +again_stage=$again_stage +again_delay=$again_delay +again_width=10"
              done
            done
          done
        done
      done
    done
  done
}

# A first core reset from the line landing, its width swept over one cfg
# period, and a second core reset just after the core lands the map.
double_core_runs() {
  local width again_delay again_width second
  for width in $(seq 44 0.25 52); do
    for again_delay in 1.0 1.2 1.5 1.9 2.2; do
      for again_width in 10 20 40; do
        for second in "" " +second"; do
          echo "+test=stage$second +domain=core +stage=line_land +delay=0 +width=$width" \
               "+again=core +again_stage=core_land +again_delay=$again_delay +again_width=$again_width"
        done
      done
    done
  done
}

random_runs() {
  local seed
  for seed in $(seq 1 "$1"); do
    echo "+test=random +seed=$seed +events=12"
  done
}

RUNS=$WORK/runs.txt
{
  directed_runs
  if [ "$RUN_SET" = full ]; then
    gate_then_map_runs 4 "0.3 1"
    stage_runs "0 0.2 0.4 0.6 0.8 1 1.5 2 3 4 6 8 12 16 24" "0.5 1 20" "0 60"
    double_runs
    double_core_runs
    random_runs 7000
  else
    gate_then_map_runs 8 1
    stage_runs "0 2" "1 20" "0"
    random_runs 20
  fi
} | awk '{ print NR, $0 }' > "$RUNS"
run_count=$(wc -l < "$RUNS")

# ============================================================================
# Simulation
# ============================================================================

# One line per run: index, verdict, rows checked, failure kinds and
# plusargs. The seed of the random power-up state is a hash of the
# plusargs, so a run repeats alone with the same line. The run is kept to
# few processes, since most of the time goes to starting them.
run_one() {
  local index=$1
  shift
  local args="$*"
  local seed=7 position code status=0 output summary has_pass has_fail has_error rows kinds verdict
  for ((position = 0; position < ${#args}; position++)); do
    printf -v code '%d' "'${args:position:1}"
    seed=$(( (seed * 31 + code) % 99991 ))
  done
  seed=$(( seed + 1 ))

  if [ "$MAP_ORDER_TOOL" = verilator ]; then
    # shellcheck disable=SC2086
    output=$(timeout "$MAP_ORDER_RUN_LIMIT" "$MAP_ORDER_SIMULATOR" +verilator+seed+$seed \
               +verilator+rand+reset+2 +por $args 2>&1) || status=$?
  else
    # shellcheck disable=SC2086
    output=$(timeout "$MAP_ORDER_RUN_LIMIT" vvp -n "$MAP_ORDER_SIMULATOR" $args 2>&1) || status=$?
  fi

  summary=$(awk '
    /^MAP ORDER PASS / { pass = 1 }
    /^MAP ORDER FAIL / { fail = 1 }
    /^MAP ORDER (PASS|FAIL) / && match($0, /[0-9]+ rows checked/) { rows = substr($0, RSTART, RLENGTH - 13) }
    /^FAIL / && !($2 in seen) { seen[$2] = 1; kinds = kinds separator $2; separator = "," }
    /^(%Error|%Fatal|ERROR|FATAL)/ { error = 1 }
    END { printf "%d %d %d %d %s\n", pass, fail, error, rows, kinds == "" ? "-" : kinds }
  ' <<< "$output")
  read -r has_pass has_fail has_error rows kinds <<< "$summary"

  if [ "$status" -eq 124 ]; then
    verdict=TIMEOUT
  elif [ "$has_error" -eq 1 ]; then
    verdict=ERROR
  elif [ "$status" -ne 0 ]; then
    verdict=EXIT$status
  elif [ "$has_fail" -eq 1 ]; then
    verdict=FAIL
  elif [ "$has_pass" -eq 1 ] && [ "$kinds" = - ]; then
    verdict=PASS
  else
    verdict=NOVERDICT
  fi

  if [ "$verdict" != PASS ]; then
    printf 'plusargs: %s\nseed: %s\n%s\n' "$args" "$seed" "$output" > "$MAP_ORDER_WORK/failed/run_$index.log"
  fi
  echo "RUN $index $verdict rows=$rows kinds=$kinds :: $args"
}

# Each job takes every JOBS-th run, so that every job gets a share of each
# sweep.
run_job() {
  local index args
  while read -r index args; do
    run_one "$index" "$args"
  done
}
export -f run_one run_job
export MAP_ORDER_TOOL=$TOOL MAP_ORDER_RUN_LIMIT=$RUN_LIMIT MAP_ORDER_WORK=$WORK MAP_ORDER_SIMULATOR=$SIMULATOR

RESULTS=$WORK/results.txt
pids=()
for ((job = 0; job < JOBS; job++)); do
  awk -v jobs="$JOBS" -v job="$job" 'NR % jobs == job' "$RUNS" \
    | timeout "$TIME_LIMIT" bash -c run_job > "$WORK/results_$job.txt" &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=$?
done
cat "$WORK"/results_*.txt > "$RESULTS"
elapsed=$(( $(date +%s) - start_time ))

if [ "$status" -eq 124 ]; then
  echo "map_order_sim: FAIL, the runs did not finish within $TIME_LIMIT s ($(wc -l < "$RESULTS") of $run_count)"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "map_order_sim: FAIL, a job stopped with status $status"
  exit 1
fi

# ============================================================================
# Summary
# ============================================================================

done_count=$(wc -l < "$RESULTS")
pass_count=$(grep -c '^RUN [0-9]* PASS ' "$RESULTS" || true)
rows_total=$(sed -n 's/^RUN [0-9]* [A-Z0-9]* rows=\([0-9]*\) .*/\1/p' "$RESULTS" | awk '{ sum += $1 } END { print sum + 0 }')
fail_count=$(( run_count - pass_count ))

echo "map_order_sim: $TOOL on $SOURCE/rtl, $run_count runs ($RUN_SET set), $rows_total rows checked, $elapsed s"
if [ "$done_count" -ne "$run_count" ] || [ "$fail_count" -ne 0 ]; then
  FAILING=$WORK/failing.txt
  grep -v '^RUN [0-9]* PASS ' "$RESULTS" | sort -n -k2 > "$FAILING" || true
  head -20 "$FAILING"
  echo "Failure kinds over the failing runs:"
  sed -n 's/.* kinds=\([^ ]*\) .*/\1/p' "$FAILING" | tr ',' '\n' | sort | uniq -c
  echo "Verdicts of the failing runs:"
  awk '{ print $3 }' "$FAILING" | sort | uniq -c
  echo "MAP ORDER SIM FAIL: $fail_count of $run_count runs, $((run_count - done_count)) without a result" \
       "(results $RESULTS, logs $WORK/failed)"
  exit 1
fi
echo "MAP ORDER SIM PASS: $run_count runs, $rows_total rows checked ($TOOL)"
