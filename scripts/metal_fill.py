import collections
import os
import re
import sys
import time

import pya


def stop(message):
    sys.stderr.write(f"metal_fill: {message}\n")
    sys.exit(1)


started = time.time()
source = globals().get("input")
target = globals().get("output")
if not source or not target:
    stop("usage: klayout -n sg13g2 -zz -r metal_fill.py -rd input=IN.gds -rd output=OUT.gds")
if not os.path.isfile(source):
    stop(f"no such file: {source}")
threads = min(4, int(globals().get("threads") or 4))

layout = pya.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    stop(f"{source} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
die_area = top.dbbox().area()


def um(value):
    return int(round(value / layout.dbu))


def layers(number, datatypes=(0,)):
    return [layout.layer(info) for info in layout.layer_infos()
            if info.layer == number and (datatypes is None or info.datatype in datatypes)]


def shape_count(indexes):
    return sum(1 for index in indexes for _ in top.begin_shapes_rec(index).each())


# die inside the seal ring
seal = pya.Region()
for index in layers(39):
    seal.insert(top.begin_shapes_rec(index))
seal.merge()
if seal.is_empty():
    stop(f"{source} has no seal ring (EdgeSeal 39/0): run sealring.py first")
inside = seal.holes().sized(-um(2.0))
if inside.is_empty():
    stop("the seal ring encloses no area")

existing_fill = sum(shape_count(layers(number, (22,))) for number in (1, 5, 8, 10, 30, 50, 67, 126, 134))
if existing_fill:
    stop(f"{source} already holds {existing_fill} fill shapes")

# keep-outs from the top cell's instances
# row cells (sg13g2_* under 10 um tall) bar only Activ and GatPoly fill, while macros, pads,
# I/O fillers, corners and bond pads bar every fill layer
row_pitch = um(3.78)
via_cell = re.compile(r"^(VIA|via)")
row_cells = pya.Region()
hard_cells = pya.Region()
row_masters = set()
hard_masters = set()
row_phases = collections.Counter()
for instance in top.each_inst():
    cell = instance.cell
    if via_cell.match(cell.name) or cell.name == "sealring":
        continue
    box = instance.bbox()
    if cell.name.startswith("sg13g2_") and cell.dbbox().height() < 10.0:
        row_masters.add(instance.cell_index)
        row_cells.insert(box)
        row_phases[pya.Box(0, 0, 1, row_pitch).transformed(instance.cplx_trans).bottom % row_pitch] += 1
        continue
    hard_masters.add(instance.cell_index)
    if cell.name.startswith("bondpad"):
        hard_cells.insert(box.enlarged(um(3.0), um(3.0)))
    else:
        hard_cells.insert(box.enlarged(um(1.0), um(1.0)))
row_cells.merge()
hard_cells.merge()
if hard_cells.is_empty():
    stop("no macro or pad instances found in the top cell")
if not row_phases:
    stop("no standard cell rows found in the top cell")
row_phase, on_grid = row_phases.most_common(1)[0]
if on_grid < 0.99 * sum(row_phases.values()):
    stop(f"only {on_grid} of {sum(row_phases.values())} row cells sit on one {row_pitch * layout.dbu} um row grid")
print(f"metal_fill: {top.name}, {row_cells.area() * layout.dbu ** 2:.0f} um2 of rows from "
      f"y = {row_phase * layout.dbu} um, {hard_cells.area() * layout.dbu ** 2:.0f} um2 of macros and pads")


def pattern(size, gap, step=None, origin=(0.0, 0.0), fitted=False):
    return {"size": size, "gap": gap, "step": step, "origin": origin, "fitted": fitted}


class Filler(pya.TileOutputReceiver):
    # each box sits in a footprint of its size plus the gap, and a later pattern fills what is left.
    # A raster pattern runs from one origin for the whole die, and each tile is filled with its
    # border but keeps only the boxes whose lower left corner it holds. A fitted pattern takes its
    # origin from each leftover polygon, which suits the channels between routes, and stays half a
    # gap inside its tile because the neighbouring tile would fit it differently.

    def __init__(self, patterns):
        self.scratch = pya.Layout()
        self.scratch.dbu = layout.dbu
        self.layer = self.scratch.layer(1, 0)
        self.patterns = []
        for item in patterns:
            width, height = item["size"]
            gap_x, gap_y = item["gap"]
            cell = self.scratch.create_cell("pattern")
            cell.shapes(self.layer).insert(pya.Box(0, 0, um(width), um(height)))
            footprint = pya.Box(-um(gap_x / 2), -um(gap_y / 2), um(width + gap_x / 2), um(height + gap_y / 2))
            step_x, step_y = item["step"] or (width + gap_x, height + gap_y)
            origin = None
            if not item["fitted"]:
                origin = pya.Point(um(item["origin"][0]) + footprint.left, um(item["origin"][1]) + footprint.bottom)
            self.patterns.append((cell, footprint, pya.Vector(um(step_x), 0), pya.Vector(0, um(step_y)), origin))
        self.boxes = []
        self.off_grid = 0

    def put(self, ix, iy, tile, free, dbu, clip):
        area = self.scratch.create_cell("area")
        for cell, footprint, row_step, column_step, origin in self.patterns:
            if origin is None:
                free = free & pya.Region(tile.enlarged(footprint.left, footprint.bottom))
            # polygons too small for any box come back apart from the rest of what is left
            remaining = pya.Region()
            untouched = pya.Region()
            area.fill_region(free, cell.cell_index(), footprint, row_step, column_step, origin,
                             remaining, pya.Vector(0, 0), untouched, pya.Box())
            free = remaining + untouched
        grid = um(0.005)
        for shape in area.begin_shapes_rec(self.layer).each():
            box = shape.shape().box.transformed(shape.trans())
            if not (tile.left <= box.left < tile.right and tile.bottom <= box.bottom < tile.top):
                continue
            # fitted boxes can follow a 45 degree corner of the seal ring off the drawing grid
            if (box.left % grid, box.bottom % grid, box.right % grid, box.top % grid) != (0, 0, 0, 0):
                self.off_grid += 1
                continue
            self.boxes.append(box)
        self.scratch.delete_cell(area.cell_index())


def fill(name, number, patterns, blocked, inputs, skipped):
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_origin(0.0, 0.0)
    border = 30.0
    processor.tile_border(border, border)
    processor.input("inside", inside)
    expression = blocked
    for key, layer_source in inputs.items():
        if isinstance(layer_source, pya.Region):
            processor.input(key, layer_source)
            continue
        names = []
        for position, index in enumerate(layer_source):
            # shapes inside keep-out cells change nothing and would only cost time
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(skipped))
            names.append(f"{key}{position}")
            processor.input(names[-1], shapes)
        if not names:
            names.append(key)
            processor.input(key, pya.Region())
        expression = expression.replace(f"{{{key}}}", "(" + " + ".join(names) + ")")
    receiver = Filler(patterns)
    processor.output("free", receiver)
    processor.queue(f"_output(free, (inside & _tile.sized({um(border)})) - ({expression}), false)")
    processor.execute(f"{name} fill")

    layer = layout.layer(number, 22)
    shapes = top.shapes(layer)
    for box in receiver.boxes:
        shapes.insert(box)
    covered = sum(box.area() for box in receiver.boxes) * layout.dbu ** 2
    print(f"metal_fill: {name:9s} {len(receiver.boxes):8d} boxes, {100 * covered / die_area:5.1f}% "
          f"of the die, {receiver.off_grid} off grid left out, {time.time() - started:4.0f} s")


