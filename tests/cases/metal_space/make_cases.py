# Writes the layouts that scripts/checks/metal_space.py is tried on; the GDS
# files are generated here at test time and are not committed.
#
#   klayout -b -r tests/cases/metal_space/make_cases.py -rd out=DIR
#
# bad.gds (cell metal_space_bad), one case every 5 um along x, each with one
# gap under 18 nm:
#   x 0   M2: a wire's 18 nm end 16 nm from the side of a long wire
#   x 5   M2: two long parallel wires 16 nm apart
#   x 10  M2: a 16 nm notch in one polygon
#   x 15  M3: two wires corner to corner, 10 nm by 10 nm (14.1 nm)
#   x 20  M3: two wire ends 16 nm apart on one track
# good.gds (cell metal_space_good): the same shapes with gaps of 18 nm
#   (corner to corner 13 nm by 13 nm, 18.4 nm).
# no_m3.gds (cell metal_space_no_m3): the bad M2 cases and no M3 at all,
#   which the check must refuse.
import os
import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)


def cases(cell, layout, gap, corner, with_m3=True):
    m2 = layout.layer(*M2)
    m3 = layout.layer(*M3)
    add = lambda layer, x1, y1, x2, y2: cell.shapes(layer).insert(db.Box(x1, y1, x2, y2))
    # end to side
    add(m2, 0, 0, 2000, 18)
    add(m2, 500, 18 + gap, 518, 500)
    # long parallel wires
    x = 5000
    add(m2, x, 0, x + 2000, 18)
    add(m2, x, 18 + gap, x + 2000, 36 + gap)
    # notch
    x = 10000
    notch = db.Region(db.Box(x, 0, x + 300, 300)) - db.Region(db.Box(x + 150 - gap // 2, 100, x + 150 + gap - gap // 2, 300))
    cell.shapes(m2).insert(notch)
    if not with_m3:
        return
    # corner to corner
    x = 15000
    add(m3, x, 0, x + 500, 18)
    add(m3, x + 500 + corner, 18 + corner, x + 1000, 36 + corner)
    # two ends on one track
    x = 20000
    add(m3, x, 0, x + 500, 18)
    add(m3, x + 500 + gap, 0, x + 1000, 18)


def write(path, name, gap, corner, with_m3=True):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cases(cell, layout, gap, corner, with_m3)
    layout.write(path)


os.makedirs(out, exist_ok=True)  # noqa: F821 (given by klayout -rd out=DIR)
write(os.path.join(out, "bad.gds"), "metal_space_bad", 16, 10)  # noqa: F821
write(os.path.join(out, "good.gds"), "metal_space_good", 18, 13)  # noqa: F821
write(os.path.join(out, "no_m3.gds"), "metal_space_no_m3", 16, 10, with_m3=False)  # noqa: F821
