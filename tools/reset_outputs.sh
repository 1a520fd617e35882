#!/bin/bash
# Four-state check of the control outputs from reset, the RTL taken from $DESIGN_JSON (design.json by default): tools/reset_outputs.sh rtl|unreset|NETLIST [WORK] [CYCLES]
set -euo pipefail
cd "$(dirname "$0")/.."
design=${1:?rtl or a netlist}
work=${2:-build/checks/fourstate}
cycles=${3:-1500}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
json=${DESIGN_JSON:-design.json}
mkdir -p $work
[ -f "$json" ] || { echo "FAIL: $json is missing"; exit 1; }

# Quiet copies of the SRAM models, which otherwise print every access.
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $macros/$macro.v > $work/$macro.v
done

# The unreset case is the RTL with the reset of the selector's fft_valid
# register taken out, and must fail.
rtl_dir=rtl
if [ "$design" = unreset ]; then
  rtl_dir=$work/rtl
  rm -rf $rtl_dir
  mkdir -p $rtl_dir
  cp rtl/*.sv $rtl_dir/
  python3 - $rtl_dir/rxc_selector.sv <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
line = "      fft_valid <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit("FAIL: the fft_valid reset is not where it was expected")
open(path, "w").write(text.replace(line, ""))
PY
fi

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  if [ "$design" = rtl ] || [ "$design" = unreset ]; then
    python3 -c 'import json, sys; sys.stdout.write("".join("+define+%s\n" % d for d in json.load(open(sys.argv[1])).get("defines") or []))' "$json"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$json" | sed "s|^rtl/|$rtl_dir/|"
  else
    [ -f "$design" ] || { echo "FAIL: $design is missing"; exit 1; }
    echo "$design"
  fi
  echo "scripts/reset_outputs_tb.sv"
} > $work/files.f

set +e
poppy sim --threads 1 --build-threads 2 -nospecify -f $work/files.f --top reset_outputs_tb --seed 1 +cycles=$cycles > $work/run.log 2>&1
status=$?
set -e
grep -v '^\s*$' $work/run.log | tail -15
if [ $status -eq 0 ] && grep -q '^RESET OUTPUTS PASS$' $work/run.log; then
  echo "PASS: no control output unknown from reset ($design)"
  exit 0
fi
echo "FAIL: control outputs from reset ($design), see $work/run.log"
exit 1
