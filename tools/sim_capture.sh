#!/bin/bash
# Runs a gate-level testbench in Poppy, in four states: tools/sim_capture.sh FILES TOP LOG [THREADS]
set -uo pipefail
files=${1:?file list}
top=${2:?top module}
log=${3:?log file}
threads=${4:-4}

# The kit's flops and latches take 1 ns from UNIT_DELAY and every gate takes
# none, so that a register at the end of a deep clock tree still samples the
# data of before the edge.
poppy sim --threads $threads --build-threads $threads -nospecify +define+FUNCTIONAL +define+UNIT_DELAY=#1 \
  -f $files --top $top --seed 1 > $log 2>&1
status=$?
grep -v '^\s*$' $log | tail -5
exit $status
