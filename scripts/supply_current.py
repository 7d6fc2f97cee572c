#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# the layout of OpenROAD's EM report, with locations in um and currents in A
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SUPPLY_PADS = {"VDD": ("sg13g2_IOPadVdd", "vdd"), "VSS": ("sg13g2_IOPadVss", "vss")}
TOLERANCE = 0.01
BIN = 20.0


class CheckError(Exception):
    pass


def numbers(tokens):
    return [float(token) for token in tokens if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", token)]


def transform(rect, orient, width, height):
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def read_lef(paths):
    layers = []
    vias = {}
    macros = {}
    for path in paths:
        context = None
        pin = None
        in_obs = False
        layer = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            keyword = tokens[0].upper()
            if context is None:
                if keyword == "LAYER" and len(tokens) == 2:
                    context = ("layer", tokens[1])
                    layers.append({"name": tokens[1], "type": None, "density": None})
                elif keyword == "VIA" and ";" not in tokens:
                    context = ("via", tokens[1])
                    vias[tokens[1]] = {"rects": defaultdict(list)}
                elif keyword == "MACRO":
                    context = ("macro", tokens[1])
                    macros[tokens[1]] = {"class": "", "size": None, "pins": defaultdict(list)}
                elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                    context = ("skip", tokens[1])
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    context = ("skip", keyword)
                continue
            kind, name = context
            if keyword == "END" and len(tokens) > 1 and tokens[1] == name:
                context = None
                continue
            if kind == "layer":
                if keyword == "TYPE":
                    layers[-1]["type"] = tokens[1]
                elif keyword == "DCCURRENTDENSITY":
                    if len(tokens) < 4 or tokens[1] != "AVERAGE" or tokens[3] != ";":
                        raise CheckError(f"{path}:{number}: DCCURRENTDENSITY of {name} is not a single value")
                    layers[-1]["density"] = float(tokens[2])
            elif kind == "via":
                if keyword == "LAYER":
                    layer = tokens[1]
                elif keyword == "RECT":
                    vias[name]["rects"][layer].append(tuple(numbers(tokens[1:])[-4:]))
            elif kind == "macro":
                macro = macros[name]
                if keyword == "CLASS":
                    macro["class"] = " ".join(t for t in tokens[1:] if t != ";")
                elif keyword == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif keyword == "PIN":
                    pin = tokens[1]
                elif keyword == "OBS":
                    in_obs = True
                elif keyword == "END" and len(tokens) == 1:
                    in_obs = False
                elif keyword == "END" and tokens[1] == pin:
                    pin = None
                elif keyword == "LAYER":
                    layer = tokens[1]
                elif keyword == "RECT" and pin and not in_obs:
                    macro["pins"][pin].append((layer, tuple(numbers(tokens[1:])[-4:])))
    if not layers:
        raise CheckError("no LAYER found in the LEF files")
    return layers, vias, macros


def statements(stream):
    text = []
    for line in stream:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(text)
            text = []


def split(text):
    return text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def read_def(path, nets, layers, lef_vias):
    cut_layers = {layer["name"] for layer in layers if layer["type"] == "CUT"}
    units = None
    die = None
    via_defs = {}
    components = {}
    wires = {net: [] for net in nets}
    placed_vias = {net: [] for net in nets}

    def via_from_def(tokens):
        rects = defaultdict(list)
        fields = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == "+":
                key = tokens[index + 1]
                if key == "RECT":
                    values = [float(t) for t in tokens[index + 3:index + 11] if t not in "()"]
                    rects[tokens[index + 2]].append(tuple(v / units for v in values))
                    index += 11
                    continue
                if key in ("POLYGON", "PATTERN"):
                    raise CheckError(f"{path}: via {tokens[1]} uses {key}, which this check does not read")
                values = []
                index += 2
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    values.append(tokens[index])
                    index += 1
                fields[key] = values
                continue
            index += 1
        if "VIARULE" in fields:
            cut_w, cut_h = (float(v) / units for v in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (float(v) / units for v in fields["CUTSPACING"])
            rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            enclosure = [float(v) / units for v in fields["ENCLOSURE"]]
            origin = [float(v) / units for v in fields.get("ORIGIN", ["0", "0"])]
            half_w = (cols * cut_w + (cols - 1) * space_x) / 2
            half_h = (rows * cut_h + (rows - 1) * space_y) / 2
            metal = {}
            for layer, grow_x, grow_y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                metal[layer] = (origin[0] - half_w - grow_x, origin[1] - half_h - grow_y,
                                origin[0] + half_w + grow_x, origin[1] + half_h + grow_y)
            return {"bottom": bottom, "top": top, "cut": cut, "cut_area": rows * cols * cut_w * cut_h,
                    "cuts": rows * cols, "metal": metal}
        return via_from_rects(tokens[1], rects)

    def via_from_rects(name, rects):
        cuts = [layer for layer in rects if layer in cut_layers]
        metals = [layer for layer in rects if layer not in cut_layers]
        if len(cuts) != 1 or len(metals) != 2:
            raise CheckError(f"via {name} does not join two metal layers through one cut layer")
        order = [layer["name"] for layer in layers]
        bottom, top = sorted(metals, key=order.index)
        metal = {layer: (min(r[0] for r in rects[layer]), min(r[1] for r in rects[layer]),
                         max(r[2] for r in rects[layer]), max(r[3] for r in rects[layer])) for layer in metals}
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects[cuts[0]])
        return {"bottom": bottom, "top": top, "cut": cuts[0], "cut_area": area, "cuts": len(rects[cuts[0]]),
                "metal": metal}

    def special_net(tokens):
        net = tokens[1]
        layer = None
        width = 0.0
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 3 if key == "SHIELD" else 2
                    layer, width = tokens[index], float(tokens[index + 1]) / units
                    last = None
                    index += 2
                elif key in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif key == "RECT":
                    values = [float(t) / units for t in tokens[index + 3:index + 11] if t not in "()"]
                    x0, y0, x1, y1 = values
                    wires[net].append((tokens[index + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                    index += 11
                elif key in ("POLYGON", "VIA"):
                    raise CheckError(f"{path}: net {net} has a {key}, which this check does not read")
                else:
                    layer = None
                    index += 2
            elif token == "NEW":
                layer, width = tokens[index + 1], float(tokens[index + 2]) / units
                last = None
                index += 3
            elif token == "(":
                end = tokens.index(")", index)
                if layer is not None:
                    values = tokens[index + 1:end]
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    if last is not None and width > 0:
                        if x != last[0] and y != last[1]:
                            raise CheckError(f"{path}: net {net} has a diagonal wire at ({x}, {y})")
                        half = width / 2
                        if y == last[1]:
                            rect = (min(x, last[0]), y - half, max(x, last[0]), y + half)
                        else:
                            rect = (x - half, min(y, last[1]), x + half, max(y, last[1]))
                        wires[net].append((layer, rect))
                    last = (x, y)
                index = end + 1
            elif token == "MASK":
                index += 2
            elif token == ";":
                break
            elif layer is None:
                index += 1
            elif last is not None:
                if token in via_defs:
                    via = via_defs[token]
                elif token in lef_vias:
                    via = via_from_rects(token, lef_vias[token]["rects"])
                    via_defs[token] = via
                else:
                    raise CheckError(f"{path}: net {net} places via {token}, which is defined nowhere")
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = tokens[index]
                    index += 1
                steps = [(0.0, 0.0)]
                if index < len(tokens) and tokens[index] == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = float(tokens[index + 5]) / units, float(tokens[index + 6]) / units
                    steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                for dx, dy in steps:
                    x, y = last[0] + dx, last[1] + dy
                    metal = {}
                    for shape, rect in via["metal"].items():
                        box = transform(rect, orient, 0.0, 0.0)
                        metal[shape] = (x + box[0], y + box[1], x + box[2], y + box[3])
                        wires[net].append((shape, metal[shape]))
                    placed_vias[net].append(dict(via, name=token, centre=(x, y), metal=metal))
                layer = via["top"] if layer == via["bottom"] else via["bottom"]
            else:
                raise CheckError(f"{path}: net {net} has the token {token}, which this check does not read")

    section = None
    with open(path) as stream:
        for text in statements(stream):
            head = text.split(None, 3)
            if not head:
                continue
            if head[0] == "END" and len(head) > 1 and head[1] == section:
                tokens = split(text)
                section = None
                tokens = tokens[2:]
                if not tokens:
                    continue
            elif section in ("NETS", "PINS") or section == "SPECIALNETS" and (len(head) < 2 or head[1] not in nets):
                continue
            else:
                tokens = split(text)
            if section is None:
                if tokens[0] == "UNITS":
                    units = float(tokens[3])
                elif tokens[0] == "DIEAREA":
                    values = [float(t) / units for t in tokens if re.fullmatch(r"-?\d+", t)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif tokens[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS", "GROUPS", "REGIONS",
                                   "BLOCKAGES", "FILLS", "NONDEFAULTRULES", "PINPROPERTIES", "SCANCHAINS"):
                    section = tokens[0]
                continue
            if tokens[0] != "-":
                continue
            if section == "VIAS":
                via_defs[tokens[1]] = via_from_def(tokens)
            elif section == "COMPONENTS" and "(" in tokens:
                where = tokens.index("(")
                components[tokens[1].replace("\\", "")] = {
                    "master": tokens[2],
                    "origin": (float(tokens[where + 1]) / units, float(tokens[where + 2]) / units),
                    "orient": tokens[where + 4],
                }
            elif section == "SPECIALNETS" and tokens[1] in nets:
                special_net(tokens)
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return die, components, wires, placed_vias


def bins(box):
    for i in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
        for j in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
            yield i, j


def index_boxes(items):
    table = defaultdict(list)
    for item in items:
        for key in bins(item[1]):
            table[key].append(item)
    return table


def inside(point, box, margin=TOLERANCE):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def segment_width(rects, start, end):
    # where shapes overlap, the widest counts, because together they carry at least that much
    if start == end:
        widths = [min(r[2] - r[0], r[3] - r[1]) for r in rects if inside(start, r)]
        return max(widths) if widths else None
    horizontal = abs(start[1] - end[1]) <= TOLERANCE
    if not horizontal and abs(start[0] - end[0]) > TOLERANCE:
        # a slanted link between two shapes, such as a ring and its corner via, takes the narrower end
        ends = [segment_width(rects, point, point) for point in (start, end)]
        return None if None in ends else min(ends)
    axis = 0 if horizontal else 1
    low, high = sorted((start[axis], end[axis]))
    across = start[1 - axis]
    covering = [r for r in rects
                if r[1 - axis] - TOLERANCE <= across <= r[3 - axis] + TOLERANCE
                and r[axis] - TOLERANCE <= high and r[2 + axis] + TOLERANCE >= low]
    edges = sorted({low, high} | {e for r in covering for e in (r[axis], r[2 + axis]) if low < e < high})
    narrowest = None
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        widths = [r[3 - axis] - r[1 - axis] for r in covering
                  if r[axis] - TOLERANCE <= middle <= r[2 + axis] + TOLERANCE]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def read_currents(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != CURRENT_COLUMNS:
            raise CheckError(f"{path}: columns {header} are not the recognised layout {CURRENT_COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(CURRENT_COLUMNS):
                raise CheckError(f"{path}:{number}: {len(row)} fields, not {len(CURRENT_COLUMNS)}")
            try:
                rows.append((row[0].strip(), (float(row[1]), float(row[2])),
                             row[3].strip(), (float(row[4]), float(row[5])), abs(float(row[6])) * 1000.0))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {row}")
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path, help="sign-off out folder holding ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--list", type=int, default=10, help="violations printed per net and layer")
    args = parser.parse_args()

    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL {message}")

    try:
        layers, lef_vias, macros = read_lef([args.tech_lef] + args.lef)
        density = {layer["name"]: layer["density"] for layer in layers}
        order = [layer["name"] for layer in layers]
        die, components, wires, placed_vias = read_def(args.def_file, args.nets, layers, lef_vias)
        currents = {net: read_currents(args.out / "ir" / f"{net}.current.csv") for net in args.nets}
    except (CheckError, OSError, StopIteration) as error:
        print(f"FAIL {error}")
        print("supply current: cannot run")
        return 1

    # cell outlines, inside which metal off the special wiring is the cell's own (pins of macros, pads and cells)
    outlines = []
    for name, component in components.items():
        macro = macros.get(component["master"])
        if macro is None or macro["size"] is None:
            continue
        width, height = macro["size"]
        box = transform((0.0, 0.0, width, height), component["orient"], width, height)
        x, y = component["origin"]
        component["box"] = (x + box[0], y + box[1], x + box[2], y + box[3])
        outlines.append((name, component["box"]))
    outline_index = index_boxes(outlines)

    def in_cell(point):
        return any(inside(point, box) for _, box in outline_index.get(
            (math.floor(point[0] / BIN), math.floor(point[1] / BIN)), []))

    for net in args.nets:
        if not wires[net]:
            fail(f"{net} has no special wiring in {args.def_file}")
            continue
        wire_index = {}
        for layer in {layer for layer, _ in wires[net]}:
            wire_index[layer] = index_boxes([(None, rect) for shape, rect in wires[net] if shape == layer])
        via_index = index_boxes([(number, box) for number, via in enumerate(placed_vias[net])
                                 for box in via["metal"].values()])

        judged = defaultdict(int)
        worst = {}
        over = defaultdict(list)
        own_metal = []
        unmatched = []
        unknown = set()
        via_current = defaultdict(float)

        for layer0, point0, layer1, point1, milliamps in currents[net]:
            if layer0 not in density or layer1 not in density:
                unknown.add(f"{layer0}-{layer1}")
                continue
            if layer0 == layer1:
                if density[layer0] is None:
                    unknown.add(layer0)
                    continue
                box = (min(point0[0], point1[0]), min(point0[1], point1[1]),
                       max(point0[0], point1[0]), max(point0[1], point1[1]))
                nearby = {rect for key in bins(box) for _, rect in wire_index.get(layer0, {}).get(key, [])}
                width = segment_width(nearby, point0, point1)
                if width is None:
                    (own_metal if in_cell(point0) and in_cell(point1) else unmatched).append(
                        (layer0, point0, point1, milliamps))
                    continue
                limit = density[layer0] * width
                judged[layer0] += 1
                if milliamps > limit:
                    over[layer0].append((milliamps / limit, f"segment {point0}-{point1}: {milliamps:.3f} mA "
                                         f"over {limit:.3f} mA ({width:.2f} um at {density[layer0]} mA/um)"))
                worst[layer0] = max(worst.get(layer0, 0.0), milliamps / limit)
                continue

            bottom, top = sorted((layer0, layer1), key=order.index)
            if order.index(top) - order.index(bottom) != 2:
                unknown.add(f"{layer0}-{layer1}")
                continue
            # the analysis joins a via to the nearest nodes of the two shapes, which may lie beside it,
            # so the via is the one of that pair of layers that meets the box spanned by the two nodes
            span = (min(point0[0], point1[0]) - TOLERANCE, min(point0[1], point1[1]) - TOLERANCE,
                    max(point0[0], point1[0]) + TOLERANCE, max(point0[1], point1[1]) + TOLERANCE)
            middle = ((point0[0] + point1[0]) / 2, (point0[1] + point1[1]) / 2)
            nearby = {number for key in bins(span) for number, _ in via_index.get(key, [])}
            candidates = [number for number in nearby
                          if placed_vias[net][number]["bottom"] == bottom and placed_vias[net][number]["top"] == top
                          and any(overlap(span, box) for box in placed_vias[net][number]["metal"].values())]
            if not candidates:
                (own_metal if in_cell(point0) and in_cell(point1) else unmatched).append(
                    (f"{bottom}-{top}", point0, point1, milliamps))
                continue

            def distance(number):
                centre = placed_vias[net][number]["centre"]
                return math.hypot(centre[0] - middle[0], centre[1] - middle[1])
            via_current[min(candidates, key=distance)] += milliamps

        # vias, per cut area as the LEF defines density on a cut layer
        for number, milliamps in via_current.items():
            via = placed_vias[net][number]
            cut = via["cut"]
            if density.get(cut) is None:
                unknown.add(cut)
                continue
            limit = density[cut] * via["cut_area"]
            judged[cut] += 1
            if milliamps > limit:
                centre = via["centre"]
                over[cut].append((milliamps / limit, f"via {via['name']} at ({centre[0]:.2f}, {centre[1]:.2f}): "
                                  f"{milliamps:.4f} mA over {limit:.4f} mA ({via['cuts']} cuts, "
                                  f"{via['cut_area']:.4f} um2 at {density[cut]} mA/um2)"))
            worst[cut] = max(worst.get(cut, 0.0), milliamps / limit)

        if unknown:
            fail(f"{net}: connections on {', '.join(sorted(unknown))}, which have no DC density "
                 f"or join layers that are not neighbours")
        for layer in sorted(judged, key=order.index):
            status = "FAIL" if over[layer] else "pass"
            print(f"{status} {net} {layer}: {judged[layer]} items, {len(over[layer])} over the limit, "
                  f"highest {100 * worst[layer]:.1f}% of it")
            if over[layer]:
                failures += 1
            for ratio, text in sorted(over[layer], reverse=True)[:args.list]:
                print(f"  {net} {layer} {text}")
        if not judged:
            fail(f"{net}: no segment or via of {net}.current.csv lies on the special wiring of {args.def_file}")
        if own_metal:
            counts = defaultdict(int)
            for item in own_metal:
                counts[item[0]] += 1
            print(f"note {net}: {len(own_metal)} connections lie off the special wiring inside cell outlines, on the "
                  f"cells' own metal, and are not judged (highest {max(item[3] for item in own_metal):.3f} mA; "
                  + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) + ")")
        if unmatched:
            counts = defaultdict(int)
            for item in unmatched:
                counts[item[0]] += 1
            fail(f"{net}: {len(unmatched)} connections lie on no special wire, via or cell outline ("
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) + ")")
            for layer, point0, point1, milliamps in sorted(unmatched, key=lambda item: -item[3])[:args.list]:
                print(f"  {net} {layer} {point0}-{point1}: {milliamps:.4f} mA")

        # supply pads
        # a pad's current reaches the grid through the ports of its supply pin in the core half of the cell,
        # and each port carries at most its width along the pad row times its layer's DC density
        # (sg13g2_IOPadVdd: 65 um of TopMetal2 at 16 mA/um, about 1 A); only ports that the special wiring
        # touches count, and the pad's current is all that crosses its outline, taken out to the die edge
        # so that feed points on the bond pad lie inside
        if net not in SUPPLY_PADS:
            continue
        master, pin = SUPPLY_PADS[net]
        if master not in macros or not macros[master]["pins"].get(pin):
            fail(f"{net}: {master} or its pin {pin} is not in the LEF files")
            continue
        width, height = macros[master]["size"]
        ports = [(layer, rect) for layer, rect in macros[master]["pins"][pin] if rect[1] >= height / 2]
        pads = {name: component for name, component in components.items() if component["master"] == master}
        if not pads:
            fail(f"{net}: no {master} in {args.def_file}")
        crossings = {}
        for name, component in pads.items():
            x0, y0, x1, y1 = component["box"]
            gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
            region = {"west": (die[0], y0, x1, y1), "east": (x0, y0, die[2], y1),
                      "south": (x0, die[1], x1, y1), "north": (x0, y0, x1, die[3])}[min(gaps, key=gaps.get)]
            crossings[name] = sum(milliamps for _, point0, _, point1, milliamps in currents[net]
                                  if inside(point0, region, 0.0) != inside(point1, region, 0.0))
        total = sum(crossings.values())
        for name, component in sorted(pads.items()):
            x, y = component["origin"]
            limit = 0.0
            used = []
            for layer, rect in ports:
                box = transform(rect, component["orient"], width, height)
                box = (x + box[0] - TOLERANCE, y + box[1] - TOLERANCE, x + box[2] + TOLERANCE, y + box[3] + TOLERANCE)
                nearby = {r for key in bins(box) for _, r in wire_index.get(layer, {}).get(key, [])}
                if density.get(layer) and any(overlap(box, r) for r in nearby):
                    limit += (rect[2] - rect[0]) * density[layer]
                    used.append(f"{rect[2] - rect[0]:.1f} um of {layer}")
            crossing = crossings[name]
            if not used:
                fail(f"{net} pad {name}: no special wire of {net} touches its {pin} pin in the core half of the pad")
            elif crossing < 0.01 * total or total == 0.0:
                fail(f"{net} pad {name}: {crossing:.3f} mA of the {total:.3f} mA through the {net} pads, "
                     f"so the analysis does not feed the grid through it")
            elif crossing > limit:
                fail(f"{net} pad {name}: {crossing:.2f} mA over {limit:.0f} mA ({', '.join(used)})")
            else:
                print(f"pass {net} pad {name}: {crossing:.2f} mA of {limit:.0f} mA ({', '.join(used)})")

    if failures:
        print(f"supply current: {failures} failures")
        return 1
    print(f"supply current: every segment, via and supply pad of {', '.join(args.nets)} is within its DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
