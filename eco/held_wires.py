#!/usr/bin/env python3
"""Held wires for the ECO's detailed route."""
# The detailed router rips up and reroutes any regular net near its work, however the wire is marked, so a released
# net that the ECO did not touch would come back with other wires. 'hold' writes a DEF in which every routed net
# that is not to be routed again is a special net with the shapes of its wires, which the router keeps as they are.
# 'splice' turns the wiring of named nets in a DEF into Tcl that rebuilds those wires in the ECO database.

import argparse
import re
import sys


def parse_lef(path):
    """Return each routing layer's default width and each via's bottom and top layer."""
    widths = {}
    vias = {}
    routing = []
    layer = via = kind = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer is not None:
                kind = words[1].rstrip(";")
                if kind == "ROUTING":
                    routing.append(layer)
            elif words[0] == "WIDTH" and layer is not None and kind == "ROUTING" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                name = words[1].rstrip(";")
                if name in routing:
                    vias[via].append(name)
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    if not widths or not vias:
        sys.exit(f"held_wires.py: no routing layers or vias read from {path}")
    return widths, vias


class Net:
    def __init__(self, name):
        self.name = name
        self.lines = []

    def words(self):
        return re.findall(r"\(|\)|;|[^\s()]+", "".join(self.lines))


def read_sections(path):
    """Split the DEF into the text before NETS, the nets, and the text after them."""
    head, nets, tail = [], [], []
    part = head
    with open(path) as definition:
        for line in definition:
            if part is head and line.startswith("NETS "):
                part = nets
                continue
            if part is nets and line.startswith("END NETS"):
                part = tail
                continue
            if part is nets:
                if line.lstrip().startswith("- "):
                    nets.append(Net(line.split()[1]))
                if not nets:
                    sys.exit(f"held_wires.py: a NETS line before any net: {line.rstrip()}")
                nets[-1].lines.append(line)
            else:
                part.append(line)
    if part is not tail:
        sys.exit(f"held_wires.py: {path} has no complete NETS section")
    return head, nets, tail


def def_vias(head):
    """Return the bottom and top routing layer of each via that the DEF defines."""
    layers = {}
    inside = False
    for line in head:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside and line.lstrip().startswith("- "):
            name = line.split()[1]
            match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
            if match:
                layers[name] = [match.group(1), match.group(2)]
            else:
                found = re.findall(r"\+ RECT (\S+)", line)
                layers[name] = [layer for layer in dict.fromkeys(found) if not layer.startswith("V")]
    return layers


