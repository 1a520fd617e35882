#!/bin/bash
# Runs the crossing reset testbench, built by tools/link_reset_build.sh: tools/link_reset_bench.sh [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/link_reset}
tools/link_reset_build.sh $work

# RUN
# The other domain's reset at each crossing's loading edges, then each sending end's own.
status=0
for run in other:"" own:+sender; do
  name=${run%%:*}
  set +e
  (cd $work && timeout 900 ./obj/Vrxc_link_reset_tb ${run#*:}) > $work/run_$name.log 2>&1
  code=$?
  set -e
  grep -v '^- ' $work/run_$name.log | grep -v '^ERROR' | tail -6
  if [ $code -ne 0 ] || ! grep -q '^LINK RESET PASS$' $work/run_$name.log; then
    grep -m 10 '^ERROR' $work/run_$name.log || true
    echo "FAIL: crossing reset testbench, $name resets, exit $code, see $work/run_$name.log"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
echo "PASS: crossing reset testbench"
