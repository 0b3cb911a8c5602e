#!/usr/bin/env python3
# Power-virus activity against the specification's ceilings
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compare the probe's counts on the power-virus run with the ceilings")
parser.add_argument("--log", required=True, help="log of +test=workload with the activity probe")
parser.add_argument("--spec", default="doc/specification.rst")
parser.add_argument("--section", default="Power-virus activity")
args = parser.parse_args()

# Counters of each unit in the specification's table, and how the share of several instances is judged
UNITS = {
    "lane": ([f"lane_{k}" for k in range(8)], "each"),
    "luma bank": ([f"bank_{b}" for b in range(8)], "mean"),
    "signature table macro": ([f"table_{t}" for t in range(4)], "each"),
    "palette table clock": (["palette_clock"], "each"),
    "palette table write": (["palette_write"], "each"),
}

# Over the ceiling by more than the window's edges can explain means a wrong probe or a wrong derivation
OVER = 1.01
FLOOR = 0.90

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def stop(text):
    print(f"FAIL {text}")
    print("VIRUS ACTIVITY FAIL: the check can't go on")
    sys.exit(1)


# Read the ceiling table of the section
def read_ceilings(path, section):
    lines = open(path).read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == section and set(lines[index + 1].strip()) <= set("~-=^") and lines[index + 1].strip():
            start = index + 2
            break
    if start is None:
        stop(f"{path} has no section '{section}'")
    rules = []
    index = start
    while index < len(lines):
        line = lines[index]
        if re.fullmatch(r"=+( +=+)+ *", line):
            rules.append(index)
            if len(rules) == 3:
                break
        elif rules and not line.strip():
            stop(f"{path}: blank line inside the table of '{section}' at line {index + 1}")
        elif not rules and index + 1 < len(lines) and re.fullmatch(r"[~\-=^]{3,}", lines[index + 1].strip()) \
                and not re.fullmatch(r"=+( +=+)+ *", lines[index + 1]):
            break
        index += 1
    if len(rules) != 3:
        stop(f"{path}: no complete table in '{section}'")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        out = []
        for number, (left, _) in enumerate(spans):
            end = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            out.append(line[left:end].strip())
        return out

    header = [cell.lower() for cell in cells(lines[rules[0] + 1])]
    if "unit" not in header or "ceiling" not in header:
        stop(f"{path}: the table of '{section}' has no Unit or Ceiling column ({header})")
    table = {}
    for number in range(rules[1] + 1, rules[2]):
        row = cells(lines[number])
        unit = row[header.index("unit")]
        text = row[header.index("ceiling")]
        match = re.fullmatch(r"(\d+(?:\.\d+)?) ?%", text)
        if not unit or not match:
            stop(f"{path}:{number + 1}: can't read the row '{lines[number].strip()}'")
        if unit.lower() in table:
            stop(f"{path}:{number + 1}: a second row for '{unit}'")
        table[unit.lower()] = float(match.group(1))
    return table


ceilings = read_ceilings(args.spec, args.section)
print(f"read {len(ceilings)} ceilings from {args.spec}, section {args.section}")
for unit in ceilings:
    if unit not in UNITS:
        fail(f"the specification gives a ceiling for '{unit}', which the probe does not count")
for unit in UNITS:
    if unit not in ceilings:
        fail(f"the specification gives no ceiling for '{unit}'")

# Read the run's verdict, its block period and the probe's counters
counts = {}
verdict = None
period = None
for line in open(args.log):
    line = line.rstrip("\n")
    if line.startswith("ACTIVITY"):
        match = re.fullmatch(r"ACTIVITY (\w+) (\d+) (\d+)", line)
        if not match:
            stop(f"can't read '{line}' in {args.log}")
        if match.group(1) in counts:
            stop(f"counter {match.group(1)} printed twice in {args.log}")
        counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    elif line.startswith("BENCH "):
        verdict = line
    elif line.startswith("FIGURE cycles_per_block"):
        match = re.fullmatch(r"FIGURE cycles_per_block (\d+)", line)
        if not match:
            stop(f"can't read '{line}' in {args.log}")
        period = int(match.group(1))
if verdict != "BENCH PASS":
    fail(f"the run did not pass: {verdict or 'no BENCH line'}")
if period is None:
    fail("the run printed no FIGURE cycles_per_block")
expected = {"results", "cycles"} | {name for names, _ in UNITS.values() for name in names}
for name in sorted(expected - counts.keys()):
    fail(f"counter {name} is missing from {args.log}")
for name in sorted(counts.keys() - expected):
    fail(f"counter {name} in {args.log} is not one that the check knows")
if failures:
    print(f"VIRUS ACTIVITY FAIL: {len(failures)} failed")
    sys.exit(1)

window, run = counts["cycles"]
results = counts["results"][0]
if window <= 0 or run <= 0 or results < 100:
    fail(f"window of {window} cycles and {results} results is too short to measure")
    print(f"VIRUS ACTIVITY FAIL: {len(failures)} failed")
    sys.exit(1)
print(f"block period {period} cycles; window {window} cycles over {results} results, run {run} cycles")

# Judge each unit in the window, and show the whole run, which the power analysis averages
print(f"{'unit':<24}{'ceiling':>9}{'window':>9}{'of ceiling':>12}{'run':>9}  instances, range in the window")
for unit, (names, rule) in UNITS.items():
    ceiling = ceilings[unit]
    shares = [100.0 * counts[name][0] / window for name in names]
    run_shares = [100.0 * counts[name][1] / run for name in names]
    mean = sum(shares) / len(shares)
    judged = mean if rule == "mean" else min(shares)
    highest = mean if rule == "mean" else max(shares)
    run_share = sum(run_shares) / len(run_shares)
    spread = "" if len(names) == 1 else f"{len(names)}, {min(shares):.2f} to {max(shares):.2f}%"
    print(f"{unit:<24}{ceiling:>8.1f}%{mean:>8.2f}%{100 * mean / ceiling:>11.1f}%{run_share:>8.2f}%  {spread}".rstrip())
    if highest > ceiling * OVER:
        fail(f"{unit}: {highest:.2f}% is over its ceiling of {ceiling:.1f}%")
    if judged < ceiling * FLOOR:
        fail(f"{unit}: {judged:.2f}% is under {100 * FLOOR:.0f}% of its ceiling of {ceiling:.1f}%")

if failures:
    print(f"VIRUS ACTIVITY FAIL: {len(failures)} failed")
    sys.exit(1)
print("VIRUS ACTIVITY PASS")
