#!/bin/bash
# Equivalence of the working tree's RTL with a commit's, through a synthesis of the working RTL: tools/equiv_rtl.sh COMMIT [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."
repository=$PWD
commit=${1:?commit}
work=${2:-build/checks/equiv_rtl}
threads=${EQUIV_THREADS:-4}
platform=$(realpath build/flow/platform)
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs="$platform/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $platform/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
for file in $cell_lib $sram_libs; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/old" "$work/new" "$work/source" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/old" "$work/new" "$work/source"
git archive "$commit" rtl design.json | tar -x -C "$work/source" || { echo "FAIL: no RTL at $commit"; exit 1; }

# REFERENCES
# Both sides are elaborated without the derivative's define, as the full
# product is built.
reference() {
  local root=$1 out=$2
  local files
  files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  (cd "$root" && gatesyn ref --top pasig_rxc $(printf -- '--lib %s ' $cell_lib $sram_libs) \
    --findings "$out/findings.txt" -o "$out/pasig_rxc.v" $files) > "$out.log" 2>&1 \
    || { tail -20 "$out.log"; echo "FAIL: no reference from $root"; exit 1; }
}
reference "$work/source" "$work/old"
reference "$repository" "$work/new"

# NETLIST
# The checker takes no word-level design as the second one, so the working
# RTL is synthesized plainly and proved against both references. The two
# proofs together make the working RTL equal to the commit's.
mkdir -p "$work/net"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gatesyn --top pasig_rxc $(printf -- '--lib %s ' $cell_lib $sram_libs) --threads "$threads" --same-polarity \
  --stages "$work/net/stages" -o "$work/net/pasig_rxc.v" $files > "$work/net.log" 2>&1 \
  || { tail -20 "$work/net.log"; echo "FAIL: no synthesis of the working RTL"; exit 1; }

# CHECKS
# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
prove() {
  local side=$1 label=$2
  mkdir -p "$work/$side-proof"
  {
    echo "input_paths:"
    echo "  - ['$side/pasig_rxc.v', '$side/pasig_rxc.v.boxes']"
    echo "  - ['net/pasig_rxc.v', '$side/pasig_rxc.v.boxes']"
    grep -v '^input_paths\|^  - \|^constants\|^report_json\|^log_file' "$repository/tools/equiv.yaml"
    echo "hints: ['net/stages']"
    echo "report_json: $side-proof/report.json"
    echo "log_file: $side-proof/eqcheck.log"
    echo "liberty_files: [$(printf "'%s', " $cell_lib $sram_libs | sed 's/, $//')]"
    echo "threads: $threads"
  } > "$work/$side-proof/job.yaml"
  local status
  set +e
  (cd "$work" && eqcheck --config $side-proof/job.yaml > $side-proof/run.log 2>&1)
  status=$?
  set -e
  tail -3 "$work/$side-proof/run.log"
  case $status in
    0) echo "PASS: the synthesis equals $label (exit 0)" ;;
    1) echo "FAIL: the synthesis differs from $label (exit 1)" ;;
    2) echo "FAIL: no answer within the budget for $label (exit 2)" ;;
    *) echo "FAIL: the check against $label did not run (exit $status)" ;;
  esac
  return $status
}

status=0
prove old "$commit's RTL" || status=1
prove new "the working RTL" || status=1
[ $status -eq 0 ] && echo "PASS: the working RTL equals $commit's"
exit $status
