#!/bin/bash
# The router's density scaling (set_layer_rc -crowding), probed on a routed
# database at the slow corner: with the kit's maximum rules in force, as the
# flow prices global routes, and with the fitted layer values alone. Each
# pair of estimates, without factors and with 1 for a lone and 2 for a
# crowded wire, is compared byte for byte.
# Usage: tools/crowding_probe.sh WORK (environment: ODB_FILE LIB_FILES
# SDC_FILE PLATFORM_DIR LAYER_RC THREADS). Prints whether the factors changed
# each estimate; exits 1 if a session fails.
set -euo pipefail
work=$1
mkdir -p "$work"
here=$(cd "$(dirname "$0")" && pwd)
for rules in max none; do
  for factors in none 12; do
    name=${rules}_${factors}
    RULES=$([ $rules = max ] && echo "$PLATFORM_DIR/rcx_max.rules" || true) \
    CROWDING=$([ $factors = 12 ] && echo "1 2" || true) OUT="$work/$name.spef" SCAN_FREE=1 \
      laypnr -no_init -threads "$THREADS" -exit "$here/crowding_probe.tcl" > "$work/$name.log" 2>&1 \
      || { tail "$work/$name.log"; exit 1; }
    test -s "$work/$name.spef" || { echo "FAIL: no estimate in $work/$name.spef"; exit 1; }
    echo "$name: $(grep '^wns_ns' "$work/$name.log")"
  done
  if cmp -s "$work/${rules}_none.spef" "$work/${rules}_12.spef"; then
    echo "rules $rules: crowding factors 1 2 leave the estimate byte for byte as it was"
  else
    echo "rules $rules: crowding factors 1 2 change the estimate"
  fi
done
