import re
import sys

FIGURES = ("configuration", "tap write", "ready", "status age")

worst = {}
runs = 0
for line in open(sys.argv[1]):
    found = re.match(r"LATENCY core ([0-9.]+) ns, ring phase [0-9.]+ ns, seed \d+: configuration ([0-9.]+), "
                     r"tap write ([0-9.]+), ready ([0-9.]+), status age ([0-9.]+)$", line.strip())
    if not found:
        sys.exit(f"FAIL: unparsed line: {line.strip()}")
    period = found.group(1)
    values = [float(value) for value in found.groups()[1:]]
    worst[period] = [max(pair) for pair in zip(worst.get(period, values), values)]
    runs += 1
if not runs:
    sys.exit("FAIL: no runs")

print(f"largest of {runs} runs, in ring_clk cycles")
print("core period  " + "  ".join(f"{name:>13}" for name in FIGURES))
for period, values in sorted(worst.items(), key=lambda item: float(item[0])):
    print(f"{period + ' ns':>11}  " + "  ".join(f"{value:13.2f}" for value in values))
