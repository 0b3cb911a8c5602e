#!/usr/bin/env python3
# Hand-off reports and manifest
import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser(description="Copy the sign-off run's IR, timing, clock and power reports into the "
                                             "hand-off folder, and write the folder's manifest")
parser.add_argument("--signoff", default="build/signoff/tonatiuh_ibc", help="output folder of the sign-off run")
parser.add_argument("--handoff", default="build/tonatiuh_ibc/handoff", help="hand-off folder with the views")
parser.add_argument("--database", default="build/tonatiuh_ibc/7_1_hold.odb", help="database of the views")
parser.add_argument("--clock-report", default="build/tonatiuh_ibc/reports/eco_clock.txt")
parser.add_argument("--logs", default="build/tonatiuh_ibc/logs", help="stage logs of the flow")
parser.add_argument("--config", default="signoff/tonatiuh_ibc.toml")
parser.add_argument("--limits", default="signoff/tonatiuh_ibc.limits.toml")
parser.add_argument("--bumps", default="signoff/bumps.toml")
parser.add_argument("--models", nargs="+", default=["tonatiuh_ibc_slow.lib", "tonatiuh_ibc_fast.lib"],
                    help="file names of the hand-off timing models")
parser.add_argument("--extra", nargs=2, action="append", default=[], metavar=("NAME", "WRITER"),
                    help="a further file of the hand-off folder and the script that wrote it")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="corners of the sign-off timing")
args = parser.parse_args()

design = "tonatiuh_ibc"
rails = ("VDD", "VSS")
clocks = ("core_clk", "ctl_clk")
interfaces = [
    ("source", r"src_"),
    ("vector", r"vec_"),
    ("reconstruction", r"rec_"),
    ("AXI4-Lite", r"s_axil_"),
    ("reset", r"(ctl_)?rst_n$"),
    ("scan", r"(test_mode|scan_en|scan_in|scan_out)"),
    ("memory test", r"mbist_"),
]


