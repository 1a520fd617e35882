#!/bin/bash
# Equivalence check of a stitched netlist against the RTL in function mode: tools/equiv.sh NETLIST [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."
repository=$PWD
netlist=$(realpath "${1:?netlist}")
work=${2:-build/checks/equiv}
threads=${EQUIV_THREADS:-4}
# DESIGN_JSON names the product's design description, and its defines
# select the product.
design=${DESIGN_JSON:-design.json}
platform=$(realpath "${EQUIV_PLATFORM:-build/flow/platform}")
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs=$(python3 -c 'import json, sys; print(" ".join(f"{sys.argv[2]}/macros/{m}_TT_1p8V_25C.lib" for m in json.load(open(sys.argv[1]))["macros"]))' "$design" "$platform")
defines=$(python3 -c 'import json, sys; print(" ".join(f"-D {d}" for d in json.load(open(sys.argv[1])).get("defines") or []))' "$design")
for file in "$netlist" $cell_lib $sram_libs; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/ref" "$work/net"
# RTL_DIR stands in for rtl/, to check a netlist against another copy of the sources.
rtl_dir=$(realpath "${RTL_DIR:-rtl}")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design" | sed "s|rtl/|$rtl_dir/|g")

# REFERENCE
# The RTL ties scan_out low and the stitched netlist drives it from the
# chains, so the port leaves both sides.
gatesyn ref --top pasig_rxc $(printf -- '--lib %s ' $cell_lib $sram_libs) --remove-port scan_out \
  --findings "$work/ref/findings.txt" $defines -o "$work/ref/pasig_rxc.v" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "FAIL: no reference"; exit 1; }

# NETLIST
python3 - "$netlist" "$work/net/pasig_rxc.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*scan_out\)\s*;', ');', text, count=1)
# Hold buffers can drive a scan output directly, so the port stays as an
# unread wire.
text, outputs = re.subn(r'\n(\s*)output\s+\[15:0\]\s+scan_out\s*;', r'\n\1wire [15:0] scan_out;', text)
text = re.sub(r'\n\s*assign\s+scan_out\[\d+\]\s*=[^;]*;', '', text)
if ports != 1 or outputs != 1:
    sys.exit('FAIL: scan_out not found in the netlist header')
open(sys.argv[2], 'w').write(text)
PY

# JOB
# equiv.yaml holds the claim; the libraries and threads of this machine are added.
{
  cat "$repository/tools/equiv.yaml"
  echo "liberty_files: [$(printf "'%s', " $cell_lib $sram_libs | sed 's/, $//')]"
  echo "threads: $threads"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
case $status in
  0) echo "PASS: equivalent (exit 0)" ;;
  1) echo "FAIL: not equivalent (exit 1)" ;;
  2) echo "FAIL: no answer within the budget (exit 2)" ;;
  *) echo "FAIL: the check did not run (exit $status)" ;;
esac
exit $status
