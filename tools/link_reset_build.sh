#!/bin/bash
# Builds the crossing reset testbench with poppy verilate on the RTL of $DESIGN_JSON (design.json by default), or on the files of $RTL_DIR: tools/link_reset_build.sh WORK
set -euo pipefail
cd "$(dirname "$0")/.."
work=$1
design=${DESIGN_JSON:-design.json}
rtl=${RTL_DIR:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -f "$design" ] || { echo "FAIL: $design is missing"; exit 1; }
[ -f "$rtl/rxc_pkg.sv" ] || { echo "FAIL: $rtl holds no RTL"; exit 1; }
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' "$design")

mkdir -p $work
poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= $defines \
  -j 3 --build-jobs 3 --top-module rxc_link_reset_tb -Mdir $work/obj \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.v \
  $rtl/rxc_pkg.sv $(ls $rtl/*.sv | grep -v rxc_pkg.sv) tb/rxc_link_reset_tb.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "FAIL: the testbench does not build"; exit 1; }