class Fault(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise Fault(f"empty {path}")
    return path


def read(path):
    with open(need(path)) as handle:
        return handle.read()


def section(found, what, where):
    if not found:
        raise Fault(f"no {what} in {where}")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    raise Fault(f"no item {check}/{name} in {args.signoff}/report.json")


def figure(report, name):
    if name not in report["figures"]:
        raise Fault(f"no figure {name} in {args.signoff}/report.json")
    return float(report["figures"][name])


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {path}")


def copy(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(need(source), target)
    print(f"Wrote {target}")


def ps(value_ns):
    return f"{value_ns * 1e3:+.1f}" if value_ns is not None else "--"


def run_checks(signoff, staging):
    modes = [mode["name"] for mode in tomllib.loads(read(args.config)).get("mode", [])]
    section(modes, "[[mode]] entries", args.config)

    # Check that every input is there before reading any
    inputs = [f"{signoff}/report.json", f"{signoff}/layout/final.def", f"{signoff}/power/instances.tsv",
              args.bumps, args.limits, args.clock_report, args.database]
    for rail in rails:
        inputs += [f"{signoff}/ir/{rail}.log", f"{signoff}/ir/{rail}.voltage.csv"]
    for mode in modes:
        for corner in args.corners:
            folder = f"{signoff}/timing/{mode}/{corner}"
            inputs += [f"{folder}/sta.tsv", f"{folder}/effective.sdc", f"{folder}/setup.rpt", f"{folder}/hold.rpt"]
    problems = []
    for path in inputs:
        try:
            need(path)
        except Fault as fault:
            problems.append(str(fault))
    if problems:
        raise Fault("\n  ".join(problems))

    # Read the sign-off run's verdict and the database it judged
    print(f"Reading {signoff}/report.json")
    report = json.loads(read(f"{signoff}/report.json"))
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN"):
        raise Fault(f"the sign-off run's verdict is {verdict}, not that of a whole run that passed")
    judged = {path: digest for path, digest in report.get("inputs", {}).items()
              if os.path.basename(path) == os.path.basename(args.database)}
    section(judged, f"hash of {os.path.basename(args.database)}", f"{signoff}/report.json")
    print(f"Hashing {args.database}")
    report["database"] = sha256(args.database)
    if report["database"] not in judged.values():
        raise Fault(f"{args.database} is not the database that the sign-off run judged")

    ir_report(signoff, staging, report)
    timing_report(signoff, staging, report, modes)
    clock_report(signoff, staging, report, modes)
    power_report(signoff, staging, report)
    return report


def ir_report(signoff, staging, report):
    lines = [f"{design} static IR drop, sign-off run {signoff}", ""]

    # State the bump and pad assumption, and check that the IR run used these feed points
    bumps_text = read(args.bumps)
    sources = tomllib.loads(bumps_text).get("power", {}).get("sources", {})
    note = " ".join(report["checks"].get("ir", {}).get("notes", []))
    lines += [f"Bumps and pads ({args.bumps}, written by scripts/bumps.tcl from the power grid)"]
    lines += ["  " + line.lstrip("# ") for line in bumps_text.splitlines()
              if line.startswith("#") and not line.startswith("# Generated")]
    for rail in rails:
        points = section(sources.get(rail), f"{rail} feed points", args.bumps)
        used = re.search(rf"{rail} at the (\d+) points", note)
        section(used, f"{rail} feed point count in the ir notes", f"{signoff}/report.json")
        if int(used.group(1)) != len(points):
            raise Fault(f"the IR run fed {rail} at {used.group(1)} points, {args.bumps} has {len(points)}")
        lines.append(f"  {rail}: {len(points)} feed points on M9 under its own pads")
    lines += [f"  {note}", ""]
    copy(args.bumps, f"{staging}/ir/bumps.toml")

    # Read each rail's figure and its worst nodes
    supply = None
    for rail in rails:
        log = read(f"{signoff}/ir/{rail}.log")
        fields = {}
        for key in ("Total power", "Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop",
                    "Percentage drop"):
            match = section(re.search(rf"^{key}\s*:\s*(\S+)", log, re.M), f"'{key}' line", f"{signoff}/ir/{rail}.log")
            fields[key] = float(match.group(1))
        if rail == "VDD":
            supply = fields["Supply voltage"]
        verdict = item(report, "ir", f"drop/{rail}")
        lines += [f"{rail}: {verdict['status'].upper()} {verdict['text']}",
                  f"  worst drop {fields['Worstcase IR drop'] * 1e3:.2f} mV ({fields['Percentage drop']:.2f}%), "
                  f"average {fields['Average IR drop'] * 1e3:.2f} mV, at {fields['Total power'] * 1e3:.1f} mW",
                  "  worst nodes, one a cell:",
                  f"  {'instance':<40} {'pin':<6} {'layer':<5} {'x um':>8} {'y um':>8} {'drop mV':>8}"]
        nodes = {}
        with open(f"{signoff}/ir/{rail}.voltage.csv") as table:
            for row in csv.DictReader(table):
                volts = float(row["Voltage"])
                drop = (supply - volts) if rail == "VDD" else volts
                name = row["Instance"]
                if name not in nodes or drop > nodes[name][0]:
                    nodes[name] = (drop, row)
        section(nodes, "nodes", f"{signoff}/ir/{rail}.voltage.csv")
        for drop, row in sorted(nodes.values(), key=lambda node: -node[0])[:10]:
            lines.append(f"  {row['Instance']:<40} {row['Terminal']:<6} {row['Layer']:<5} "
                         f"{float(row['X location']):8.2f} {float(row['Y location']):8.2f} {drop * 1e3:8.2f}")
        lines.append("")
        copy(f"{signoff}/ir/{rail}.log", f"{staging}/ir/{rail}.log")

    # Break the power and drop down by floorplan band
    print("Running scripts/ir_bands.py")
    bands = subprocess.run([sys.executable, "scripts/ir_bands.py", "--def", f"{signoff}/layout/final.def",
                            "--signoff", signoff, "--limits", args.limits, "--volts", str(supply)],
                           capture_output=True, text=True)
    if bands.returncode != 0:
        raise Fault(f"scripts/ir_bands.py failed: {bands.stderr.strip() or bands.stdout.strip()}")
    rows = [line for line in bands.stdout.splitlines() if not line.startswith("Reading")]
    section(len(rows) >= 8 and rows[1].startswith("band"), "band table", "the output of scripts/ir_bands.py")
    lines += ["Power and drop by band (scripts/ir_bands.py; macro power is Liberty's plus power.macro_mw)"]
    lines += ["  " + line for line in rows]
    write(f"{staging}/ir.txt", lines)


def read_timing(folder):
    ports = {}
    slacks = []
    worst = {}
    with open(f"{folder}/sta.tsv") as table:
        for fields in csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE):
            if fields[0] == "port":
                ports[fields[1]] = {"direction": fields[2], "constant": fields[4] == "1", "clock": fields[5] == "1"}
            elif fields[0] == "slack":
                slacks.append({"side": fields[1], "role": fields[2], "slack": float(fields[4]),
                               "end": fields[5], "start": fields[6]})
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    section(ports, "port rows", f"{folder}/sta.tsv")
    section(slacks, "slack rows", f"{folder}/sta.tsv")
    section("max" in worst and "min" in worst, "worst setup and hold rows", f"{folder}/sta.tsv")

    # Read each port's budget and clock as the timer read them
    budgets = {}
    delay = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                       r"\[get_ports \{(\S+)\}\]$")
    for line in read(f"{folder}/effective.sdc").splitlines():
        match = delay.match(line)
        if match:
            kind, value, clock, side, port = match.groups()
            budgets.setdefault(port, {})[side] = (float(value), clock)
    section(budgets, "port delays", f"{folder}/effective.sdc")
    return ports, slacks, worst, budgets


