#!/usr/bin/env python3
"""Plans and splices the wiring of the nets that a metal-only change touches.

  eco_wires.py prepare --base BASE.def --edited EDITED.def --nets NETS.txt --lef LEF... --out DIR
  eco_wires.py splice --edited EDITED.def --plan DIR/plan.json --routed DIR/routed.def --out FINAL.def
      --lengths DIR/new_wires.tsv --lef LEF...
"""
import argparse
import json
import re
import sys
from collections import defaultdict

# Layers whose shapes the change may alter, and the layers on which windows may lie.
LOW_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
WINDOW_LAYERS = ("M2", "M3", "M4")
WINDOW_LENGTH = 200       # nm of segment given to a window
WINDOW_GAP = 48           # nm at each end of a window that its port leaves free in the scratch DEF, so
                          # that the port keeps the line-end spacing to the held rest of its segment
WINDOW_CLEAR = 50         # nm between a window and any other element of its wire on that layer


# LEF


def read_lef(paths):
    """Layer widths and directions, fixed vias' shapes, and cells' sizes and pin shapes (nm)."""
    layers, vias, macros = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2 and not lines[index].startswith(" "):
                name = words[1]
                info = {}
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    item = lines[index].split()
                    if item[:1] == ["TYPE"]:
                        info["type"] = item[1]
                    elif item[:1] == ["WIDTH"] and "width" not in info and len(item) >= 2:
                        info["width"] = round(float(item[1]) * 1000)
                    elif item[:1] == ["DIRECTION"]:
                        info["direction"] = item[1]
                    elif item[:1] == ["AREA"] and "area" not in info:
                        info["area"] = round(float(item[1]) * 1e6)
                    index += 1
                layers[name] = info
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    item = lines[index].replace(";", " ").split()
                    if item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"]:
                        x1, y1, x2, y2 = (round(float(v) * 1000) for v in item[1:5])
                        shapes.append((layer, (x1, y1, x2, y2)))
                    index += 1
                vias[name] = shapes
            elif words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                macro = {"size": None, "pins": {}}
                index += 1
                pin = None
                layer = None
                in_port = False
                while not lines[index].split()[:2] == ["END", name]:
                    item = lines[index].replace(";", " ").split()
                    if item[:1] == ["SIZE"]:
                        macro["size"] = (round(float(item[1]) * 1000), round(float(item[3]) * 1000))
                    elif item[:1] == ["PIN"]:
                        pin = item[1]
                        macro["pins"][pin] = []
                    elif item[:1] == ["PORT"] and pin:
                        in_port = True
                    elif item[:1] == ["END"] and len(item) == 1:
                        in_port = False
                    elif item[:1] == ["END"] and pin and item[1:2] == [pin]:
                        pin = None
                    elif item[:1] == ["LAYER"] and in_port:
                        layer = item[1]
                    elif item[:1] == ["RECT"] and in_port and pin:
                        x1, y1, x2, y2 = (round(float(v) * 1000) for v in item[1:5])
                        macro["pins"][pin].append((layer, (x1, y1, x2, y2)))
                    elif item[:1] == ["POLYGON"] and in_port and pin:
                        raise SystemExit(f"eco_wires: polygon pin {name}/{pin} is not read")
                    elif item[:1] == ["OBS"]:
                        pin = None
                        in_port = False
                    index += 1
                macros[name] = macro
            index += 1
    return layers, vias, macros


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    if orient == "N":
        return (ox + x1, oy + y1, ox + x2, oy + y2)
    if orient == "FS":
        return (ox + x1, oy + height - y2, ox + x2, oy + height - y1)
    if orient == "FN":
        return (ox + width - x2, oy + y1, ox + width - x1, oy + y2)
    if orient == "S":
        return (ox + width - x2, oy + height - y2, ox + width - x1, oy + height - y1)
    raise SystemExit(f"eco_wires: orientation {orient} is not handled")

# DEF


def unescape(name):
    return name.replace("\\", "")


