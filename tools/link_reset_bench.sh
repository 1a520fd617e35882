#!/bin/bash
# Runs the crossing reset testbench on the RTL of $DESIGN_JSON (design.json by default), or on the files of $RTL_DIR, built with poppy verilate: tools/link_reset_bench.sh [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/link_reset}
design=${DESIGN_JSON:-design.json}
rtl=${RTL_DIR:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -f "$design" ] || { echo "FAIL: $design is missing"; exit 1; }
[ -f "$rtl/rxc_pkg.sv" ] || { echo "FAIL: $rtl holds no RTL"; exit 1; }
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' "$design")

# BUILD
mkdir -p $work
poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= $defines \
  -j 3 --build-jobs 3 --top-module rxc_link_reset_tb -Mdir $work/obj \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.v \
  $rtl/rxc_pkg.sv $(ls $rtl/*.sv | grep -v rxc_pkg.sv) tb/rxc_link_reset_tb.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "FAIL: the testbench does not build"; exit 1; }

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