def port_row(name, direction, clock, group, slacks, budgets):
    if direction == "input":
        paths = [row for row in slacks if row["start"] in group and row["role"] in ("setup", "hold")]
    else:
        paths = [row for row in slacks if row["end"] in group and row["role"].startswith("output")]
    pin = "start" if direction == "input" else "end"
    setup = min((row for row in paths if row["side"] == "max"), key=lambda row: row["slack"], default=None)
    hold = min((row for row in paths if row["side"] == "min"), key=lambda row: row["slack"], default=None)
    timed = {row[pin] for row in paths}
    limits = [budgets[port]["max"][0] for port in group if "max" in budgets.get(port, {})]
    budget = f"{max(limits) * 1e3:.0f}" if limits else "--"
    return (f"    {name:<15} {direction[:3]:<4} {clock:<9} {budget:>7} {ps(setup and setup['slack']):>8} "
            f"{ps(hold and hold['slack']):>8} {len(timed):>3}/{len(group):<3}  {setup[pin] if setup else ''}")


def timing_report(signoff, staging, report, modes):
    lines = [f"{design} timing, sign-off run {signoff}", "",
             "Slack in ps. Port budgets are the time outside the block, from the mean clock arrival at the",
             "registers (set_input_delay and set_output_delay -max). A port's slack is that of the worst path",
             "that starts or ends at it.", ""]
    lines += [f"note: {note}" for note in report["checks"].get("slack", {}).get("notes", [])]
    for mode in modes:
        for corner in args.corners:
            folder = f"{signoff}/timing/{mode}/{corner}"
            print(f"Reading {folder}")
            ports, slacks, worst, budgets = read_timing(folder)
            lines += ["", f"Mode {mode}, corner {corner}",
                      f"  worst setup {ps(worst['max'])}, worst hold {ps(worst['min'])}"]
            for side, role, label in (("max", "setup", "setup"), ("min", "hold", "hold")):
                paths = sorted((row for row in slacks if row["side"] == side and row["role"] == role),
                               key=lambda row: row["slack"])
                section(paths, f"{label} paths", f"{folder}/sta.tsv")
                lines.append(f"  worst {label} endpoints:")
                for row in paths[:5]:
                    lines.append(f"    {ps(row['slack']):>8}  {row['start']} -> {row['end']}")

            # Give each interface its budget and the worst slack of its port paths
            lines += ["  ports:",
                      f"    {'interface':<15} {'dir':<4} {'clock':<9} {'budget':>7} {'setup':>8} {'hold':>8} "
                      f"{'timed':>7}  worst setup port"]
            seen = set()
            for name, pattern in interfaces:
                members = [port for port, fields in ports.items() if re.match(pattern, port) and not fields["clock"]]
                section(members, f"{name} ports", f"{folder}/sta.tsv")
                seen.update(members)
                for direction in ("input", "output"):
                    group = [port for port in members if ports[port]["direction"] == direction]
                    by_clock = {}
                    for port in group:
                        by_clock.setdefault(budgets.get(port, {}).get("max", (None, "--"))[1], []).append(port)
                    for clock, clocked in sorted(by_clock.items()):
                        lines.append(port_row(name, direction, clock, clocked, slacks, budgets))
            others = [port for port, fields in ports.items() if port not in seen and not fields["clock"]]
            if others:
                raise Fault(f"ports of no interface in {folder}/sta.tsv: {' '.join(sorted(others))}")
            constant = sorted(port for port, fields in ports.items() if fields["constant"])
            if constant:
                lines.append(f"    constant in this mode: {' '.join(constant)}")

            # Copy the path reports
            for kind in ("setup", "hold"):
                text = read(f"{folder}/{kind}.rpt")
                section("slack (" in text, f"{kind} paths", f"{folder}/{kind}.rpt")
                copy(f"{folder}/{kind}.rpt", f"{staging}/timing/{mode}_{corner}_{kind}.rpt")
    write(f"{staging}/timing.txt", lines)


