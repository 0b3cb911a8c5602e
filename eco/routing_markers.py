#!/usr/bin/env python3
"""The router's rule markers on the ECO database that the released database does not have."""
# eco/geometry_check.tcl runs the router's full rule check over the whole die. The same check on the released
# database, which the sign-off's routing check passes, gives about 130 markers of its own (release 1.1, 8 threads:
# 133), so a marker counts only where the released database has none of that type, layer and box. The nets that
# such markers name and that were not routed in this attempt are written out, to be routed in the next one.

import argparse
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs: (.*)$")
BOX = re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")


def read_markers(path):
    """Return (type, layer, box, sources) for each marker of a check_drc report; fail on any other line."""
    markers = []
    kind = sources = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if match := TYPE.match(line):
                if kind is not None:
                    sys.exit(f"routing_markers.py: {path}:{number}: a marker without its box")
                kind = match.group(1).strip()
            elif (match := SOURCES.match(line)) and kind is not None and sources is None:
                sources = []
                for word in match.group(1).split():
                    prefix, _, name = word.partition(":")
                    if prefix not in ("net", "inst") or not name:
                        sys.exit(f"routing_markers.py: {path}:{number}: cannot read the source '{word}'")
                    sources.append((prefix, name))
            elif (match := BOX.match(line)) and kind is not None and sources is not None:
                box = tuple(round(float(value) * 1000) for value in match.groups()[:4])
                markers.append((kind, match.group(5), box, tuple(sources)))
                kind = sources = None
            else:
                sys.exit(f"routing_markers.py: {path}:{number}: cannot read '{line}'")
    if kind is not None:
        sys.exit(f"routing_markers.py: {path} ends inside a marker")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco", help="check_drc report of the ECO database")
    parser.add_argument("release", help="check_drc report of the released database")
    parser.add_argument("routed", help="names of the nets routed in this attempt, one a line")
    parser.add_argument("held", help="file to write the held nets that new markers name, one a line")
    parser.add_argument("--alone", help="file to write the routed nets of markers that name no held net")
    arguments = parser.parse_args()

    with open(arguments.routed) as names:
        routed = set(names.read().split())
    released = {(kind, layer, box) for kind, layer, box, _ in read_markers(arguments.release)}
    new = [marker for marker in read_markers(arguments.eco) if marker[:3] not in released]
    held = {}
    alone = {}
    unnamed = 0
    for kind, layer, box, sources in new:
        if not any(prefix == "net" for prefix, _ in sources):
            sys.exit(f"routing_markers.py: a new {kind}/{layer} marker at {box[0] / 1000:.3f} {box[1] / 1000:.3f} um "
                     "names no net, so no net can be routed again for it")
        nets = [name for prefix, name in sources if prefix == "net" and name not in routed]
        for name in nets:
            held[name] = 1
        if not nets:
            unnamed += 1
            for prefix, name in sources:
                if prefix == "net":
                    alone[name] = 1
        print(f"routing_markers.py: {kind}/{layer} at {box[0] / 1000:.3f} {box[1] / 1000:.3f} um: "
              + " ".join(f"{prefix}:{name}" for prefix, name in sources))
    with open(arguments.held, "w") as out:
        out.write("".join(f"{name}\n" for name in held))
    if arguments.alone:
        with open(arguments.alone, "w") as out:
            out.write("".join(f"{name}\n" for name in alone))
    print(f"routing_markers.py: {len(new)} markers that the released database does not have, naming {len(held)} "
          f"nets that were held; {unnamed} name no held net")


if __name__ == "__main__":
    main()