def split_sections(path):
    """The DEF as a list of lines, with the line ranges of its sections."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
        if match:
            start = (match.group(1), index)
        elif start and line.strip() == f"END {start[0]}":
            sections[start[0]] = (start[1], index)
            start = None
    return lines, sections


def net_entries(lines, section):
    """Each net of a NETS section: name -> (first line, last line)."""
    first, last = section
    entries = {}
    index = first + 1
    while index < last:
        line = lines[index]
        if line.startswith("    - "):
            name = unescape(line.split()[1])
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            entries[name] = (index, end)
            index = end + 1
        else:
            index += 1
    return entries


def parse_entry(lines, span):
    """Head text (name, connections and attributes), connections and routing elements of a net."""
    first, last = span
    text = lines[first:last + 1]
    head, elements = [], []
    routing = False
    for line in text:
        body = line.strip()
        if body.startswith("+ ROUTED ") or body.startswith("+ FIXED ") or body.startswith("+ COVER "):
            if not body.startswith("+ ROUTED "):
                raise SystemExit(f"eco_wires: {body.split()[1]} wiring is not handled")
            routing = True
            body = body[len("+ ROUTED "):]
        elif routing and body.startswith("NEW "):
            body = body[len("NEW "):]
        elif routing:
            raise SystemExit(f"eco_wires: cannot read the routing line '{line}'")
        if routing:
            body = body.rstrip()
            if body.endswith(";"):
                body = body[:-1].rstrip()
            elements.append(body)
        else:
            head.append(line.rstrip())
    if not routing:
        head[-1] = head[-1].rstrip()
        if head[-1].endswith(";"):
            head[-1] = head[-1][:-1].rstrip()
    joined = " ".join(head)
    before_attributes = joined.split(" + ")[0]
    connections = re.findall(r"\( (\S+) (\S+) \)", before_attributes)
    return head, [(unescape(a), b) for a, b in connections], elements


ELEMENT = re.compile(r"^(M\d+)( TAPER)? \( (-?\d+) (-?\d+) \) (?:\( (\*|-?\d+) (\*|-?\d+) \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\S+))$")


def element_shapes(text, layers, vias):
    """The shapes of one routing element: a segment, a patch or a via, as (layer, rect) pairs."""
    match = ELEMENT.match(text)
    if not match:
        raise SystemExit(f"eco_wires: cannot read the routing element '{text}'")
    layer, taper, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if match.group(5) is not None:
        x2 = x if match.group(5) == "*" else int(match.group(5))
        y2 = y if match.group(6) == "*" else int(match.group(6))
        half = layers[layer]["width"] // 2
        rect = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
        return "segment", [(layer, rect)], {"layer": layer, "a": (x, y), "b": (x2, y2)}
    if match.group(7) is not None:
        dx1, dy1, dx2, dy2 = (int(match.group(i)) for i in range(7, 11))
        return "patch", [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))], {"layer": layer}
    via = match.group(11)
    if via not in vias:
        raise SystemExit(f"eco_wires: via {via} is not in the LEF or the DEF")
    shapes = [(vl, (x + r[0], y + r[1], x + r[2], y + r[3])) for vl, r in vias[via]]
    return "via", shapes, {"layer": layer, "via": via, "at": (x, y)}


def read_def_vias(lines, section, vias):
    """Vias of the DEF's VIAS section given as rectangles; rule-generated ones are not used by signal
    wires here and are left out, which an element naming one then reports."""
    if not section:
        return
    first, last = section
    for line in lines[first + 1:last]:
        body = line.strip()
        if not body.startswith("- ") or "+ RECT" not in body:
            continue
        name = body.split()[1]
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
        vias[name] = shapes


def read_components(lines, section, wanted):
    first, last = section
    found = {}
    for line in lines[first + 1:last]:
        body = line.strip()
        if not body.startswith("- "):
            continue
        words = body.split()
        name = unescape(words[1])
        if name not in wanted:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not match:
            raise SystemExit(f"eco_wires: component {name} has no place")
        found[name] = (words[2], (int(match.group(1)), int(match.group(2))), match.group(3))
    return found

# GEOMETRY


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def rect_distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx + dy


def shapes_touch(shapes_a, shapes_b):
    return any(la == lb and touch(ra, rb) for la, ra in shapes_a for lb, rb in shapes_b)


def is_low(shapes):
    return all(layer in LOW_LAYERS for layer, _ in shapes)


def components(nodes, adjacency, allowed):
    seen, groups = set(), []
    for node in nodes:
        if node in seen or node not in allowed:
            continue
        group, stack = [], [node]
        seen.add(node)
        while stack:
            current = stack.pop()
            group.append(current)
            for other in adjacency[current]:
                if other in allowed and other not in seen:
                    seen.add(other)
                    stack.append(other)
        groups.append(group)
    return groups


def bfs_path(adjacency, start, goals, allowed):
    previous = {start: None}
    queue = [start]
    for current in queue:
        if current in goals and current != start:
            path = []
            while current is not None:
                path.append(current)
                current = previous[current]
            return path
        for other in adjacency[current]:
            if other in allowed and other not in previous:
                previous[other] = current
                queue.append(other)
    return None


def union_area(rects):
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x1 and r[2] >= x2)
        covered, top = 0, None
        for lo, hi in spans:
            if top is None or lo > top:
                covered += hi - lo
                top = hi
            elif hi > top:
                covered += hi - top
                top = hi
        area += covered * (x2 - x1)
    return area


def restore_area(shapes, adjacency, keep, removed, cut_at_pins, layers):
    """Removed segments and patches that must come back so that every metal group on M2 to M4 that a
    removal touched keeps its layer's least area (nm2)."""
    restored = set()
    for layer in ("M2", "M3", "M4"):
        least = layers[layer].get("area", 0)
        if not least:
            continue
        changed = True
        while changed:
            changed = False
            current = keep | restored
            # Groups of kept shapes on this layer that touch a removed element on this layer.
            members = [e for e in current if any(l == layer for l, _ in shapes[e][1])]
            seen = set()
            for start in members:
                if start in seen:
                    continue
                group, stack = [], [start]
                seen.add(start)
                while stack:
                    e = stack.pop()
                    group.append(e)
                    for other in adjacency[e]:
                        if isinstance(other, tuple) or other in seen or other not in current:
                            continue
                        if shapes_touch([s for s in shapes[e][1] if s[0] == layer], [s for s in shapes[other][1] if s[0] == layer]):
                            seen.add(other)
                            stack.append(other)
                rects = [r for e in group for l, r in shapes[e][1] if l == layer]
                if union_area(rects) >= least:
                    continue
                near = [o for e in group for o in adjacency[e]
                        if not isinstance(o, tuple) and o in removed and o not in restored and o not in cut_at_pins
                        and shapes[o][0] != "via" and any(l == layer for l, _ in shapes[o][1])]
                if not near:
                    continue
                restored.add(near[0])
                changed = True
                break
    return restored


def element_ends(kind, element_rects, info, layers):
    """The places where an element meets others: a segment's two end squares on its layer, a via's
    pads on its two layers, a patch's rectangle."""
    if kind == "segment":
        layer = info["layer"]
        half = layers[layer]["width"] // 2
        return [[(layer, (x - half, y - half, x + half, y + half))] for x, y in (info["a"], info["b"])]
    if kind == "via":
        by_layer = defaultdict(list)
        for layer, rect in element_rects:
            if layer.startswith("M"):
                by_layer[layer].append((layer, rect))
        return list(by_layer.values())
    return [element_rects]


