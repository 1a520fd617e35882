#!/bin/bash
# Measures the crossings' latencies with the crossing reset testbench in +latency mode, built by tools/link_reset_build.sh, over ring_clk phases and seeds at 8 and 10 ns: tools/crossing_latency.sh [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/crossing_latency}
tools/link_reset_build.sh $work

: > $work/runs.log
for period in 8 10; do
  for phase in $(seq 11.00 1.37 50); do
    for seed in 1 2 3; do
      timeout 300 $work/obj/Vrxc_link_reset_tb +latency +core_period=$period +ring_phase=$phase +seed=$seed \
        | grep '^LATENCY' >> $work/runs.log || { echo "FAIL: run at $period ns, phase $phase, seed $seed"; exit 1; }
    done
  done
done
python3 scripts/crossing_latency.py $work/runs.log