def nondefault_widths(head):
    rules = {}
    rule = None
    inside = False
    for line in head:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        words = line.split()
        if not inside:
            continue
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def wiring(words, via_layers):
    """Return the header words and the wiring of a regular net as operations.

    Operations: ("path", layer, tapered), ("point", x, y, extension or None), ("via", name), ("rect", dx1, dy1,
    dx2, dy2). A net without wiring gives None.
    """
    starts = [words.index(kind) for kind in ("ROUTED", "FIXED", "COVER") if kind in words]
    if not starts:
        return words, None
    start = min(starts)
    header = words[: start - 1]
    rest = words[start + 1:]
    operations = []
    position = 0
    layer = None
    last = None

    def point(at):
        if rest[at] != "(":
            raise ValueError(f"expected a point at '{' '.join(rest[at:at + 6])}'")
        close = rest.index(")", at)
        values = rest[at + 1: close]
        if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
            raise ValueError(f"bad point {values}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y, int(values[2]) if len(values) == 3 else None), close + 1

    while position < len(rest):
        word = rest[position]
        if word == ";":
            break
        new_path = layer is None
        if word == "+":
            if rest[position + 1] not in ("ROUTED", "FIXED", "COVER"):
                raise ValueError(f"unexpected '+ {rest[position + 1]}' after the wiring")
            position += 2
            new_path = True
        elif word == "NEW":
            position += 1
            new_path = True
        if new_path:
            layer = rest[position]
            position += 1
            tapered = rest[position] == "TAPER"
            if tapered:
                position += 1
            elif rest[position] in ("TAPERRULE", "STYLE", "MASK"):
                raise ValueError(f"{rest[position]} is not handled")
            last, position = point(position)
            operations.append(("path", layer, tapered))
            operations.append(("point", *last))
            continue
        if word == "(":
            last, position = point(position)
            operations.append(("point", *last))
            continue
        if word == "RECT":
            if rest[position + 1] != "(" or rest[position + 6] != ")":
                raise ValueError("bad RECT")
            operations.append(("rect", *(int(value) for value in rest[position + 2: position + 6])))
            position += 7
            continue
        if word in ("VIRTUAL", "MASK"):
            raise ValueError(f"{word} is not handled")
        if word in via_layers:
            bottom, top = via_layers[word][0], via_layers[word][-1]
            if layer not in (bottom, top):
                raise ValueError(f"via {word} does not touch {layer}")
            layer = top if layer == bottom else bottom
            operations.append(("via", word))
            position += 1
            continue
        raise ValueError(f"cannot read '{' '.join(rest[position:position + 6])}'")
    return header, operations


def special_entry(header, operations, widths, via_layers, rule):
    """Return a SPECIALNETS entry that draws every shape of the regular wiring."""
    lines = []
    rects = []
    layer = width = tapered = None
    last = None
    for operation in operations:
        kind = operation[0]
        if kind == "path":
            layer, tapered = operation[1], operation[2]
            width = widths[layer] if tapered or rule is None else rule.get(layer, widths[layer])
            last = None
        elif kind == "point":
            here = operation[1:]
            if last is not None:
                ends = [f"( {x} {y} {width // 2 if extension is None else extension} )" for x, y, extension in (last, here)]
                lines.append(f"{layer} {width} {ends[0]} {ends[1]}")
            last = here
        elif kind == "via":
            lines.append(f"{layer} 0 ( {last[0]} {last[1]} ) {operation[1]}")
            bottom, top = via_layers[operation[1]][0], via_layers[operation[1]][-1]
            layer = top if layer == bottom else bottom
            width = widths[layer] if tapered or rule is None else rule.get(layer, widths[layer])
        elif kind == "rect":
            dx1, dy1, dx2, dy2 = operation[1:]
            rects.append(f"+ RECT {layer} ( {last[0] + dx1} {last[1] + dy1} ) ( {last[0] + dx2} {last[1] + dy2} )")
    connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", " ".join(header[1:]))
    out = [f"    - {connections}\n"]
    for index, line in enumerate(lines):
        out.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {line}\n")
    for line in rects:
        out.append(f"      {line}\n")
    out.append("      ;\n")
    return "".join(out)


def hold(arguments):
    widths, via_layers = parse_lef(arguments.lef)
    with open(arguments.routed) as names:
        routed = set(names.read().split())
    head, nets, tail = read_sections(arguments.definition)
    via_layers.update(def_vias(head))
    rules = nondefault_widths(head)

    regular = []
    held = []
    unwired = []
    for net in nets:
        words = net.words()
        if net.name in routed:
            regular.append(net)
            continue
        try:
            header, operations = wiring(words, via_layers)
            if operations is None:
                regular.append(net)
                if "POWER" not in header and "GROUND" not in header and header.count("(") > 1:
                    unwired.append(net.name)
                continue
            rule = rules[header[header.index("NONDEFAULTRULE") + 1]] if "NONDEFAULTRULE" in header else None
            held.append(special_entry(header, operations, widths, via_layers, rule))
        except (ValueError, KeyError, IndexError) as error:
            sys.exit(f"held_wires.py: net {net.name}: {error}")
    missing = routed - {net.name for net in nets}
    if missing:
        sys.exit(f"held_wires.py: {len(missing)} nets to route are not in the DEF, such as {sorted(missing)[:5]}")
    if unwired:
        sys.exit(f"held_wires.py: {len(unwired)} nets have pins and no wiring but are not to be routed, "
                 f"such as {' '.join(unwired[:5])}")
    print(f"held_wires.py: {len(held)} nets held as special wiring, {len(routed)} to route")
    if arguments.guides:
        write_guides(arguments.guides, arguments.held_guides, routed, nets)

    # Append the held nets to the special nets
    text = "".join(head)
    match = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    end = text.index("END SPECIALNETS")
    text = (text[: match.start()] + f"SPECIALNETS {int(match.group(1)) + len(held)} ;\n" + text[match.end(): end]
            + "".join(held) + text[end:])
    with open(arguments.output, "w") as out:
        out.write(text)
        out.write(f"NETS {len(regular)} ;\n")
        for net in regular:
            out.write("".join(net.lines))
        out.write("END NETS\n")
        out.write("".join(tail))


def write_guides(path, output, routed, nets):
    """Copy the routing guides of the nets to route from a write_guides file; fail on a routed net without any."""
    kept = set()
    keep = False
    with open(path) as guides, open(output, "w") as out:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                keep = words[0] in routed
                if keep:
                    kept.add(words[0])
            elif not (len(words) == 1 or len(words) == 5):
                sys.exit(f"held_wires.py: cannot read the guide line '{line.rstrip()}' in {path}")
            if keep:
                out.write(line)
    # A net of one pin needs no route, and global_route gives it no guide
    wanted = {net.name for net in nets
              if net.name in routed and net.name not in kept and "".join(net.lines).split("+")[0].count("(") > 1}
    if wanted:
        sys.exit(f"held_wires.py: {len(wanted)} nets to route have no guide in {path}, such as {sorted(wanted)[:5]}")
    print(f"held_wires.py: guides of {len(kept)} nets to route written to {output}")


def splice(arguments):
    _, via_layers = parse_lef(arguments.lef)
    with open(arguments.names) as names:
        wanted = names.read().split()
    head, nets, _ = read_sections(arguments.definition)
    via_layers.update(def_vias(head))
    by_name = {net.name: net for net in nets}
    unwired = 0
    with open(arguments.output, "w") as out:
        out.write(f"# Generated by eco/held_wires.py splice from {arguments.definition}\n")
        for name in wanted:
            if name not in by_name:
                sys.exit(f"held_wires.py: net {name} is not in {arguments.definition}")
            try:
                header, operations = wiring(by_name[name].words(), via_layers)
            except (ValueError, KeyError, IndexError) as error:
                sys.exit(f"held_wires.py: net {name}: {error}")
            if operations is None:
                if header.count("(") > 1:
                    sys.exit(f"held_wires.py: net {name} has no wiring in {arguments.definition}")
                unwired += 1
                continue
            if "NONDEFAULTRULE" in header:
                sys.exit(f"held_wires.py: net {name} has a non-default rule, which splice does not copy")
            steps = []
            for operation in operations:
                if operation[0] == "path":
                    steps.append(f"{{path {operation[1]}}}")
                elif operation[0] == "point":
                    x, y, extension = operation[1:]
                    steps.append(f"{{point {x} {y}}}" if extension is None else f"{{point {x} {y} {extension}}}")
                else:
                    steps.append("{" + " ".join(str(value) for value in operation) + "}")
            pins = []
            for index, word in enumerate(header):
                if word == "(":
                    pins.append(f"{{{header[index + 1]}/{header[index + 2]}}}")
            out.write(f"splice_wire {{{name}}} {{{' '.join(pins)}}} {{{' '.join(steps)}}}\n")
    print(f"held_wires.py: wiring of {len(wanted) - unwired} nets written to {arguments.output}, "
          f"{unwired} with one pin need none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="write the DEF with held nets as special wiring")
    hold_parser.add_argument("definition", help="DEF of the ECO database")
    hold_parser.add_argument("routed", help="names of the nets to route, one a line")
    hold_parser.add_argument("lef", help="technology LEF")
    hold_parser.add_argument("output", help="DEF to write")
    hold_parser.add_argument("--guides", help="guides of the database, from write_guides")
    hold_parser.add_argument("--held-guides", help="file to write the guides of the nets to route")
    splice_parser = commands.add_parser("splice", help="write Tcl that rebuilds the named nets' wires")
    splice_parser.add_argument("definition", help="DEF that holds the wiring")
    splice_parser.add_argument("names", help="names of the nets, one a line")
    splice_parser.add_argument("lef", help="technology LEF")
    splice_parser.add_argument("output", help="Tcl to write")
    arguments = parser.parse_args()
    hold(arguments) if arguments.command == "hold" else splice(arguments)


if __name__ == "__main__":
    main()
