#!/usr/bin/env python3
"""Keeps only the top level's ports in a VCD that the simulator wrote for a
whole scope: python3 scripts/vcd_ports.py IN.vcd OUT.vcd TOP.sv"""
import re
import sys


def ports_of(path, module):
    text = open(path).read()
    start = text.find(f"module {module}")
    if start < 0:
        raise SystemExit(f"FAIL: no module {module} in {path}")
    header = text[start:text.index(");", start)]
    return set(re.findall(r"(?:input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", header))


def main():
    source, target, rtl = sys.argv[1:4]
    ports = ports_of(rtl, "pasig_rxc")
    kept = {}
    scope = []
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == ["pasig_rxc_tb", "dut"] and words[4] in ports:
                kept[words[3]] = line
        else:
            raise SystemExit(f"FAIL: {source} has no $enddefinitions")
        missing = ports - {line.split()[4] for line in kept.values()}
        if missing:
            raise SystemExit(f"FAIL: {source} lacks the ports {' '.join(sorted(missing))}")
        out.write("$timescale 1ps $end\n$scope module pasig_rxc_tb $end\n$scope module dut $end\n")
        out.writelines(kept.values())
        out.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")
        changes = 0
        for line in vcd:
            first = line[0]
            if first in "#$":
                out.write(line)
                continue
            code = line.split()[1] if first in "bBrR" else line[1:].strip()
            if code in kept:
                out.write(line)
                changes += 1
    if changes == 0:
        raise SystemExit(f"FAIL: no value changes of the ports in {source}")
    print(f"{len(kept)} ports, {changes} value changes")


if __name__ == "__main__":
    main()
