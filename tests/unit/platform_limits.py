#!/usr/bin/env python3
"""The SRAM Liberty copy of flow/platform.py stops on kit limits that it does not expect.

Each kit view is given as it stands, which must be written with every input
held to SRAM_SLEW alone, and with three faults: a changed limit, a limit on
another input and a missing limit, on each of which the generator must stop.
"""
import importlib.util
import os
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("platform_gen", ROOT / "flow" / "platform.py")
platform = importlib.util.module_from_spec(spec)
spec.loader.exec_module(platform)

failures = 0
with tempfile.TemporaryDirectory() as work:
    work = Path(work)
    for name in platform.MACROS:
        source = platform.SRAMS / "lib" / f"{name}_TT_1p8V_25C.lib"
        if not source.is_file():
            print(f"FAIL: {source} is missing")
            sys.exit(1)
        text = source.read_text()
        cases = {
            "kit view": (text, True),
            "changed limit": (text.replace("max_transition       : 0.04;", "max_transition       : 0.05;", 1), False),
            "limit on csb0": (re.sub(r"(pin\(csb0\)\{\s*\n\s*direction\s*:\s*input\s*;)",
                                     r"\1\n        max_transition : 0.04;", text, count=1), False),
            "missing limit": (text.replace("max_transition       : 0.04;", "", 1), False),
        }
        for case, (content, writes) in cases.items():
            if content == text and case != "kit view":
                print(f"FAIL: {name}, {case}: the fault could not be made")
                failures += 1
                continue
            given, written = work / "in.lib", work / "out.lib"
            given.write_text(content)
            written.unlink(missing_ok=True)
            try:
                platform.open_liberty(given, written)
                stopped = None
            except SystemExit as stop:
                stopped = str(stop)
            if writes and stopped is None:
                limits = re.findall(r"(?<!\w)max_transition\s*:\s*([\d.]+)", written.read_text())
                inputs = len(re.findall(r"direction\s*:\s*input", written.read_text()))
                ok = set(limits) == {platform.SRAM_SLEW}
                print(f"{'PASS' if ok else 'FAIL'}: {name}, {case}: written, {len(limits)} limits of "
                      f"{', '.join(sorted(set(limits)))} ns")
                failures += not ok
            elif not writes and stopped is not None:
                print(f"PASS: {name}, {case}: stopped ({stopped.split(': ', 1)[-1][:60]}...)")
            else:
                print(f"FAIL: {name}, {case}: {'stopped: ' + stopped if stopped else 'written'}")
                failures += 1
sys.exit(1 if failures else 0)
