#!/bin/bash
# The top level's ports over a window of the 8 ns workload, from the RTL in the simulator: tools/workload_vcd.sh OUT.vcd [CASES [DEFINES]]
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:?output VCD}
cases=${2:-tests/cases/period_8ns}
defines=${3:-}
work=$(dirname "$out")/sim
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $work/tests
[ -f "$cases/workload.hdr.hex" ] || { echo "FAIL: no workload case in $cases"; exit 1; }
ln -sfn "$PWD/$cases" $work/tests/cases

poppy verilate --binary --timing --assert --trace -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  $(for define in $defines; do echo "-D$define"; done) \
  -j 3 --build-jobs 3 --top-module pasig_rxc_tb -Mdir $work/obj \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.v \
  rtl/rxc_pkg.sv $(ls rtl/*.sv | grep -v rxc_pkg.sv) tb/pasig_rxc_tb.sv scripts/port_dump.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "FAIL: the workload does not build"; exit 1; }

rm -f $work/workload.vcd
(cd $work && timeout 120 ./obj/Vpasig_rxc_tb +period_ns=8 +test=workload) > $work/run.log 2>&1 \
  || { tail $work/run.log; echo "FAIL: the workload did not run"; exit 1; }
grep -qx 'BENCH PASS' $work/run.log || { tail $work/run.log; echo "FAIL: the workload did not pass"; exit 1; }
python3 scripts/vcd_ports.py $work/workload.vcd "$out" rtl/pasig_rxc.sv
rm -f $work/workload.vcd
