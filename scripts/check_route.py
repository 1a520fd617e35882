#!/usr/bin/env python3
"""Fails a routed layout on the faults that the flow's reports show."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "pasig_rxc"

# Timer warnings for a name or list that matches nothing
UNMATCHED = re.compile(r"\[WARNING STA-(0363|0364|0365|0366|0367|0368|0471)\].*")

# The link reset synchronizers take the other domain's reset pin at D. The
# SDC bounds those paths with the resets' maximum delay, which the timer's
# report does not count as a constraint, and sign-off times them as setup.
RESET_SAMPLED = re.compile(r"^u_link_reset_(core|ring)\.meta\S*/D$")


def read_pending(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def pending(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or item.startswith(key + ":") for key in keys)


def read_checks(path):
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            values[parts[0]] = parts[1]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="folder of scripts/layout_reports.tcl")
    parser.add_argument("--flow-reports", type=Path, required=True, help="the flow's reports folder")
    parser.add_argument("--logs", type=Path, required=True, help="the flow's logs folder")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--sram-slew-limit", type=float, default=0.15, help="ns, as the run-time Liberty sets it")
    args = parser.parse_args()

    faults = []

    def need(path):
        if not path.is_file():
            faults.append(f"{path}: missing")
            return False
        return True

    # SUMMARY OF THE LAYOUT
    checks_file = args.reports / "layout_checks.txt"
    checks = read_checks(checks_file) if need(checks_file) else {}
    for key, what in [("illegal_macros", "illegal macros"), ("unconnected_supplies", "unconnected supply pins"),
                      ("unrouted_nets", "unrouted nets"), ("antenna_violations", "antenna violations")]:
        value = checks.get(key)
        if value is None or not value.isdigit():
            faults.append(f"{checks_file}: no count of {what} ({key} {value})")
        elif int(value) > 0:
            faults.append(f"{value} {what}")

    # SRAM INPUT SLEW
    value = checks.get("sram_input_slew_ns")
    try:
        if float(value) > args.sram_slew_limit:
            faults.append(f"SRAM input slew {float(value):.3f} ns over {args.sram_slew_limit} ns")
    except (TypeError, ValueError):
        faults.append(f"{checks_file}: no sram_input_slew_ns")

    # CONSTRAINTS
    setup_file = args.reports / "check_setup.rpt"
    if need(setup_file):
        text = setup_file.read_text()
        match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n)*)", text)
        if match:
            listed = match[2].split()
            if len(listed) != int(match[1]):
                faults.append(f"{match[1]} unconstrained endpoints, {len(listed)} listed ({setup_file})")
            others = [pin for pin in listed if not RESET_SAMPLED.match(pin)]
            if others:
                faults.append(f"{len(others)} unconstrained endpoints, {others[0]} first ({setup_file})")
        elif "unconstrained endpoint" in text:
            faults.append(f"{setup_file}: unconstrained endpoints not read")
    logs = sorted(args.logs.glob("[4-6]_*.log")) + [args.reports / "layout_reports.log"]
    if not any(log.name.startswith("4_1_cts") for log in logs):
        faults.append(f"{args.logs}: no log of the clock tree step")
    for log in logs:
        if need(log):
            for line in log.read_text(errors="replace").splitlines():
                if UNMATCHED.search(line):
                    faults.append(f"{log.name}: {line.strip()}")

    # ROUTER DRC
    drc_file = args.flow_reports / "5_route_drc.rpt"
    if need(drc_file):
        count = len(re.findall(r"violation type", drc_file.read_text()))
        if count:
            faults.append(f"{count} router DRC violations ({drc_file})")

    # SLACK
    keys = read_pending(args.pending)
    for key, item in [("setup_wns_ns", f"{DESIGN}:slack:setup/func/slow"),
                      ("hold_wns_ns", f"{DESIGN}:slack:hold/func/fast")]:
        value = checks.get(key)
        try:
            slack = float(value)
        except (TypeError, ValueError):
            faults.append(f"{checks_file}: no {key}")
            continue
        if slack < 0 and not pending(keys, item):
            faults.append(f"{key} {slack:.3f} and {item} is not in {args.pending}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_route: {len(faults)} faults")
        return 1
    print(f"check_route: pass (setup {checks['setup_wns_ns']} ns, hold {checks['hold_wns_ns']} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
