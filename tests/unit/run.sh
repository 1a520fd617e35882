#!/bin/bash
# Four-tap runs, convergence at the largest step and a configuration sent around a chirp start: writes
# the cases from the model, then runs the testbench on the top at TAPS = 4 in Verilator.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $work/tests/cases
cd $root

python3 tests/unit/gen_unit.py $work/tests/cases

# The testbench instantiates the wrapper in place of the default top.
sed 's/^  pasig_rxc dut (/  pasig_rxc_taps4 dut (/' tb/pasig_rxc_tb.sv > $work/pasig_rxc_tb.sv
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -j 3 \
  --top-module pasig_rxc_tb -Mdir $work/obj \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.v \
  rtl/rxc_pkg.sv $(ls rtl/*.sv | grep -v rxc_pkg.sv) tests/unit/pasig_rxc_taps4.sv $work/pasig_rxc_tb.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }

cd $work
# SEED=N starts the design from a random state instead of zeros.
./obj/Vpasig_rxc_tb +test=converge ${SEED:+"+verilator+rand+reset+2" "+verilator+seed+$SEED"} +period_ns=10 | tee run.log
grep -q '^BENCH PASS$' run.log
./obj/Vpasig_rxc_tb +test=config_at_chirp_start ${SEED:+"+verilator+rand+reset+2" "+verilator+seed+$SEED"} +period_ns=8 \
  > config_at_chirp_start.log
grep -E '^([0-9]+ frames|ERROR|BENCH)' config_at_chirp_start.log
grep -q '^BENCH PASS$' config_at_chirp_start.log

# The run-time SRAM Liberty: kit limits that the set-up does not expect stop it.
cd $root
python3 tests/unit/platform_limits.py
