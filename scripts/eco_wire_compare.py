#!/usr/bin/env python3
"""Compares the routed DEF of a metal-only change with its base, net by net.

  eco_wire_compare.py BASE.def ECO.def CHANGED_NETS.txt [--report FILE]

Every net that CHANGED_NETS.txt does not list must keep its pins and its wiring: the same wires,
vias and patches, on the same layers and tracks, clock nets included. Cells, ports and special nets
must be the same too. The changed nets together may differ on the layers of --layers only. Each
difference is listed, and any one fails the check (exit 1).
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

ELEMENT = re.compile(r"^(M\d+)( TAPER)? \( (-?\d+) (-?\d+) \) (?:\( (\*|-?\d+) (\*|-?\d+) \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\S+))$")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def unescape(name):
    return name.replace("\\", "")


def read(path):
    """Sections of the DEF that hold cells, ports and special nets as text, and the nets as
    name -> (connections, set of normalised routing elements, attribute text)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    nets = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES) \d+ ;", line)
        if not match:
            index += 1
            continue
        name = match.group(1)
        end = lines.index(f"END {name}", index)
        if name != "NETS":
            sections[name] = lines[index + 1:end]
        else:
            entry = []
            for body in lines[index + 1:end]:
                entry.append(body)
                if body.rstrip().endswith(";"):
                    net, value = parse_net(entry)
                    if net in nets:
                        raise SystemExit(f"eco_wire_compare: net {net} twice in {path}")
                    nets[net] = value
                    entry = []
            if entry:
                raise SystemExit(f"eco_wire_compare: unfinished net entry in {path}")
        index = end + 1
    for needed in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if needed not in sections:
            raise SystemExit(f"eco_wire_compare: no {needed} section in {path}")
    return sections, nets


def parse_net(entry):
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip(";").strip()
    name = unescape(text.split()[1])
    parts = re.split(r" (?=\+ )", text)
    connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", parts[0].split(" + ")[0])))
    attributes = []
    elements = []
    for part in parts[1:]:
        if part.startswith("+ ROUTED "):
            for item in re.split(r" NEW ", part[len("+ ROUTED "):]):
                elements.append(normalise(item.strip(), name))
        else:
            attributes.append(part)
    return name, (connections, Counter(elements), " ".join(attributes))


def normalise(item, net):
    match = ELEMENT.match(item)
    if not match:
        raise SystemExit(f"eco_wire_compare: cannot read '{item}' of net {net}")
    layer, taper, x, y = match.group(1), match.group(2) or "", int(match.group(3)), int(match.group(4))
    if match.group(5) is not None:
        x2 = x if match.group(5) == "*" else int(match.group(5))
        y2 = y if match.group(6) == "*" else int(match.group(6))
        (x, y), (x2, y2) = sorted([(x, y), (x2, y2)])
        return f"{layer}{taper} segment {x} {y} {x2} {y2}"
    if match.group(7) is not None:
        return f"{layer}{taper} patch {x} {y} {' '.join(match.group(i) for i in range(7, 11))}"
    return f"via {match.group(11)} {x} {y}"


def layers_of(element):
    words = element.split()
    if words[0] == "via":
        found = VIA_LAYERS.match(words[1])
        if not found:
            return [words[1]]
        low, high = int(found.group(1)), int(found.group(2))
        return [f"M{low}", f"V{low}", f"M{high}"]
    return [words[0].replace("TAPER", "").strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("changed")
    parser.add_argument("--report")
    parser.add_argument("--layers", default="M1,V1,M2,V2,M3,V3,M4",
                        help="layers on which the changed nets' routing may differ, comma-separated")
    args = parser.parse_args()
    with open(args.changed) as handle:
        changed = {unescape(line.strip()) for line in handle if line.strip()}
    base_sections, base_nets = read(args.base)
    eco_sections, eco_nets = read(args.eco)
    out = []
    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
        if base_sections.get(section) != eco_sections.get(section):
            faults.append(f"section {section} differs")
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name in changed:
            continue
        if name not in eco_nets:
            faults.append(f"net {name}: gone")
            continue
        if name not in base_nets:
            faults.append(f"net {name}: new, not listed as changed")
            continue
        base, eco = base_nets[name], eco_nets[name]
        if base[0] != eco[0]:
            faults.append(f"net {name}: pins differ")
        if base[2] != eco[2]:
            faults.append(f"net {name}: attributes differ ({base[2]} / {eco[2]})")
        if base[1] != eco[1]:
            gone = base[1] - eco[1]
            new = eco[1] - base[1]
            faults.append(f"net {name}{' (clock)' if 'USE CLOCK' in base[2] else ''}: wiring differs, "
                          f"{sum(gone.values())} elements gone, {sum(new.values())} new, on "
                          f"{', '.join(sorted({l for e in list(gone) + list(new) for l in layers_of(e)}))}")
    unchanged = len(set(base_nets) - changed)
    out.append(f"base {args.base}, revision {args.eco}")
    out.append(f"nets not listed as changed: {unchanged}, of which with other pins or wiring: "
               f"{sum(1 for f in faults if f.startswith('net '))}")
    out.append(f"cells, ports and special nets: {'equal' if not any(f.startswith('section') for f in faults) else 'DIFFERENT'}")
    by_layer = defaultdict(lambda: [0, 0, 0])
    rows = []
    base_all, eco_all = Counter(), Counter()
    for name in sorted(changed):
        base = base_nets.get(name, ((), Counter(), ""))[1]
        eco = eco_nets.get(name, ((), Counter(), ""))[1]
        base_all += base
        eco_all += eco
        rows.append(f"  {name}: {sum(base.values())} elements in the base, {sum(eco.values())} in the revision, "
                    f"{sum((base & eco).values())} of them the same")
    # Shapes that pass from one changed net to another (a wire kept by the net that takes its loads)
    # stay on their masks, so the layers are judged over the changed nets together.
    for counter, slot in ((base_all & eco_all, 0), (base_all - eco_all, 1), (eco_all - base_all, 2)):
        for element, count in counter.items():
            for layer in layers_of(element):
                by_layer[layer][slot] += count
    out.append(f"changed nets: {len(changed)}")
    out.extend(rows)
    out.append("routing elements of the changed nets together, by layer (kept / removed / added):")
    order = sorted(by_layer, key=lambda l: (int(l[1:]) if l[1:].isdigit() else 99, l[0] == "V"))
    for layer in order:
        kept, gone, new = by_layer[layer]
        out.append(f"  {layer}: {kept} / {gone} / {new}")
    touched = [l for l in order if by_layer[l][1] or by_layer[l][2]]
    out.append(f"layers with removed or added routing: {', '.join(touched) or 'none'}")
    allowed = set(args.layers.split(","))
    for layer in touched:
        if layer not in allowed:
            faults.append(f"changed nets: routing on {layer} differs ({by_layer[layer][1]} elements gone, "
                          f"{by_layer[layer][2]} new), outside {args.layers}")
    if faults:
        out.append(f"FAIL: {len(faults)} differences outside the changed nets or their layers")
        out.extend(f"  {fault}" for fault in faults[:200])
        if len(faults) > 200:
            out.append(f"  and {len(faults) - 200} more")
    else:
        out.append(f"PASS: every net outside the changed nets keeps its pins and wiring, and the changed nets "
                   f"differ on {args.layers} only")
    text = "\n".join(out) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