keep = {"hard": hard_cells, "trans": layers(26), "nofill": layers(160)}

# metal fill
# boxes are 1 to 5 um wide (5 to 10 um on TopMetal) and at least 0.42 um (3 um) apart. Metal1 and
# Metal2 carry less routing than the layers above and get the denser patterns.
dense = [pattern((3.8, 3.8), (1.0, 1.0)), pattern((2.0, 2.0), (0.6, 0.6), fitted=True),
         pattern((1.0, 1.0), (0.5, 0.5), fitted=True)]
sparse = [pattern((3.6, 3.6), (1.4, 1.4)), pattern((1.6, 1.6), (0.8, 0.8), fitted=True)]

# Metal1 bars between the row rails
# the rails are 0.44 um wide on the row edges, so a 2.0 um bar 0.89 um above each edge keeps
# 0.67 um from both. Its footprint leaves 0.05 um of the free band on either side and still holds
# the 0.2 um that, with the next pattern's half gap, keeps 0.42 um where a bar lands outside a row.
rails = pattern((3.0, 2.0), (0.6, 0.4), step=(3.6, row_pitch * layout.dbu),
                origin=(0.0, row_phase * layout.dbu + 0.89))
metal_blocked = f"{{metal}}.sized({um(0.42)}) + hard + {{trans}}.sized({um(1.0)}) + {{nofill}}"
for name, number, patterns in (("Metal1", 8, dense[:1] + [rails] + dense[2:]), ("Metal2", 10, dense),
                               ("Metal3", 30, sparse), ("Metal4", 50, sparse), ("Metal5", 67, sparse)):
    fill(name, number, patterns, metal_blocked, dict(keep, metal=layers(number, None)), hard_masters)

# the kit's own TopMetal filler keeps 3.05 um rather than the rule's 3.0 to stay clear of rounding
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    fill(name, number, [pattern((10.0, 10.0), (3.05, 3.05)), pattern((5.0, 5.0), (3.05, 3.05))],
         f"{{metal}}.sized({um(3.05)}) + hard + {{trans}}.sized({um(4.9)}) + {{nofill}}",
         dict(keep, metal=layers(number, None)), hard_masters)

# Activ and GatPoly fill
# the rows carry filler cells with Activ and GatPoly of their own, so only the area outside the
# cell outlines is filled, 1.5 um clear of them (the widest front-end filler spacing). NWell is
# left out whole rather than filled 1 um inside its edge.
outlines = (row_cells + hard_cells).sized(um(1.5))
front = dict(keep, outlines=outlines, activ=layers(1, (0, 2, 20, 23)), gatpoly=layers(5, (0, 2, 23)),
             cont=layers(6), nwell=layers(31) + layers(32), pwellblock=layers(46, (21,)))
fill("Activ", 1, [pattern((3.8, 3.8), (1.2, 1.2)), pattern((1.6, 1.6), (0.8, 0.8))],
     f"outlines + {{activ}}.sized({um(0.42)}) + ({{gatpoly}} + {{cont}}).sized({um(1.1)})"
     f" + {{nwell}}.sized({um(1.0)}) + {{trans}}.sized({um(1.0)}) + {{pwellblock}}.sized({um(1.5)})",
     front, row_masters | hard_masters)

front.update(activfill=layers(1, (22,)), psd=layers(14), nsdblock=layers(7, (21,)), salblock=layers(28))
fill("GatPoly", 5, [pattern((1.4, 1.4), (1.0, 1.0))],
     f"outlines + ({{activ}} + {{activfill}} + {{gatpoly}} + {{cont}} + {{psd}} + {{nsdblock}} + {{salblock}}"
     f" + {{nwell}} + {{trans}}).sized({um(1.1)})",
     front, row_masters | hard_masters)

layout.write(target)
print(f"metal_fill: wrote {target} in {time.time() - started:.0f} s")
