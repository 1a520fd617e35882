#!/bin/bash
# Runs the testbench in Poppy, the four-state simulator, on the RTL of $DESIGN_JSON (design.json by default) at its core_clk period: tools/sim_fourstate.sh [TEST [SEED]]
set -euo pipefail
cd "$(dirname "$0")/.."
test=${1:-workload}
seed=${2:-1}
work=${FOURSTATE_WORK:-build/fourstate}
design=${DESIGN_JSON:-design.json}
mkdir -p $work
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -f "$design" ] || { echo "FAIL: $design is missing"; exit 1; }
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  python3 -c 'import json, sys; sys.stdout.write("".join("+define+%s\n" % d for d in json.load(open(sys.argv[1])).get("defines") or []))' "$design"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "rtl/rxc_pkg.sv"
  ls rtl/*.sv | grep -v rxc_pkg.sv
  echo "tb/pasig_rxc_tb.sv"
} > $work/files.f

# A test name may have a folder part.
log=$work/$test.log
mkdir -p "$(dirname "$log")"
poppy sim -f $work/files.f --top pasig_rxc_tb --seed "$seed" +test=$test +period_ns=$period | tee $log
grep -q '^BENCH PASS$' $log
