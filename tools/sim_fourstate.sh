#!/bin/bash
# Runs the testbench in Poppy, the four-state simulator: tools/sim_fourstate.sh [TEST [SEED]]
set -euo pipefail
cd "$(dirname "$0")/.."
test=${1:-workload}
seed=${2:-1}
work=build/fourstate
mkdir -p $work
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "rtl/rxc_pkg.sv"
  ls rtl/*.sv | grep -v rxc_pkg.sv
  echo "tb/pasig_rxc_tb.sv"
} > $work/files.f

poppy sim -f $work/files.f --top pasig_rxc_tb --seed "$seed" +test=$test +period_ns=10 | tee $work/$test.log
grep -q '^BENCH PASS$' $work/$test.log
