# The kit's recommended rule TM2.bR on a GDS: beside a TopMetal2 line wider than 5.0 um, other TopMetal2 keeps
# 5.0 um wherever the two run side by side for more than 50.0 um.
# The kit's deck codes the rule as a separation between TopMetal2 and its wide parts, which finds a narrow
# line beside a wide one but not two wide lines, whose own wide parts lie on their edges. This check takes the
# rule as written: every TopMetal2 space or notch under 5.0 um with a projection over 50.0 um, kept where
# either of its two edges lies on a wide part's edge.
# Run with: klayout -zz -r scripts/topmetal2_wide_space.py -rd input=FILE.gds [-rd top=CELL] [-rd report=FILE]
# It prints one line per marker and PASS or FAIL, and exits 1 on any marker or when it cannot run.
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)


def fail(message):
    print(f"FAIL TM2.bR: {message}")
    sys.exit(1)


def main():
    path = globals().get("input")
    if not path:
        fail("no input GDS given (-rd input=FILE)")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # the reader raises RuntimeError with the reason
        fail(f"cannot read {path}: {error}")
    top_name = globals().get("top")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with -rd top=CELL")
        top = tops[0]
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {path}")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 shape under {top.name}")

    half = round(WIDTH_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    markers = []
    for pair in pairs.each():
        on_wide = any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second))
        if on_wide:
            markers.append(pair)
    lines = []
    for pair in markers:
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        lines.append(f"MARKER TM2.bR space {pair.distance() * dbu:.2f} um over {run:.2f} um at "
                     f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}) in {top.name}")
    report = globals().get("report")
    if report:
        with open(report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    for line in lines:
        print(line)
    print(f"checked {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"{pairs.count()} spaces under {SPACE_UM} um with a run over {RUN_UM} um")
    if markers:
        fail(f"{len(markers)} markers in {top.name}")
    print(f"PASS TM2.bR: no TopMetal2 space under {SPACE_UM} um beside a line wider than {WIDTH_UM} um "
          f"over a run of more than {RUN_UM} um in {top.name}")


main()