def anchors(kind, info):
    """The points at which an element joins others: a via's centre, a segment's ends."""
    if kind == "via":
        return [info["at"]]
    if kind == "segment":
        return [info["a"], info["b"]]
    return []


def dead_ends(shapes, keep, pin_rects, layers, protected=(), high=False):
    """Kept elements on M1 to M4 (above M4 with high) that lead nowhere: a segment with an end at which no other element
    joins it (at a via's centre or another segment's end) and no pin lies, a via with a pad that no
    other element or pin touches, a patch on nothing. The router writes its wires so, with every joint
    at such points."""
    found = []
    for element in keep:
        kind, element_rects, info = shapes[element]
        if element in protected or is_low(element_rects) == high:
            continue
        if kind == "segment":
            layer = info["layer"]
            half = layers[layer]["width"] // 2
            for x, y in (info["a"], info["b"]):
                square = [(layer, (x - half, y - half, x + half, y + half))]
                joined = shapes_touch(square, pin_rects)
                for other in keep:
                    if joined:
                        break
                    if other == element or shapes[other][0] == "patch":
                        continue
                    okind, orects, oinfo = shapes[other]
                    if not any(l == layer for l, _ in orects):
                        continue
                    joined = any(abs(px - x) <= 1 and abs(py - y) <= 1 for px, py in anchors(okind, oinfo))
                if not joined:
                    found.append(element)
                    break
            continue
        others = [(l, r) for e in keep if e != element and (kind == "patch" or shapes[e][0] != "patch")
                  for l, r in shapes[e][1]]
        for end in element_ends(kind, element_rects, info, layers):
            if not shapes_touch(end, others) and not shapes_touch(end, pin_rects):
                found.append(element)
                break
    return found


def split_at_joints(texts, layers, vias):
    """Splits each segment where another element meets it between its ends, so that every joint of
    the wire lies at an end of a segment, as the router writes its own wires."""
    shapes = [element_shapes(t, layers, vias) for t in texts]
    out, parents = [], []
    for index, text in enumerate(texts):
        kind, element_rects, info = shapes[index]
        if kind != "segment":
            out.append(text)
            parents.append(index)
            continue
        layer = info["layer"]
        (ax, ay), (bx, by) = info["a"], info["b"]
        horizontal = ay == by
        low, high = (min(ax, bx), max(ax, bx)) if horizontal else (min(ay, by), max(ay, by))
        rect = element_rects[0][1]
        cuts = set()
        for other, (okind, orects, oinfo) in enumerate(shapes):
            if other == index or okind == "patch":
                continue
            if not any(l == layer and touch(r, rect) for l, r in orects):
                continue
            points = [oinfo["at"]] if okind == "via" else [oinfo["a"], oinfo["b"]]
            for x, y in points:
                if not (rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]):
                    continue
                along = x if horizontal else y
                if low < along < high:
                    cuts.add(along)
        if not cuts:
            out.append(text)
            parents.append(index)
            continue
        marks = [low] + sorted(cuts) + [high]
        for start, end in zip(marks, marks[1:]):
            if horizontal:
                out.append(f"{layer} ( {start} {ay} ) ( {end} * )")
            else:
                out.append(f"{layer} ( {ax} {start} ) ( * {end} )")
            parents.append(index)
    return out, parents


def tidy(texts, layers, vias, pin_rects, first_routed):
    """The wire of a changed net after the splice: split at its joints, then rid of every free end on
    M1 to M4, element by element. Texts from first_routed on are the router's; a free end among them
    means a new connection that joins nothing, and stops the splice. Returns the texts and the count
    of elements taken away."""
    texts, parents = split_at_joints(texts, layers, vias)
    shapes = [element_shapes(t, layers, vias) for t in texts]
    keep = set(range(len(texts)))
    removed = 0
    while True:
        found = dead_ends(shapes, keep, pin_rects, layers)
        if not found:
            break
        for element in found:
            if parents[element] >= first_routed:
                raise SystemExit(f"eco_wires: the new wire {texts[element]} ends free")
        keep -= set(found)
        removed += len(found)
    return [texts[i] for i in sorted(keep)], removed

# PREPARE


