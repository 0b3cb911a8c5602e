#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list.

The ECO reads the release's extracted wires for every net that it leaves alone. A net that gained or lost pins
no longer has those wires, so its section is left out and the net keeps the estimate from placement.
"""

import argparse
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF file to copy")
    parser.add_argument("names", help="file with one net name a line, as the database writes it")
    parser.add_argument("output", help="SPEF file to write")
    arguments = parser.parse_args()

    wanted = {plain(line.strip()) for line in Path(arguments.names).read_text().splitlines() if line.strip()}
    indices = set()
    dropped = 0
    found = set()
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        section = "header"
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*D_NET"):
                section = "nets"
            if section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and plain(words[1]) in wanted:
                    indices.add(words[0])
                    found.add(plain(words[1]))
            if section == "nets" and line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = net in indices or (not net.startswith("*") and plain(net) in wanted)
                if skipping:
                    dropped += 1
                    found.add(plain(net) if not net.startswith("*") else net)
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if section != "nets":
        sys.exit(f"{arguments.spef} has no net section")
    print(f"spef_without: {dropped} of {len(wanted)} listed nets left out of {arguments.spef}")


if __name__ == "__main__":
    main()
