#!/bin/bash
# Runs the bench runs of $DESIGN_JSON (design.json by default), or the plusargs lines of $BENCH_RUNS_FILE, on a case folder, built with poppy verilate: tools/bench_cases.sh FOLDER PERIOD_NS [WORK]
set -euo pipefail
cd "$(dirname "$0")/.."
cases=${1:?case folder}
period=${2:?core_clk period in ns}
work=${3:-build/bench_cases}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
design=${DESIGN_JSON:-design.json}

[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "FAIL: $period is not a period in ns"; exit 1; }
[ -d "$cases" ] || { echo "FAIL: $cases is missing"; exit 1; }
[ -f "$design" ] || { echo "FAIL: $design is missing"; exit 1; }

# RUNS AND CASE FILES
# A test name may have a folder part, which is read below the case folder.
runs=$(python3 - "$design" "${BENCH_RUNS_FILE:-}" <<'PY'
import json, sys
if sys.argv[2]:
    lines = [line.strip() for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
else:
    lines = json.load(open(sys.argv[1]))["bench"]["plusargs"]
for args in lines:
    print(next(a for a in args.split() if a.startswith("+test="))[6:], args)
PY
)
seconds=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' "$design")
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' "$design")
[ -n "$runs" ] || { echo "FAIL: ${BENCH_RUNS_FILE:-$design} lists no bench runs"; exit 1; }

missing=0
while read -r name args; do
  for kind in hdr adc exp ops; do
    [ -f "$cases/$name.$kind.hex" ] || { echo "FAIL: $cases/$name.$kind.hex is missing"; missing=1; }
  done
done <<< "$runs"
[ $missing -eq 0 ] || exit 1

# BUILD
mkdir -p $work/tests
[ ! -e $work/tests/cases ] || [ -L $work/tests/cases ] || { echo "FAIL: $work/tests/cases is a folder, not a link"; exit 1; }
ln -sfn "$(cd "$cases" && pwd)" $work/tests/cases
poppy verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= $defines \
  -j 3 --build-jobs 3 --top-module pasig_rxc_tb -Mdir $work/obj \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v tb/models/*.v \
  rtl/rxc_pkg.sv $(ls rtl/*.sv | grep -v rxc_pkg.sv) tb/pasig_rxc_tb.sv \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; echo "FAIL: the testbench does not build"; exit 1; }

# RUNS
# The period goes first, since the testbench takes the first +period_ns= it is given.
status=0
count=0
while read -r name args; do
  read -ra plusargs <<< "$args"
  set +e
  log=$work/$name.log
  mkdir -p "$(dirname "$log")"
  (cd $work && timeout $seconds ./obj/Vpasig_rxc_tb +period_ns=$period "${plusargs[@]}") > $log 2>&1
  code=$?
  set -e
  last=$(grep -v '^- ' $log | tail -1 || true)
  echo "$name: $last"
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E '^(ERROR|%Error)|BENCH FAIL' $log; then
    echo "  exit $code, see $log"
    status=1
  fi
  count=$((count + 1))
done <<< "$runs"

if [ $status -ne 0 ]; then
  echo "FAIL: bench runs on $cases at $period ns"
  exit 1
fi
echo "PASS: $count bench runs on $cases at $period ns"
