# Writes the layouts that scripts/checks/metal_space.py is tried on; the GDS
# files are generated here at test time and are not committed.
#
#   klayout -b -r tests/cases/metal_space/make_cases.py -rd out=DIR
#
# bad.gds (cell metal_space_bad), one case every 5 um along x, 1 nm
# database unit:
#   x 0   M2: a wire's 18 nm end 16 nm from the side of a long wire (S.1)
#   x 5   M2: two long parallel wires 16 nm apart (S.1)
#   x 10  M2: a 16 nm notch in one polygon (S.1)
#   x 15  M3: two wires corner to corner, 10 nm by 10 nm, 14.1 nm (S.1)
#   x 20  M3: two wire ends 16 nm apart on one track (S.1 and S.4-5)
#   x 25  M2: two 18 nm wires on one track, ends 25 nm apart (S.4-5)
#   x 30  M2: the same, ends 20 nm apart (S.4-5)
#   x 35  M3: two 18 nm wires on one track, ends 25 nm apart (S.4-5)
#   x 40  M2: two 24 nm wide wires on one track, ends 30 nm apart (S.4-5)
#   x 45  M2: two 26 nm wide wires on one track, ends 28 nm apart; edges
#         over 24 nm are outside S.4-5, so this one is never reported
# good.gds (cell metal_space_good): the same shapes with the S.1 gaps at
#   18 nm (corner to corner 13 nm by 13 nm, 18.4 nm) and the wire ends of
#   x 20 to 40 at 31 nm.
# no_m3.gds (cell metal_space_no_m3): the bad M2 cases and no M3 at all,
#   which the check must refuse.
import os
import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)


def cases(cell, layout, gap, corner, ends, with_m3=True):
    m2 = layout.layer(*M2)
    m3 = layout.layer(*M3)
    add = lambda layer, x1, y1, x2, y2: cell.shapes(layer).insert(db.Box(x1, y1, x2, y2))

    def track(layer, x, width, end_gap):
        add(layer, x, 0, x + 500, width)
        add(layer, x + 500 + end_gap, 0, x + 1000, width)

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
    # wire ends on one track
    track(m2, 25000, 18, ends["A"])
    track(m2, 30000, 18, ends["B"])
    track(m2, 40000, 24, ends["F"])
    track(m2, 45000, 26, 28)
    if not with_m3:
        return
    # corner to corner
    x = 15000
    add(m3, x, 0, x + 500, 18)
    add(m3, x + 500 + corner, 18 + corner, x + 1000, 36 + corner)
    # two ends on one track
    track(m3, 20000, 18, ends["D"])
    track(m3, 35000, 18, ends["E"])


def write(path, name, gap, corner, ends, with_m3=True):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cases(cell, layout, gap, corner, ends, with_m3)
    layout.write(path)


BAD_ENDS = {"A": 25, "B": 20, "D": 16, "E": 25, "F": 30}
GOOD_ENDS = {key: 31 for key in BAD_ENDS}
os.makedirs(out, exist_ok=True)  # noqa: F821 (given by klayout -rd out=DIR)
write(os.path.join(out, "bad.gds"), "metal_space_bad", 16, 10, BAD_ENDS)  # noqa: F821
write(os.path.join(out, "good.gds"), "metal_space_good", 18, 13, GOOD_ENDS)  # noqa: F821
write(os.path.join(out, "no_m3.gds"), "metal_space_no_m3", 16, 10, BAD_ENDS, with_m3=False)  # noqa: F821
