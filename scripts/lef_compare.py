#!/usr/bin/env python3
"""Compares two abstracts of the block. Everything but the antenna figures of
the pins must be equal, statement for statement and in the same order; the
pins whose antenna figures differ are listed."""
import argparse
import re
import sys


def statements(path):
    """LEF statements with their pin, antenna statements apart."""
    shape = []
    antenna = {}
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            if words[0].startswith("ANTENNA"):
                if pin is None:
                    raise SystemExit(f"FAIL: {path}:{number}: antenna statement outside a pin")
                antenna.setdefault(pin, []).append(text)
                continue
            shape.append((number, pin, text))
    return shape, antenna


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the earlier release")
    parser.add_argument("candidate", help="abstract to judge")
    args = parser.parse_args()

    reference, reference_antenna = statements(args.reference)
    candidate, candidate_antenna = statements(args.candidate)
    pins = sum(1 for _, _, text in reference if text.startswith("PIN "))
    if pins == 0:
        print(f"FAIL: no pin in {args.reference}")
        return 1
    differences = 0
    for index in range(max(len(reference), len(candidate))):
        old = reference[index] if index < len(reference) else (None, None, "(end of file)")
        new = candidate[index] if index < len(candidate) else (None, None, "(end of file)")
        if old[2] != new[2]:
            differences += 1
            if differences <= 10:
                print(f"differs: line {old[0]} '{old[2]}' against line {new[0]} '{new[2]}'")
    changed = sorted(pin for pin in set(reference_antenna) | set(candidate_antenna)
                     if reference_antenna.get(pin) != candidate_antenna.get(pin))
    print(f"{pins} pins; {len(changed)} with other antenna figures")
    for pin in changed:
        print(f"  {pin}: {' | '.join(candidate_antenna.get(pin, ['none']))}")
    if differences:
        print(f"FAIL: {differences} statements other than antenna figures differ")
        return 1
    print("PASS: outline, pins, pin order, shapes and obstructions are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