def prepare(args):
    layers, vias, macros = read_lef(args.lef)
    base_lines, base_sections = split_sections(args.base)
    lines, sections = split_sections(args.edited)
    read_def_vias(lines, sections.get("VIAS"), vias)
    with open(args.nets) as handle:
        changed = [unescape(n.strip()) for n in handle if n.strip()]
    base_nets = net_entries(base_lines, base_sections["NETS"])
    nets = net_entries(lines, sections["NETS"])

    # The edit must leave every other net as it was, pins and wires.
    problems = []
    for name, span in nets.items():
        if name in changed:
            continue
        if name not in base_nets:
            problems.append(f"net {name} is new but not listed as changed")
            continue
        bspan = base_nets[name]
        if lines[span[0]:span[1] + 1] != base_lines[bspan[0]:bspan[1] + 1]:
            problems.append(f"net {name} differs from the base but is not listed as changed")
    for name in base_nets:
        if name not in nets:
            problems.append(f"net {name} of the base is gone")
    for name in changed:
        if name not in nets:
            problems.append(f"listed net {name} is not in the edited DEF")
    if problems:
        raise SystemExit("eco_wires: " + "; ".join(problems[:10]))

    # Pins and wires of the changed nets, old (base) and new (edited).
    new_pins, old_pins, wires, heads = {}, {}, {}, {}
    for name in changed:
        head, connections, elements = parse_entry(lines, nets[name])
        heads[name] = head
        new_pins[name] = [c for c in connections if c[0] != "PIN"]
        if any(c[0] == "PIN" for c in connections):
            raise SystemExit(f"eco_wires: changed net {name} has a port, which this step does not handle")
        if any("NONDEFAULTRULE" in h for h in head):
            raise SystemExit(f"eco_wires: changed net {name} has a non-default rule, which this step does not handle")
        if name in base_nets:
            bhead, bconnections, belements = parse_entry(base_lines, base_nets[name])
            if belements != elements:
                raise SystemExit(f"eco_wires: the edited DEF changed the wires of {name}; it must keep the base's")
            old_pins[name] = [c for c in bconnections if c[0] != "PIN"]
            wires[name] = elements
        else:
            old_pins[name] = []
            wires[name] = []
    pin_net = {}
    for name, pins in new_pins.items():
        for pin in pins:
            pin_net[pin] = name
    for name, pins in old_pins.items():
        for pin in pins:
            if pin not in pin_net:
                raise SystemExit(f"eco_wires: pin {pin[0]}/{pin[1]} of {name} left every changed net")

    instances = {pin[0] for pin in pin_net}
    placed = read_components(lines, sections["COMPONENTS"], instances)
    pin_shapes = {}
    for pin in pin_net:
        master, origin, orient = placed[pin[0]]
        macro = macros.get(master)
        if macro is None or pin[1] not in macro["pins"]:
            raise SystemExit(f"eco_wires: no LEF pin for {master}/{pin[1]}")
        pin_shapes[pin] = [(layer, place_rect(rect, origin, orient, macro["size"])) for layer, rect in macro["pins"][pin[1]]]

    def pin_box(pin):
        rects = [r for _, r in pin_shapes[pin]]
        return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))

    # Each old wire as a graph of elements and the pins that they touch.
    plan = {"changed": changed, "wires": {}, "links": [], "route_whole": [], "kept": {}}
    kept_by_net = defaultdict(list)       # new net -> list of (wire name, kept element indices)
    owner_of = {}
    report = []
    for wire_name in changed:
        elements = wires[wire_name]
        if not elements:
            continue
        shapes = [element_shapes(e, layers, vias) for e in elements]
        count = len(elements)
        adjacency = defaultdict(set)
        by_layer = defaultdict(list)
        for index, (_, element_rects, _) in enumerate(shapes):
            for layer, rect in element_rects:
                by_layer[layer].append((rect, index))
        for layer, items in by_layer.items():
            items.sort()
            for i in range(len(items)):
                for j in range(i + 1, len(items)):
                    if items[j][0][0] > items[i][0][2]:
                        break
                    if touch(items[i][0], items[j][0]) and items[i][1] != items[j][1]:
                        adjacency[items[i][1]].add(items[j][1])
                        adjacency[items[j][1]].add(items[i][1])
        pin_nodes = {}
        for pin in old_pins[wire_name]:
            node = ("pin", pin)
            pin_nodes[pin] = node
            for index, (_, element_rects, _) in enumerate(shapes):
                if shapes_touch(element_rects, pin_shapes[pin]):
                    adjacency[node].add(index)
                    adjacency[index].add(node)
            if not adjacency[node]:
                raise SystemExit(f"eco_wires: the base wire of {wire_name} does not reach {pin[0]}/{pin[1]}")
        every = list(range(count)) + list(pin_nodes.values())
        if len(components(every, adjacency, set(every))) != 1:
            raise SystemExit(f"eco_wires: the base wire of {wire_name} is not in one piece")

        # Owner: the new net that keeps this wire. The cost of a choice is the distance that new
        # connections would have to cover: from each pin that leaves the wire to the nearest other pin of
        # its new net, and from each of the owner's pins that the wire does not reach to the wire.
        touched = list(pin_nodes)
        candidates = sorted({pin_net[p] for p in touched})

        def wire_distance(pin):
            box = pin_box(pin)
            return min(rect_distance(box, r) for _, rs, _ in shapes for _, r in rs)

        def other_distance(pin, net):
            others = [p for p in new_pins[net] if p != pin and p not in touched]
            if not others:
                others = [p for p in new_pins[net] if p != pin]
            if not others:
                return 1e9
            box = pin_box(pin)
            return min(rect_distance(box, pin_box(o)) for o in others)

        costs = {}
        for candidate in candidates:
            cost = 0.0
            for pin in touched:
                if pin_net[pin] != candidate:
                    cost += other_distance(pin, pin_net[pin])
            for pin in new_pins[candidate]:
                if pin not in touched:
                    cost += wire_distance(pin)
            costs[candidate] = cost
        # The net with most pins on the wire keeps it; between equals, the one whose keeping costs least.
        on_wire = {c: sum(1 for p in touched if pin_net[p] == c) for c in candidates}
        owner = min(candidates, key=lambda c: (-on_wire[c], costs[c], c != wire_name, c))
        owner_of[wire_name] = owner
        own = [pin_nodes[p] for p in touched if pin_net[p] == owner]
        detached = [p for p in touched if pin_net[p] != owner]

        # The cut: each detached pin loses the elements on its pin. The branch that then ends in the
        # air is taken back from there, element by element on M1 to M4, up to a joint, a pin of the
        # owner's or a layer above M4; where the owner gains pins that must be joined to this wire, also
        # up to a segment with room for a window, which a new connection can then use.
        cut_at_pins = set()
        for pin in detached:
            for element in adjacency[pin_nodes[pin]]:
                if isinstance(element, tuple):
                    continue
                if not is_low(shapes[element][1]):
                    raise SystemExit(f"eco_wires: {pin[0]}/{pin[1]} joins the wire of {wire_name} above M4 "
                                     f"({elements[element]}), where this step may not cut")
                cut_at_pins.add(element)
        own_set = set(own)
        needs_links = any(p not in touched for p in new_pins[owner])
        keep = set(range(count)) - cut_at_pins
        # Never taken back: the paths that join the owner's pins on this wire.
        allowed = keep | own_set
        protected = set()
        for node in own[1:]:
            path = bfs_path(adjacency, own[0], {node}, allowed)
            if path is None:
                raise SystemExit(f"eco_wires: the cut of {wire_name} separates its owner's pins")
            protected.update(n for n in path if not isinstance(n, tuple))
        own_rects = [shape for pin in touched if pin_net[pin] == owner for shape in pin_shapes[pin]]
        while True:
            found = []
            for element in dead_ends(shapes, keep, own_rects, layers, protected):
                kind, _, info = shapes[element]
                if needs_links and kind == "segment" and info["layer"] in WINDOW_LAYERS:
                    order = sorted(keep)
                    if window_room({"shapes": [shapes[e] for e in order], "texts": [elements[e] for e in order]},
                                   order.index(element), layers):
                        continue
                found.append(element)
            if not found:
                break
            keep -= set(found)
        hanging = dead_ends(shapes, keep, own_rects, layers, protected, high=True)
        if hanging:
            raise SystemExit(f"eco_wires: the cut leaves {elements[hanging[0]]} of {wire_name} hanging above M4, "
                             f"which this step may not take away")
        removed = set(range(count)) - keep
        # Each metal group on M2 to M4 that a removal shortened keeps the layer's least area: removed
        # segments and patches next to it on its layer come back until it does.
        restored = restore_area(shapes, adjacency, keep, removed, cut_at_pins, layers)
        removed -= restored
        kept = [i for i in range(count) if i not in removed]
        # Check: no detached pin still touches the kept wire, and the owner's pins are still joined.
        kept_set = set(kept)
        for pin in detached:
            if any(n in kept_set for n in adjacency[pin_nodes[pin]]):
                raise SystemExit(f"eco_wires: {pin[0]}/{pin[1]} still touches the kept wire of {wire_name}")
        pieces = components(kept + own, adjacency, kept_set | set(own))
        plan["wires"][wire_name] = {
            "owner": owner, "costs": costs, "detached": [list(p) for p in detached],
            "removed": [elements[i] for i in sorted(removed)], "kept_count": len(kept), "pieces": len(pieces),
        }
        for piece in pieces:
            piece_elements = sorted(n for n in piece if not isinstance(n, tuple))
            piece_pins = [n[1] for n in piece if isinstance(n, tuple)]
            if not piece_elements:
                continue
            kept_by_net[owner].append({"wire": wire_name, "elements": piece_elements, "pins": piece_pins,
                                       "shapes": [shapes[i] for i in piece_elements],
                                       "texts": [elements[i] for i in piece_elements]})
        report.append(f"{wire_name}: owner {owner}, {len(removed)} elements cut "
                      f"({', '.join(sorted({l for i in removed for l, _ in shapes[i][1]}))}), "
                      f"{len(detached)} pins detached, {len(pieces)} kept pieces")

    # Islands of each new net and the links that join them.
    links = []
    route_whole = []
    scratch_conns = {n: list(new_pins[n]) for n in changed}
    scratch_routing = {n: [] for n in changed}
    windows_used = defaultdict(list)
    # A kept piece on M1 to M4 alone that has no segment with room for a window is routed again with
    # its net: the new wire can use none of it, and its layers change anyway.
    dropped = []
    for net in changed:
        pieces = kept_by_net.get(net, [])
        for piece in list(pieces):
            room = any(kind == "segment" and info["layer"] in WINDOW_LAYERS and window_room(piece, local, layers)
                       for local, (kind, _, info) in enumerate(piece["shapes"]))
            islands = len(pieces) + sum(1 for p in new_pins[net] if not any(p in q["pins"] for q in pieces))
            if islands > 1 and not room and all(is_low(rects) for _, rects, _ in piece["shapes"]):
                pieces.remove(piece)
                dropped.append({"net": net, "wire": piece["wire"], "elements": piece["texts"]})
                report.append(f"{net}: kept piece of {piece['wire']} ({len(piece['texts'])} elements, M1 to M4) "
                              f"has no room for a window and is routed again")
    plan["dropped"] = dropped
    for net in changed:
        islands = []
        covered = set()
        for piece in kept_by_net.get(net, []):
            islands.append(("wire", piece))
            covered.update(piece["pins"])
        for pin in new_pins[net]:
            if pin not in covered:
                islands.append(("pin", pin))
        wire_islands = [i for i in islands if i[0] == "wire"]
        if not wire_islands:
            if len(new_pins[net]) >= 2:
                route_whole.append(net)
            continue
        for island in wire_islands:
            scratch_routing[net].extend(island[1]["texts"])
        if len(islands) == 1:
            continue

        def candidates_of(island):
            if island[0] == "pin":
                return [("pin", pin_box(island[1]), None)]
            found = []
            piece = island[1]
            for local, (kind, element_rects, info) in enumerate(piece["shapes"]):
                if kind != "segment" or info["layer"] not in WINDOW_LAYERS:
                    continue
                room = window_room(piece, local, layers)
                if room:
                    found.append(("segment", room, local))
            return found

        def island_distance(a, b):
            best = None
            for ka, ra, ia in candidates_of(a):
                for kb, rb, ib in candidates_of(b):
                    d = rect_distance(ra, rb)
                    if best is None or d < best[0]:
                        best = (d, (ka, ra, ia), (kb, rb, ib))
            return best

        # Prim's tree over the islands.
        in_tree = [0]
        edges = []
        while len(in_tree) < len(islands):
            best = None
            for i in in_tree:
                for j in range(len(islands)):
                    if j in in_tree:
                        continue
                    found = island_distance(islands[i], islands[j])
                    if found is None:
                        continue
                    if best is None or found[0] < best[0][0]:
                        best = (found, i, j)
            if best is None:
                raise SystemExit(f"eco_wires: {net} has a kept wire without a segment on {', '.join(WINDOW_LAYERS)}")
            edges.append(best)
            in_tree.append(best[2])

        # A link for each tree edge; edges that share a pin island share the link.
        group_of = {}
        groups = []
        for found, i, j in edges:
            members = [k for k in (i, j) if islands[k][0] == "pin" and k in group_of]
            if members:
                group = group_of[members[0]]
                if len(members) == 2 and group_of[members[1]] is not group:
                    other = group_of[members[1]]
                    group["edges"].extend(other["edges"])
                    for key, value in list(group_of.items()):
                        if value is other:
                            group_of[key] = group
                    groups.remove(other)
            else:
                group = {"edges": []}
                groups.append(group)
            group["edges"].append((found, i, j))
            for k in (i, j):
                if islands[k][0] == "pin":
                    group_of[k] = group
        for group in groups:
            link = {"net": net, "name": f"eco_link_{len(links) + 1}", "pins": [], "windows": []}
            for (distance, end_a, end_b), i, j in group["edges"]:
                for k, end, other in ((i, end_a, end_b), (j, end_b, end_a)):
                    island = islands[k]
                    if island[0] == "pin":
                        if list(island[1]) not in link["pins"]:
                            link["pins"].append(list(island[1]))
                        continue
                    window = make_window(island[1], end[2], other[1], layers, windows_used[net])
                    if window is None:
                        raise SystemExit(f"eco_wires: no room for a window on {net}'s kept wire near {other[1]}")
                    windows_used[net].append(window)
                    link["windows"].append(window)
            links.append(link)
            for pin in link["pins"]:
                scratch_conns[net].remove(tuple(pin))
    # The edits' intent: a transition spare takes its net's loads, so the net's old wire must stay with
    # the spare's output; a hold spare sits in front of one pin, so the old wire stays with its net.
    if args.edits:
        with open(args.edits) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]
        for row in rows:
            kind, target, spare = row[0], row[1], row[2]
            if kind == "transition":
                want, wire = f"{spare}_y", target
            elif kind == "hold":
                inst, _, pin = target.rpartition("/")
                wire = next((n for n, ps in old_pins.items() if (inst, pin) in ps), None)
                want = wire
            else:
                raise SystemExit(f"eco_wires: edit kind {kind} is not known")
            if wire not in owner_of or owner_of[wire] != want:
                raise SystemExit(f"eco_wires: the {kind} edit with {spare} needs the old wire of {wire} kept by "
                                 f"{want}, not by {owner_of.get(wire)}")
        report.append(f"every edit's old wire kept by the net that it serves ({len(rows)} edits)")
    plan["links"] = links
    plan["route_whole"] = route_whole
    plan["kept"] = {net: [text for piece in pieces for text in piece["texts"]] for net, pieces in kept_by_net.items()}
    plan["report"] = report

    # Scratch DEF: windows carved out of the kept segments, links as nets with ports.
    carve = defaultdict(list)
    for link in links:
        for window in link["windows"]:
            carve[link["net"]].append(window)
    for net, windows in carve.items():
        texts = scratch_routing[net]
        for window in windows:
            index = texts.index(window["element"])
            texts[index:index + 1] = window["pieces"]
    out = []
    nets_first, nets_last = sections["NETS"]
    pins_first, pins_last = sections["PINS"]
    new_net_count = len(nets) + len(links)
    port_lines = []
    for link in links:
        for k, window in enumerate(link["windows"]):
            x1, y1, x2, y2 = window["port_rect"]
            window["port"] = f"{link['name']}_w{k + 1}"
            port_lines.append(f"    - {window['port']} + NET {link['name']} + DIRECTION INPUT + USE SIGNAL")
            port_lines.append(f"      + LAYER {window['layer']} ( 0 0 ) ( {x2 - x1} {y2 - y1} )")
            port_lines.append(f"      + FIXED ( {x1} {y1} ) N ;")
    pin_count = int(lines[pins_first].split()[1]) + sum(len(l["windows"]) for l in links)
    skip_until = -1
    for index, line in enumerate(lines):
        if index <= skip_until:
            continue
        if index == pins_first:
            out.append(f"PINS {pin_count} ;")
        elif index == pins_last:
            out.extend(port_lines)
            out.append(line)
        elif index == nets_first:
            out.append(f"NETS {new_net_count} ;")
        elif nets_first < index < nets_last and line.startswith("    - ") and unescape(line.split()[1]) in scratch_conns:
            name = unescape(line.split()[1])
            skip_until = nets[name][1]
            out.extend(write_entry(name, line.split()[1], scratch_conns[name], scratch_routing[name]))
        elif index == nets_last:
            for link in links:
                conns = [tuple(p) for p in link["pins"]] + [("PIN", w["port"]) for w in link["windows"]]
                out.extend(write_entry(link["name"], link["name"], conns, []))
            out.append(line)
        else:
            out.append(line)
    with open(f"{args.out}/scratch.def", "w") as handle:
        handle.write("\n".join(out))
    with open(f"{args.out}/route_nets.txt", "w") as handle:
        handle.write("\n".join([l["name"] for l in links] + route_whole) + "\n")
    for net in changed:
        plan.setdefault("escaped", {})[net] = lines[nets[net][0]].split()[1]
    with open(f"{args.out}/plan.json", "w") as handle:
        json.dump(plan, handle, indent=1)
    for line in report:
        print(line)
    for link in links:
        print(f"{link['name']} for {link['net']}: pins {', '.join('/'.join(p) for p in link['pins']) or '-'}, "
              f"windows {', '.join(w['layer'] + ' ' + str(w['rect']) for w in link['windows'])}")
    print(f"routed whole: {', '.join(route_whole) or '-'}")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_entry(name, written_name, connections, elements):
    words = [f"( {'PIN' if inst == 'PIN' else escape(inst)} {pin} )" for inst, pin in connections]
    lines = []
    line = f"    - {written_name}"
    for word in words:
        if len(line) + len(word) > 180:
            lines.append(line)
            line = "     "
        line += " " + word
    line += " + USE SIGNAL"
    lines.append(line)
    for k, element in enumerate(elements):
        lines.append(f"      {'+ ROUTED' if k == 0 else 'NEW'} {element}")
    lines[-1] += " ;"
    return lines