def clock_report(signoff, staging, report, modes):
    flow_report = read(args.clock_report)
    for clock in clocks:
        section(re.search(rf"^{clock}\s+flops\s+\d+", flow_report, re.M), f"{clock} arrival row", args.clock_report)
    section(re.search(r"^crossing skew", flow_report, re.M), "crossing skew line", args.clock_report)
    copy(args.clock_report, f"{staging}/clock_tree.txt")

    lines = [f"{design} clocks, sign-off run {signoff}", "",
             "Insertion delay is the propagated arrival at the register clock pins, in ps. The skew is the",
             "spread of those arrivals, and the port skew is the sign-off's check of the port registers",
             "against the mean. The flow's own report on the ECO database is in clock_tree.txt.", "",
             f"  {'mode':<8} {'corner':<6} {'clock':<9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}"
             f"  port skew"]
    for mode in modes:
        for corner in args.corners:
            folder = f"{signoff}/timing/{mode}/{corner}"
            arrivals = {clock: [] for clock in clocks}
            with open(need(f"{folder}/sta.tsv")) as table:
                for fields in csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE):
                    if fields[0] == "sink" and fields[1] in arrivals:
                        arrivals[fields[1]].append(float(fields[3]) * 1e3)
            for clock in clocks:
                values = section(arrivals[clock], f"{clock} sinks", f"{folder}/sta.tsv")
                skew = item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}")
                lines.append(f"  {mode:<8} {corner:<6} {clock:<9} {len(values):>6} {min(values):7.1f} "
                             f"{sum(values) / len(values):7.1f} {max(values):7.1f} {max(values) - min(values):7.1f}"
                             f"  {skew['status'].upper()} {skew['text'].split(',')[0]}")
    lines += ["", f"Clock slew: {item(report, 'clocks', 'slew/func/TT')['text']}",
              f"Sign-off figures: clock_latency_ns {figure(report, 'clock_latency_ns'):.4f}, "
              f"clock_skew_ns {figure(report, 'clock_skew_ns'):.4f}, "
              f"port_skew_ns {figure(report, 'port_skew_ns'):.4f}"]
    write(f"{staging}/clocks.txt", lines)


