#!/bin/bash
# Register-by-register comparison of two stitched netlists in function mode:
# tools/netlist_diff.sh GOLDEN CANDIDATE WORK EXPECTED
# EXPECTED lists, one a line, the registers whose next state must differ,
# or is - where none may. The check passes only when the differences found
# are exactly those.
set -euo pipefail
cd "$(dirname "$0")/.."
golden=$(realpath "${1:?golden netlist}")
candidate=$(realpath "${2:?candidate netlist}")
work=${3:?work folder}
expected=${4:?list of expected differences}
[ "$expected" = - ] && expected=/dev/null
expected=$(realpath "$expected")
threads=${EQUIV_THREADS:-4}
platform=$(realpath build/flow/platform)
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs="$platform/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $platform/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
for file in "$golden" "$candidate" "$expected" $cell_lib $sram_libs; do
  [ -e "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/golden" "$work/candidate" "$work/report.json" "$work/eqcheck.log" "$work/differences.txt"
mkdir -p "$work/golden" "$work/candidate"

# SCAN OUTPUTS
# Scan is held off, so the chains' outputs leave both sides.
for side in golden candidate; do
  source_file=$golden
  [ $side = candidate ] && source_file=$candidate
  python3 - "$source_file" "$work/$side/pasig_rxc.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*scan_out\)\s*;', ');', text, count=1)
text, outputs = re.subn(r'\n(\s*)output\s+\[15:0\]\s+scan_out\s*;', r'\n\1wire [15:0] scan_out;', text)
text = re.sub(r'\n\s*assign\s+scan_out\[\d+\]\s*=[^;]*;', '', text)
if ports != 1 or outputs != 1:
    sys.exit('FAIL: scan_out not found in the header of ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PY
done

# JOB
cat > "$work/job.yaml" <<EOF
input_paths: ['golden/pasig_rxc.v', 'candidate/pasig_rxc.v']
verilog_design1_top: pasig_rxc
verilog_design2_top: pasig_rxc
registers: paired
clock: [core_clk, ring_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
max_reported_differences: 64
budget_wall_s: 2400
report_json: report.json
log_file: eqcheck.log
liberty_files: [$(printf "'%s', " $cell_lib $sram_libs | sed 's/, $//')]
threads: $threads
EOF

# CHECK
# Exit 0 is a proof of no difference and 1 a list of them; 2 (no answer)
# and every other exit fail.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -25 run.log
case $status in
  0|1) ;;
  2) echo "FAIL: no answer within the budget (exit 2)"; exit 1 ;;
  *) echo "FAIL: the check did not run (exit $status)"; exit 1 ;;
esac

# DIFFERENCES
python3 - report.json "$expected" $status <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
expected = sorted(line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith('#'))
status = int(sys.argv[3])
comparison = report.get('comparison')
if not isinstance(comparison, dict) or 'differences' not in comparison:
    sys.exit('FAIL: the report has no list of differences')
if comparison.get('differences_truncated') is not False:
    sys.exit('FAIL: the list of differences is cut short')
if report.get('diagnosis', {}).get('undecided', 0):
    sys.exit('FAIL: some points are undecided')
# A point NAME:data is the next state of register NAME.
found = sorted({point['golden'][:-len(':data')] if point['golden'].endswith(':data') else point['golden']
                for point in comparison['differences']})
if status == 1 and not found:
    sys.exit('FAIL: not equivalent, but no difference is listed')
if status == 0 and found:
    sys.exit('FAIL: equivalent, but differences are listed')
with open('differences.txt', 'w') as out:
    for name in found:
        out.write(name + '\n')
for name in found:
    print('different: ' + name)
missing = [name for name in expected if name not in found]
extra = [name for name in found if name not in expected]
for name in missing:
    print('expected but equal: ' + name)
for name in extra:
    print('not expected: ' + name)
if missing or extra:
    sys.exit('FAIL: the differences are not the expected ones')
print('PASS: %d differences, exactly the expected ones' % len(found))
PY
