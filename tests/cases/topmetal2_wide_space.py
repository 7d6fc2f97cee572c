# Writes TopMetal2 lines for the check of the kit's rule TM2.bR (scripts/topmetal2_wide_space.py), each pair
# 200 um long. Two pairs break the rule and must each give one marker: two lines 10 um wide and 2 um apart, as
# the core rings were, and a line 4 um wide 2 um beside a line 10 um wide. Three pairs meet it and must give
# none: two lines 10 um wide and 5 um apart, two lines 4 um wide and 2 um apart, and two lines 10 um wide
# and 2 um apart whose run is 40 um.
# Run with: klayout -zz -r tests/cases/topmetal2_wide_space.py -rd output=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_wide_space")
topmetal2 = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(topmetal2).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))


# breaks the rule: two wide lines 2 um apart
line(0, 0, 200, 10)
line(0, 12, 200, 22)
# breaks the rule: a narrow line 2 um beside a wide one
line(0, 100, 200, 104)
line(0, 106, 200, 116)
# meets the rule: two wide lines 5 um apart
line(0, 200, 200, 210)
line(0, 215, 200, 225)
# meets the rule: two narrow lines 2 um apart
line(0, 300, 200, 304)
line(0, 306, 200, 310)
# meets the rule: two wide lines 2 um apart over a run of 40 um
line(0, 400, 200, 410)
line(160, 412, 360, 422)
layout.write(output)