def segment_frame(piece, local, layers):
    kind, element_rects, info = piece["shapes"][local]
    layer = info["layer"]
    half = layers[layer]["width"] // 2
    (ax, ay), (bx, by) = info["a"], info["b"]
    horizontal = ay == by and ax != bx
    if not horizontal and ax != bx:
        return None
    low = min(ax, bx) if horizontal else min(ay, by)
    high = max(ax, bx) if horizontal else max(ay, by)
    across = ay if horizontal else ax
    blocked = []
    seg_rect = element_rects[0][1]
    for other_index, (_, rects, _) in enumerate(piece["shapes"]):
        if other_index == local:
            continue
        for other_layer, rect in rects:
            if other_layer == layer and touch(rect, seg_rect):
                if horizontal:
                    blocked.append((rect[0] - WINDOW_CLEAR, rect[2] + WINDOW_CLEAR))
                else:
                    blocked.append((rect[1] - WINDOW_CLEAR, rect[3] + WINDOW_CLEAR))
    return layer, half, horizontal, low, high, across, blocked


def window_starts(piece, local, layers):
    """Window starts along the segment's centre line that keep clear of its ends and of the other
    elements of its wire on the same layer."""
    frame = segment_frame(piece, local, layers)
    if frame is None:
        return frame, []
    layer, half, horizontal, low, high, across, blocked = frame
    # The rests of the segment either side of a window stand alone in the scratch DEF, so each keeps the
    # layer's least area there.
    rest = -(-layers[layer].get("area", 0) // (2 * half)) + 2 - half
    starts = []
    position = low + max(half + WINDOW_CLEAR, rest)
    while position <= high - max(half + WINDOW_CLEAR, rest) - WINDOW_LENGTH:
        a, b = position, position + WINDOW_LENGTH
        if all(b <= lo or a >= hi for lo, hi in blocked):
            starts.append(position)
        position += 2
    return frame, starts


def window_rect(frame, a):
    layer, half, horizontal, low, high, across, blocked = frame
    b = a + WINDOW_LENGTH
    if horizontal:
        return (a, across - half, b, across + half)
    return (across - half, a, across + half, b)


def window_room(piece, local, layers):
    """The rectangle that the possible windows of a segment cover, or None."""
    frame, starts = window_starts(piece, local, layers)
    if not starts:
        return None
    first, last = window_rect(frame, starts[0]), window_rect(frame, starts[-1])
    return (min(first[0], last[0]), min(first[1], last[1]), max(first[2], last[2]), max(first[3], last[3]))


def make_window(piece, local, target, layers, used):
    """A window on a kept segment near the target rectangle: its rectangle, and the segment's text
    split into the pieces either side of it."""
    for window in used:
        if window["element"] == piece["texts"][local]:
            return None
    frame, starts = window_starts(piece, local, layers)
    if not starts:
        return None
    layer, half, horizontal, low, high, across, blocked = frame
    best = min(starts, key=lambda a: rect_distance(window_rect(frame, a), target))
    a, b = best, best + WINDOW_LENGTH
    rect = window_rect(frame, a)
    if horizontal:
        pieces = [f"{layer} ( {low} {across} ) ( {a - half} * )", f"{layer} ( {b + half} {across} ) ( {high} * )"]
    else:
        pieces = [f"{layer} ( {across} {low} ) ( * {a - half} )", f"{layer} ( {across} {b + half} ) ( * {high} )"]
    if horizontal:
        port = (rect[0] + WINDOW_GAP, rect[1], rect[2] - WINDOW_GAP, rect[3])
    else:
        port = (rect[0], rect[1] + WINDOW_GAP, rect[2], rect[3] - WINDOW_GAP)
    return {"element": piece["texts"][local], "layer": layer, "rect": rect, "port_rect": port, "pieces": pieces}


# SPLICE


def splice(args):
    # Splice and tidy share the technology: it is read once here.
    global LAYER_INFO, VIA_INFO
    with open(args.plan) as handle:
        plan = json.load(handle)
    lines, sections = split_sections(args.edited)
    LAYER_INFO, VIA_INFO, macros = read_lef(args.lef)
    read_def_vias(lines, sections.get("VIAS"), VIA_INFO)
    nets = net_entries(lines, sections["NETS"])
    rlines, rsections = split_sections(args.routed)
    rnets = net_entries(rlines, rsections["NETS"])
    routing = defaultdict(list)
    for net, texts in plan["kept"].items():
        routing[net].extend(texts)
    lengths = []
    covered_drops = 0
    for link in plan["links"]:
        if link["name"] not in rnets:
            raise SystemExit(f"eco_wires: the routed DEF has no net {link['name']}")
        _, _, elements = parse_entry(rlines, rnets[link["name"]])
        if not elements:
            raise SystemExit(f"eco_wires: {link['name']} was not routed")
        # The router may draw wire inside the port, on the kept segment itself: such wire adds no
        # shape and is left out.
        kept_rects = [r for t in plan["kept"].get(link["net"], []) for r in element_shapes(t, LAYER_INFO, VIA_INFO)[1]]
        own = []
        for element in elements:
            kind, rects, _ = element_shapes(element, LAYER_INFO, VIA_INFO)
            if kind != "via" and all(any(l == kl and r[0] >= k[0] and r[1] >= k[1] and r[2] <= k[2] and r[3] <= k[3]
                                         for kl, k in kept_rects) for l, r in rects):
                covered_drops += 1
                continue
            own.append(element)
        routing[link["net"]].extend(own)
        lengths.append((link["name"], link["net"], wire_length(own)))
    for net in plan["route_whole"]:
        _, _, elements = parse_entry(rlines, rnets[net])
        if not elements:
            raise SystemExit(f"eco_wires: {net} was not routed")
        routing[net].extend(elements)
        lengths.append((net, net, wire_length(elements)))
    changed = set(plan["changed"])
    # Each changed net is split at its joints and rid of free ends: the stubs of its cuts and of its
    # windows beyond the new connections.
    layers, vias = LAYER_INFO, VIA_INFO
    pins = {}
    for name in changed:
        _, connections, _ = parse_entry(lines, nets[name])
        pins[name] = [c for c in connections if c[0] != "PIN"]
    placed = read_components(lines, sections["COMPONENTS"], {p[0] for ps in pins.values() for p in ps})
    tidied = 0
    spans = {}
    for name in changed:
        rects = []
        for inst, pin in pins[name]:
            master, origin, orient = placed[inst]
            macro = macros[master]
            rects.extend((l, place_rect(r, origin, orient, macro["size"])) for l, r in macro["pins"][pin])
        routing[name], count = tidy(routing.get(name, []), layers, vias, rects, len(plan["kept"].get(name, [])))
        tidied += count
        if name in plan["route_whole"] and rects:
            span = (max(r[2] for _, r in rects) - min(r[0] for _, r in rects)
                    + max(r[3] for _, r in rects) - min(r[1] for _, r in rects))
            spans[name] = span
    out = []
    skip_until = -1
    for index, line in enumerate(lines):
        if index <= skip_until:
            continue
        if line.startswith("    - ") and sections["NETS"][0] < index < sections["NETS"][1]:
            name = unescape(line.split()[1])
            if name in changed:
                head, connections, _ = parse_entry(lines, nets[name])
                skip_until = nets[name][1]
                out.extend(head)
                elements = routing.get(name, [])
                for k, element in enumerate(elements):
                    out.append(f"      {'+ ROUTED' if k == 0 else 'NEW'} {element}")
                out[-1] += " ;"
                continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    # A net routed whole that runs more than twice its pins' half-perimeter found its pins hemmed in.
    with open(args.lengths, "w") as handle:
        handle.write("route\tnet\tnew wire um\tpins' half-perimeter um\n")
        for name, net, length in lengths:
            span = f"{spans[net] / 1000:.3f}" if name == net and net in spans else "-"
            handle.write(f"{name}\t{net}\t{length / 1000:.3f}\t{span}\n")
            if name == net and net in spans and length > 2 * spans[net]:
                print(f"detour: {net} runs {length / 1000:.2f} um for {spans[net] / 1000:.2f} um of pin span")
    longest = max(lengths, key=lambda x: x[2]) if lengths else None
    print(f"wire of the new routes inside the kept segments, left out: {covered_drops} elements; "
          f"free ends taken away after the splice: {tidied} elements")
    print(f"spliced {len(changed)} changed nets, {len(lengths)} new routes, "
          f"{sum(l[2] for l in lengths) / 1000:.2f} um of new wire"
          + (f", longest {longest[2] / 1000:.2f} um ({longest[0]} of {longest[1]})" if longest else ""))


def wire_length(elements):
    total = 0
    for element in elements:
        match = ELEMENT.match(element)
        if match and match.group(5) is not None:
            x, y = int(match.group(3)), int(match.group(4))
            x2 = x if match.group(5) == "*" else int(match.group(5))
            y2 = y if match.group(6) == "*" else int(match.group(6))
            total += abs(x2 - x) + abs(y2 - y)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("--base", required=True)
    p.add_argument("--edited", required=True)
    p.add_argument("--nets", required=True)
    p.add_argument("--lef", required=True, nargs="+")
    p.add_argument("--out", required=True)
    p.add_argument("--edits", help="the edit stage's edits.tsv, whose intent the owners must follow")
    s = sub.add_parser("splice")
    s.add_argument("--edited", required=True)
    s.add_argument("--plan", required=True)
    s.add_argument("--routed", required=True)
    s.add_argument("--out", required=True)
    s.add_argument("--lengths", required=True)
    s.add_argument("--lef", required=True, nargs="+")
    args = parser.parse_args()
    {"prepare": prepare, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