def power_report(signoff, staging, report):
    total = figure(report, "power_mw")
    macros = figure(report, "macro_power_mw")
    added_each = tomllib.loads(read(args.limits)).get("power", {}).get("macro_mw", {})
    section(added_each, "[power.macro_mw]", args.limits)

    # Sum the SRAMs' Liberty power on the workload from the instance table
    liberty = {}
    cells = 0.0
    with open(need(f"{signoff}/power/instances.tsv")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            cells += watts
            if row["cell"] in added_each:
                count, summed = liberty.get(row["cell"], (0, 0.0))
                liberty[row["cell"]] = (count + 1, summed + watts * 1e3)
    for master in added_each:
        section(master in liberty, f"{master} instances", f"{signoff}/power/instances.tsv")
    added = sum(count * added_each[master] for master, (count, _) in liberty.items())
    sram_liberty = sum(summed for _, summed in liberty.values())

    # Check that the run's total is the instance table plus the full-access figures
    if abs(cells * 1e3 + added - total) > 0.005 * total or abs(sram_liberty + added - macros) > 0.005 * macros:
        raise Fault(f"the power figures of {signoff}/report.json do not add up from power/instances.tsv "
                    f"and power.macro_mw")

    workload = item(report, "power", "total")["text"]
    lines = [f"{design} power on the workload, sign-off run {signoff}", "", f"Run: {workload}",
             f"Workload: {figure(report, 'workload_ns'):.0f} ns, "
             f"{figure(report, 'workload_energy_nj'):.0f} nJ", "",
             f"  {'part':<46} {'mW':>8}",
             f"  {'total, as the IR analysis loads the grid':<46} {total:8.2f}",
             f"  {'logic: cells, clock tree and ports':<46} {total - macros:8.2f}",
             f"  {'SRAMs, Liberty power and full-access figure':<46} {macros:8.2f}", "",
             f"  {'SRAM':<18} {'count':>5} {'Liberty mW':>11} {'each':>7} {'added mW':>9} {'each':>6}"]
    for master, (count, summed) in sorted(liberty.items()):
        lines.append(f"  {master:<18} {count:5d} {summed:11.2f} {summed / count:7.2f} "
                     f"{count * added_each[master]:9.2f} {added_each[master]:6.2f}")
    lines += [f"  {'all':<18} {sum(count for count, _ in liberty.values()):5d} {sram_liberty:11.2f} "
              f"{'':>7} {added:9.2f}", "",
              "The run loads each SRAM with its model's Liberty power on the workload plus the specification's",
              "full-access figure (power.macro_mw). The specification budgets that figure alone, so the SRAM",
              f"part is pessimistic by the Liberty power, {sram_liberty:.2f} mW.", "",
              f"  {'by kind, SRAM Liberty power included':<46} {'mW':>8}"]
    for name in ("internal", "switching", "leakage"):
        lines.append(f"  {name:<46} {figure(report, name + '_power_mw'):8.2f}")
    lines.append(f"  {'logic by group':<46} {'mW':>8}")
    for name in ("clock", "sequential", "combinational"):
        lines.append(f"  {name:<46} {figure(report, name + '_power_mw'):8.2f}")
    lines += [""] + [f"note: {note}" for note in report["checks"].get("power", {}).get("notes", [])]
    write(f"{staging}/power.txt", lines)


def views():
    kinds = {".gds": "layout", ".lef": "abstract", ".v": "netlist", "_supply.v": "netlist with supply pins",
             ".spef": "extracted wires", ".sdc": "constraints"}
    names = [design + suffix for suffix in kinds] + args.models
    logs = [need(os.path.join(args.logs, name)) for name in sorted(os.listdir(args.logs))
            if name.startswith("handoff") and name.endswith(".log")]
    made = {}
    for name in names:
        need(f"{args.handoff}/{name}")
        writers = [log for log in logs if re.search(rf"^Wrote \S*/{re.escape(name)}$", read(log), re.M)]
        section(writers, f"log of make handoff that wrote {name}", args.logs)
        kind = next((kinds[suffix] for suffix in kinds if name == design + suffix), "timing model")
        made[name] = f"{kind}, make handoff, log {writers[0]} of {stamp(writers[0])}"
    for name, writer in args.extra:
        need(f"{args.handoff}/{name}")
        made[name] = f"list, written by {writer}"
    for name in sorted(os.listdir(args.handoff)):
        if name not in made and name not in ("reports", "reports.new", "MANIFEST.txt"):
            raise Fault(f"{args.handoff}/{name} is not a view of make handoff, so the manifest can't say what made it")
    return made


def manifest(report, made):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode != 0 or changes.returncode != 0:
        raise Fault(f"git failed: {commit.stderr.strip() or changes.stderr.strip()}")
    changed = [line for line in changes.stdout.splitlines() if line.strip()]
    tree = "clean" if not changed else f"dirty, {len(changed)} paths changed or untracked"
    stage = os.path.splitext(os.path.basename(args.database))[0]

    lines = [f"{design} hand-off", "",
             "Rebuild: make signoff, from a clean checkout. It makes the views with make handoff, runs the",
             "sign-off, and copies its reports here with make handoff-reports.", "",
             f"Commit: {commit.stdout.strip()} at the time of writing, tree {tree}",
             f"Written: {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}",
             f"Database: {args.database} ({stage}), sha256 {report['database']}, as judged",
             f"Sign-off run: signoff {report.get('version')} in {args.signoff}, verdict {report['verdict']}, "
             f"report.json written {stamp(f'{args.signoff}/report.json')}", ""]
    for path in changed:
        lines.append(f"  changed: {path.strip()}")
    if changed:
        lines.append("")

    # List every file of the folder with what made it
    lines.append(f"{'file':<36} {'bytes':>11} {'written':<16}  sha256 (first 16), made by")
    for name, run in made.items():
        path = f"{args.handoff}/{name}"
        lines.append(f"{name:<36} {os.path.getsize(path):11d} {stamp(path):<16}  {sha256(path)[:16]}, {run}")
    for folder, _, files in sorted(os.walk(f"{args.handoff}/reports")):
        for file in sorted(files):
            path = os.path.join(folder, file)
            name = os.path.relpath(path, args.handoff)
            lines.append(f"{name:<36} {os.path.getsize(path):11d} {stamp(path):<16}  {sha256(path)[:16]}, "
                         f"make handoff-reports from the sign-off run")
    write(f"{args.handoff}/MANIFEST.txt", lines)


reports = f"{args.handoff}/reports"
staging = f"{args.handoff}/reports.new"

# Remove the last reports, so that a failed run leaves none behind
for stale in (reports, staging):
    shutil.rmtree(stale, ignore_errors=True)
if os.path.lexists(f"{args.handoff}/MANIFEST.txt"):
    os.remove(f"{args.handoff}/MANIFEST.txt")

try:
    if not os.path.isdir(args.handoff):
        raise Fault(f"missing {args.handoff}")
    made = views()
    signoff_report = run_checks(args.signoff, staging)
    os.rename(staging, reports)
    manifest(signoff_report, made)
except Exception as fault:
    shutil.rmtree(staging, ignore_errors=True)
    shutil.rmtree(reports, ignore_errors=True)
    reason = fault if isinstance(fault, Fault) else f"{type(fault).__name__}: {fault}"
    print(f"handoff_reports: FAIL\n  {reason}", file=sys.stderr)
    sys.exit(1)
print("handoff_reports: every report and view is in place")
