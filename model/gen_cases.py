#!/usr/bin/env python3
"""Generates the testbench cases in tests/cases from the reference model."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import msd_model as m

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def smooth_picture(rng):
    waves = []
    for _ in range(4):
        angle = rng.uniform(0, math.pi)
        period = rng.uniform(5.0, 28.0)
        waves.append((math.cos(angle) * 2 * math.pi / period, math.sin(angle) * 2 * math.pi / period,
                      rng.uniform(40, 140), rng.uniform(0, 2 * math.pi)))
    gx = rng.uniform(-1.5, 1.5)
    gy = rng.uniform(-1.5, 1.5)
    base = rng.uniform(380, 640)
    picture = []
    for y in range(m.WINDOW_ROWS):
        row = []
        for x in range(m.WINDOW_COLUMNS):
            value = base + gx * (x - 72) + gy * (y - 64) + rng.uniform(-6, 6)
            for fx, fy, amplitude, phase in waves:
                value += amplitude * math.cos(fx * x + fy * y + phase)
            row.append(max(0, min(m.SAMPLE_MAX, int(value))))
        picture.append(row)
    return picture


def edge_picture(rng):
    """Cells of 0 and 1023, so that every fractional phase rings past both clip limits."""
    width = rng.randint(3, 5)
    height = rng.randint(3, 5)
    shift_x = rng.randrange(width)
    shift_y = rng.randrange(height)
    return [[m.SAMPLE_MAX if ((x + shift_x) // width + (y + shift_y) // height) % 2 else 0
             for x in range(m.WINDOW_COLUMNS)] for y in range(m.WINDOW_ROWS)]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.shadow = m.Block()
        self.loads = []
        self.cands = []
        self.regs = []
        self.cus = []
        self.junk = None

    def junk_bits(self, bits):
        return self.rng.getrandbits(bits)

    def write_register(self, addr, data):
        self.regs.append((addr, data))
        self.shadow.write_register(addr, data)

    def load_rows(self, lx, picture, first_row, count):
        rows = picture[first_row:first_row + count]
        junk = (lambda: self.rng.getrandbits(8)) if self.junk else None
        for beat in m.encode_reference_load(lx, first_row, rows, junk):
            self.loads.append((0, beat))
        for r, row in enumerate(rows):
            self.shadow.windows[lx][first_row + r] = list(row)

    def load_window(self, lx, picture=None):
        picture = picture or smooth_picture(self.rng)
        self.load_rows(lx, picture, 0, m.WINDOW_ROWS)
        return picture

    def add_cu(self, cu, true_index, noise, source_candidate=None):
        """Source is the prediction of candidate true_index (or of source_candidate) plus noise."""
        source_candidate = source_candidate or cu.candidates[true_index]
        blocks = m.predict_candidate(cu, source_candidate, self.shadow.windows)
        if blocks is None:
            raise ValueError("%s: the true candidate of CU %d is out of range" % (self.name, cu.ident))
        samples = [[0] * cu.width for _ in range(cu.height)]
        columns = cu.width // 4
        for index, block in enumerate(blocks):
            for r in range(4):
                for c in range(4):
                    value = block[r][c] + self.rng.randint(-noise, noise)
                    samples[4 * (index // columns) + r][4 * (index % columns) + c] = \
                        max(0, min(m.SAMPLE_MAX, value))
        for beat in m.encode_source_load(cu.width, cu.height, samples):
            self.loads.append((1, beat))
        self.shadow.source_size = (cu.width, cu.height)
        self.shadow.source = [[samples[4 * (i // columns) + r][4 * (i % columns):4 * (i % columns) + 4]
                               for r in range(4)] for i in range(cu.subblocks())]
        self.cands.extend(m.encode_cu(cu, self.junk_bits if self.junk else None))
        word, costs = self.shadow.evaluate(cu)
        self.cus.append((cu, costs, word))
        return costs

    def write(self, directory):
        block = m.Block()
        for addr, data in self.regs:
            block.write_register(addr, data)
        results = block.run(self.loads, self.cands)
        words = [word for word, _, _ in results]
        if words != [word for _, _, word in self.cus]:
            raise ValueError("%s: decoded beats give other decisions" % self.name)
        write_hex(os.path.join(directory, self.name + ".load.hex"),
                  [(port << 128) | beat for port, beat in self.loads], 33)
        write_hex(os.path.join(directory, self.name + ".cand.hex"), self.cands, 32)
        write_hex(os.path.join(directory, self.name + ".dec.hex"), words, 16)
        write_hex(os.path.join(directory, self.name + ".reg.hex"),
                  [(addr << 32) | data for addr, data in self.regs], 12)
        return self.summary()

    def summary(self):
        subblocks = sum(cu.subblocks() * len(cu.candidates) for cu, _, _ in self.cus)
        skips = sum(1 for _, _, word in self.cus if (word >> 12) & 1)
        nones = sum(1 for _, _, word in self.cus if (word >> 13) & 1)
        ranges = sum(1 for _, costs, _ in self.cus for c in costs if c is None)
        cycles = len(self.loads)
        for cu, _, _ in self.cus:
            work = sum(cu.subblocks() * (12 if c.six_tap() else 15) * len(c.lists())
                       for c in cu.candidates)
            tiles = min(12, cu.subblocks())
            cycles += work // tiles + 45
        return {"name": self.name, "cus": len(self.cus), "subblocks": subblocks, "skip": skips,
                "none": nones, "out_of_range": ranges, "loads": len(self.loads),
                "cand_beats": len(self.cands), "cycles": cycles}


def write_hex(path, words, digits):
    with open(path, "w") as out:
        out.write("%0*x\n" % (digits, len(words)))
        for word in words:
            out.write("%0*x\n" % (digits, word))


# Candidate helpers

def random_field(rng, cu, base, spread):
    count = (cu.width // 8) * (cu.height // 8)
    return [(base[0] + rng.randint(-spread, spread), base[1] + rng.randint(-spread, spread))
            for _ in range(count)]


def perturb_field(rng, vectors, amount):
    result = []
    for x, y in vectors:
        angle = rng.uniform(0, 2 * math.pi)
        result.append((x + int(round(amount * math.cos(angle))), y + int(round(amount * math.sin(angle)))))
    return result


def temporal(pred, fields):
    return m.Candidate("temporal", pred, vectors=fields)


def affine(pred, six, control):
    return m.Candidate("affine", pred, six=six, control=control)


def translation(pred, vectors):
    return affine(pred, False, {lx: [vectors[lx], vectors[lx]] for lx in cand_lists(pred)})


def random_control(rng, cu, base, spread, six):
    points = [base]
    points.append((base[0] + rng.randint(-spread, spread), base[1] + rng.randint(-spread, spread)))
    points.append((base[0] + rng.randint(-spread, spread), base[1] + rng.randint(-spread, spread)))
    return points if six else points[:2]


def perturb_control(rng, points, amount):
    return [(x + rng.randint(-amount, amount), y + rng.randint(-amount, amount)) for x, y in points]


def random_candidate(rng, cu, pred, kind, base, spread=24):
    if kind == "temporal":
        return temporal(pred, {lx: random_field(rng, cu, base, spread) for lx in (0, 1) if pred & (1 << lx)})
    six = rng.random() < 0.5
    return affine(pred, six, {lx: random_control(rng, cu, base, spread, six)
                              for lx in (0, 1) if pred & (1 << lx)})


def perturb_candidate(rng, cand, amount):
    if cand.kind == "temporal":
        return temporal(cand.pred, {lx: perturb_field(rng, v, amount) for lx, v in cand.vectors.items()})
    return affine(cand.pred, cand.six, {lx: perturb_control(rng, p, amount)
                                        for lx, p in cand.control.items()})


def in_range(cu, cand, windows):
    return m.predict_candidate(cu, cand, windows) is not None


# Clipping of the weighted prediction

def clip_reach(cu, cand, windows):
    """For each subblock, whether a weighted sample falls below 0 and whether one
    rises above 1023 before clipping."""
    taps = m.filter_taps(cand.six_tap())
    vectors = cand.subblock_vectors(cu.width, cu.height)
    columns = cu.width // 4
    reach = []
    for index in range(cu.subblocks()):
        sx = index % columns
        sy = index // columns
        passes = []
        for lx in cand.lists():
            mv = vectors[lx][index]
            column, row = m.patch_origin(cu, sx, sy, mv, taps)
            if not m.patch_in_window(column, row, taps):
                return None
            block = m.interpolate(windows[lx], cu.left + 4 * sx + (mv[0] >> 4), cu.top + 4 * sy + (mv[1] >> 4),
                                  mv[0] & 15, mv[1] & 15, cand.six_tap())
            passes.append([v for row_values in block for v in row_values])
        if len(passes) == 2:
            values = [(a + b + (1 << (m.BI_SHIFT - 1))) >> m.BI_SHIFT for a, b in zip(*passes)]
        else:
            values = [(v + (1 << (m.UNI_SHIFT - 1))) >> m.UNI_SHIFT for v in passes[0]]
        reach.append((min(values) < 0, max(values) > m.SAMPLE_MAX))
    return reach


def clips_on_every_tile(cu, cand, windows):
    """Subblock n goes to tile (start + n) mod 12, so a candidate clips on every tile
    when each residue of n mod 12 has a subblock that clips at both limits."""
    reach = clip_reach(cu, cand, windows)
    if reach is None:
        return False
    both = [low and high for low, high in reach]
    return all(any(both[r::12]) for r in range(min(12, len(both))))


def decision_with_clip(case, cu, low, high):
    """Decision of the CU when the weighted prediction clips to other limit values."""
    def clip(value):
        return low if value < 0 else high if value > m.SAMPLE_MAX else value

    def uni(pred):
        return [[clip((v + (1 << (m.UNI_SHIFT - 1))) >> m.UNI_SHIFT) for v in row] for row in pred]

    def bi(pred0, pred1):
        return [[clip((a + b + (1 << (m.BI_SHIFT - 1))) >> m.BI_SHIFT) for a, b in zip(row0, row1)]
                for row0, row1 in zip(pred0, pred1)]

    saved = m.weight_uni, m.weight_bi
    m.weight_uni, m.weight_bi = uni, bi
    try:
        return case.shadow.evaluate(cu)[0]
    finally:
        m.weight_uni, m.weight_bi = saved


def edge_candidate(rng, cu, pred, kind, windows, spread):
    """A candidate that clips at both limits on every tile. A bi-predicted one
    uses nearly the same vectors in both lists, so the two passes ring together."""
    while True:
        base = (rng.randint(-spread, spread), rng.randint(-spread, spread))
        first = random_candidate(rng, cu, 1, kind, base, spread=spread)
        if kind == "temporal":
            vectors = {0: first.vectors[0], 1: perturb_field(rng, first.vectors[0], 2)}
            cand = temporal(pred, {lx: vectors[lx] for lx in cand_lists(pred)})
        else:
            control = {0: first.control[0], 1: perturb_control(rng, first.control[0], 1)}
            cand = affine(pred, first.six, {lx: control[lx] for lx in cand_lists(pred)})
        if clips_on_every_tile(cu, cand, windows):
            return cand


def cand_lists(pred):
    return [lx for lx in (0, 1) if pred & (1 << lx)]


def edge_cu(case, ident, width, height, left, top, pred, kind, noise, source_amount=0, spread=40):
    """A CU on an edge picture whose decision depends on both clip limits of the
    weighted prediction. With source_amount set, the source is predicted from a
    candidate outside the list, which gives large costs."""
    rng = case.rng
    cu = m.CodingUnit(width, height, rng.randint(0, 63), left, top, ident, [])
    windows = case.shadow.windows
    while True:
        truth = edge_candidate(rng, cu, pred, kind, windows, spread)
        count = rng.randint(2, 4)
        candidates = []
        while len(candidates) < count:
            other = perturb_candidate(rng, truth, rng.randint(3, 24))
            if clips_on_every_tile(cu, other, windows):
                candidates.append(other)
        if source_amount:
            source = perturb_candidate(rng, truth, source_amount)
            if not in_range(cu, source, windows):
                continue
            true_index = None
        else:
            source = None
            true_index = rng.randrange(count + 1)
            candidates.insert(true_index, truth)
        cu.candidates = candidates
        mark = len(case.loads), len(case.cands), len(case.cus)
        case.add_cu(cu, true_index, noise, source)
        word = case.cus[-1][2]
        if (decision_with_clip(case, cu, 512, m.SAMPLE_MAX) != word
                and decision_with_clip(case, cu, 0, 511) != word):
            return cu
        del case.loads[mark[0]:]
        del case.cands[mark[1]:]
        del case.cus[mark[2]:]


def random_cu(case, ident, width, height, left, top, count, preds, kinds, noise, qp=None,
              base_spread=64):
    """A CU whose candidates are perturbations of one true candidate."""
    rng = case.rng
    while True:
        base = (rng.randint(-base_spread, base_spread), rng.randint(-base_spread, base_spread))
        true_cand = random_candidate(rng, CUProxy(width, height), rng.choice(preds),
                                     rng.choice(kinds), base)
        cu = m.CodingUnit(width, height, rng.randint(0, 63) if qp is None else qp, left, top, ident, [])
        if in_range(cu, true_cand, case.shadow.windows):
            break
    true_index = rng.randrange(count)
    candidates = []
    for index in range(count):
        if index == true_index:
            candidates.append(true_cand)
            continue
        while True:
            if rng.random() < 0.5:
                cand = perturb_candidate(rng, true_cand, rng.randint(6, 40))
            else:
                b = (rng.randint(-base_spread, base_spread), rng.randint(-base_spread, base_spread))
                cand = random_candidate(rng, cu, rng.choice(preds), rng.choice(kinds), b)
            if in_range(cu, cand, case.shadow.windows):
                break
        candidates.append(cand)
    cu.candidates = candidates
    case.add_cu(cu, true_index, noise)
    return cu


class CUProxy:
    def __init__(self, width, height):
        self.width = width
        self.height = height


# Cases

def case_workload():
    case = Case("workload", 101)
    case.write_register(m.ADDR_CTRL, 0x2)
    rng = case.rng
    for ident in range(3):
        case.load_window(0)
        cu = m.CodingUnit(64, 64, 32, 40, 32, ident, [])
        for attempt in range(50):
            true_field = random_field(rng, cu, (rng.randint(-64, 64), rng.randint(-64, 64)), 48)
            errors = [56, 40, 26, 12]
            cands = [temporal(1, {0: perturb_field(rng, true_field, e)}) for e in errors]
            cands.append(temporal(1, {0: true_field}))
            cu.candidates = cands
            if not all(in_range(cu, c, case.shadow.windows) for c in cands):
                continue
            mark = len(case.loads), len(case.cands), len(case.cus)
            costs = case.add_cu(cu, 4, 6)
            if all(costs[k] > costs[k + 1] for k in range(4)):
                break
            del case.loads[mark[0]:]
            del case.cands[mark[1]:]
            del case.cus[mark[2]:]
        else:
            raise ValueError("workload: no decreasing cost order found")
    return case


def case_partial():
    case = Case("partial", 102)
    case.load_window(0)
    case.load_window(1)
    rng = case.rng
    for ident in range(24):
        random_cu(case, ident, 8, 8, rng.randint(12, 120), rng.randint(12, 104), rng.randint(3, 6),
                  [1, 2], ["affine", "temporal"], rng.choice([3, 16, 30]))
    return case


def case_idle():
    case = Case("idle", 103)
    picture = smooth_picture(case.rng)
    case.load_rows(0, picture, 24, 24)
    cu = m.CodingUnit(8, 8, 30, 60, 32, 0, [temporal(1, {0: [(20, -12)]})])
    case.add_cu(cu, 0, 3)
    return case


def find_affine(rng, width, height, six, bi, test, tries=60000):
    scale = 14 * max(width, height)
    for _ in range(tries):
        cp = [(rng.randint(-64, 64), rng.randint(-64, 64))]
        for _ in range(2):
            cp.append((cp[0][0] + rng.randint(-scale, scale), cp[0][1] + rng.randint(-scale, scale)))
        params = m.affine_parameters(cp, six, width, height)
        spread = m.affine_spread(*params[2:])
        if test(spread):
            return cp if six else cp[:2]
    return None


def case_affine_bi():
    case = Case("affine_bi", 104)
    case.load_window(0)
    case.load_window(1)
    rng = case.rng
    ident = 0

    # Fallback example: bi 4-parameter 16x16, (0,0) and (256,0) in both lists
    example = affine(3, False, {0: [(0, 0), (256, 0)], 1: [(0, 0), (256, 0)]})
    vectors, fallback = m.affine_vectors(example.control[0], False, 16, 16, True)
    assert fallback and vectors[0] == (128, 128)
    # A four-parameter model has equal horizontal and vertical products, so the
    # uni-prediction bounds can only be taken one at a time with six parameters.
    tests = [
        (True, (False, True), lambda s: s["wx4"] * s["hx4"] == 225),
        (True, (False, True), lambda s: 225 < s["wx4"] * s["hx4"] <= 256),
        (False, (False, True), lambda s: s["wxh"] * s["hxh"] == 165 and s["wxv"] * s["hxv"] <= 165),
        (False, (False,), lambda s: 165 < s["wxh"] * s["hxh"] <= 180),
        (False, (True,), lambda s: 165 < s["wxh"] * s["hxh"] <= 180 and s["wxv"] * s["hxv"] <= 165),
        (False, (True,), lambda s: s["wxv"] * s["hxv"] == 165 and s["wxh"] * s["hxh"] <= 165),
        (False, (True,), lambda s: 165 < s["wxv"] * s["hxv"] <= 180 and s["wxh"] * s["hxh"] <= 165),
    ]
    specials = [(16, 16, example), (16, 16, affine(1, False, {0: [(0, 0), (256, 0)]})),
                (16, 16, affine(1, False, {0: [(-8, 4), (120, 132)]})),
                (16, 16, affine(2, False, {1: [(-8, 4), (120, 196)]}))]
    # Bi bound reached through a negative vertical gradient: dVerX = -1536 and
    # dHorX = -8 give bxWX4 = bxHX4 = 15, and 32 more on |dVerX| would give 16.
    edge = [(8, 4), (7, -188)]
    specials.append((16, 16, affine(3, False, {0: edge, 1: edge})))
    for bi, models, test in tests:
        for six in models:
            width, height = rng.choice([(16, 16), (16, 8), (8, 16), (32, 16)])
            cp = {lx: find_affine(rng, width, height, six, bi, test) for lx in ((0, 1) if bi else (0,))}
            if None in cp.values():
                raise ValueError("affine_bi: no control points for a bound case (%dx%d, six %d, bi %d)"
                                 % (width, height, six, bi))
            if bi:
                cp[1] = cp[0] if rng.random() < 0.5 else cp[1]
            pred = 3 if bi else rng.choice([1, 2])
            specials.append((width, height, affine(pred, six, cp if bi else {pred - 1: cp[0]})))
    for width, height, cand in specials:
        left, top = 72 - width // 2, 64 - height // 2
        cu = m.CodingUnit(width, height, rng.randint(0, 20), left, top, ident, [])
        if not in_range(cu, cand, case.shadow.windows):
            raise ValueError("affine_bi: bound case of CU %d is out of range" % ident)
        others = []
        while len(others) < 2:
            other = perturb_candidate(rng, cand, 12)
            if in_range(cu, other, case.shadow.windows):
                others.append(other)
        cu.candidates = [others[0], cand, others[1]]
        case.add_cu(cu, 1, 8)

        # The fallback decision must show in the decision word
        flipped = affine(cand.pred, cand.six, cand.control)
        flipped.force_fallback = not list(cand.fallback(width, height).values())[0]
        cu_flipped = m.CodingUnit(width, height, cu.qp, left, top, ident, [others[0], flipped, others[1]])
        if case.shadow.evaluate(cu_flipped)[0] == case.cus[-1][2]:
            raise ValueError("affine_bi: the fallback of CU %d does not change its decision" % ident)
        ident += 1
    for _ in range(8):
        width, height = rng.choice([(8, 8), (16, 16), (32, 8), (8, 32), (16, 32)])
        random_cu(case, ident, width, height, 72 - width // 2, 64 - height // 2, rng.randint(2, 5),
                  [1, 2, 3], ["affine"], rng.choice([4, 24, 40]))
        ident += 1

    # Six-tap undershoot and overshoot on an edge picture, uni and bi
    picture = edge_picture(rng)
    for lx in (0, 1):
        case.load_rows(lx, picture, 32, 64)
    for pred, width, height in [(1, 16, 16), (2, 16, 32), (3, 32, 16), (3, 16, 16)]:
        edge_cu(case, ident, width, height, 72 - width // 2, 64 - height // 2, pred, "affine", 4)
        ident += 1
    return case


def case_sbtmvp_bi():
    case = Case("sbtmvp_bi", 105)
    case.load_window(0)
    case.load_window(1)
    rng = case.rng
    for ident in range(8):
        width, height = rng.choice([(8, 8), (16, 16), (32, 16), (16, 32), (32, 32), (64, 16)])
        random_cu(case, ident, width, height, 72 - width // 2, 64 - height // 2, rng.randint(2, 5),
                  [3, 3, 1, 2], ["temporal"], rng.choice([4, 24, 40]))

    # Eight-tap undershoot and overshoot on an edge picture, uni and bi
    picture = edge_picture(rng)
    for lx in (0, 1):
        case.load_rows(lx, picture, 32, 64)
    for ident, (pred, width, height) in enumerate([(1, 16, 16), (2, 32, 16), (3, 16, 16), (3, 16, 32)], 8):
        edge_cu(case, ident, width, height, 72 - width // 2, 64 - height // 2, pred, "temporal", 4)
    return case


def case_abort_skip():
    case = Case("abort_skip", 106)
    case.load_window(0)
    rng = case.rng
    case.write_register(m.ADDR_THRESHOLD + 4 * 10, 0)
    case.write_register(m.ADDR_THRESHOLD + 4 * 50, 100)
    ident = 0

    # Abort on the last subblocks: the last candidate differs only in its last 8x8
    for width in (64, 32):
        cu = m.CodingUnit(width, width, 10, 40, 32, ident, [])
        field = random_field(rng, cu, (rng.randint(-48, 48), rng.randint(-48, 48)), 24)
        late = list(field)
        late[-1] = (late[-1][0] + 70, late[-1][1] - 50)
        near = perturb_field(rng, field, 20)
        cu.candidates = [temporal(1, {0: near}), temporal(1, {0: field}), temporal(1, {0: late})]
        costs = case.add_cu(cu, 1, 6)
        assert costs[2] > costs[1]
        ident += 1

    # Skip on the last subblocks, with later candidates in flight
    cu = m.CodingUnit(64, 64, 50, 40, 32, ident, [])
    field = random_field(rng, cu, (rng.randint(-48, 48), rng.randint(-48, 48)), 24)
    cu.candidates = [temporal(1, {0: perturb_field(rng, field, 60)}), temporal(1, {0: field}),
                     temporal(1, {0: perturb_field(rng, field, 8)}), temporal(1, {0: field})]
    case.add_cu(cu, 1, 3)
    ident += 1

    for _ in range(8):
        random_cu(case, ident, 8, 8, rng.randint(12, 120), rng.randint(12, 104), rng.randint(4, 6),
                  [1], ["affine", "temporal"], rng.choice([2, 12]), qp=rng.choice([10, 30, 50]))
        ident += 1

    # Skip that rests on bit 16 of the threshold: candidate 1 (tag 1) of a 64x64
    # CU costs just under a threshold that is the next multiple of 65,536 above
    # its cost, an odd one, and candidate 0 costs at least the threshold. The
    # costs are found first and the noise is drawn again for the CU that is kept.
    qp = 33
    while True:
        cu = m.CodingUnit(64, 64, qp, 40, 32, ident, [])
        field = random_field(rng, cu, (rng.randint(-48, 48), rng.randint(-48, 48)), 24)
        cu.candidates = [temporal(1, {0: perturb_field(rng, field, 60)}), temporal(1, {0: field})]
        noise = rng.randint(60, 200)
        state = rng.getstate()
        mark = (len(case.loads), len(case.cands), len(case.cus))
        costs = case.add_cu(cu, 1, noise)
        del case.loads[mark[0]:]
        del case.cands[mark[1]:]
        del case.cus[mark[2]:]
        threshold = (costs[1] | 0xFFFF) + 1
        entry = threshold // cu.subblocks()
        if (threshold >> 16) & 1 and entry < 4096 and costs[1] < costs[0] and costs[0] >= threshold:
            break
    rng.setstate(state)
    case.write_register(m.ADDR_THRESHOLD + 4 * qp, entry)
    case.add_cu(cu, 1, noise)
    return case


def case_b2b_8x8():
    case = Case("b2b_8x8", 107)
    case.load_window(0)
    case.load_window(1)
    rng = case.rng
    for ident in range(16):
        random_cu(case, ident, 8, 8, rng.randint(12, 120), rng.randint(12, 104), rng.randint(4, 8),
                  [1, 2, 3], ["affine", "temporal"], rng.choice([3, 16, 30]))
    return case


def case_reload():
    case = Case("reload", 108)
    rng = case.rng
    pictures = [smooth_picture(rng), smooth_picture(rng)]
    case.load_rows(0, pictures[0], 30, 51)
    case.load_rows(1, pictures[1], 30, 51)
    plan = [(0, 50, 16), (1, 40, 21), (0, 55, 1), (None, 0, 0), (0, 30, 51), (1, 60, 12)]
    ident = 0
    random_cu(case, ident, 16, 16, 64, 48, 4, [1, 2, 3], ["affine", "temporal"], 6, base_spread=24)
    for lx, first, count in plan:
        ident += 1
        if lx is not None:
            fresh = smooth_picture(rng)
            case.load_rows(lx, fresh, first, count)
        width, height = rng.choice([(16, 16), (8, 8), (32, 16)])
        random_cu(case, ident, width, height, 56, 48, 4, [1, 2, 3], ["affine", "temporal"], 6,
                  base_spread=24)
    return case


def case_out_of_range():
    case = Case("out_of_range", 109)
    rng = case.rng
    for lx in (0, 1):
        picture = smooth_picture(rng)
        case.load_rows(lx, picture, 0, 24)
        case.load_rows(lx, picture, 104, 24)
    ident = 0

    def unit(left, top, vectors_list, pred=1, true_index=None, noise=4):
        nonlocal ident
        cu = m.CodingUnit(8, 8, 20, left, top, ident, [])
        cu.candidates = []
        for v in vectors_list:
            fields = {lx: [v] for lx in (0, 1) if pred & (1 << lx)}
            cu.candidates.append(temporal(pred, fields))
        if true_index is None:
            helper = temporal(pred, {lx: [(0, 0)] for lx in (0, 1) if pred & (1 << lx)})
            case.add_cu(cu, None, noise, helper)
        else:
            case.add_cu(cu, true_index, noise)
        ident += 1

    # Exact edges of an 8x8 CU, eight-tap: in range at column 0, out at -1
    unit(3, 10, [(-1, 0), (0, -16 * 8)])
    unit(3, 10, [(-1, 0), (15, 0), (0, 0)], true_index=1)
    unit(132, 10, [(16, 0), (15, 0)], true_index=1)
    unit(10, 3, [(0, -1), (0, 15)], true_index=1)
    unit(10, 116, [(0, 16), (0, 15)], true_index=1)
    unit(10, 116, [(0, 16), (16 * 40, 0), (0, -16 * 200)])
    unit(10, 10, [(0, 0), (-16 * 12, 0)], pred=3, true_index=0)

    # Affine six-tap edges: patch offset 2, size 9
    for left, top, cp_good, cp_bad in [(2, 10, (0, 0), (-1, 0)), (20, 2, (0, 15), (0, -1)),
                                       (133, 10, (15, 0), (16, 0)), (20, 117, (0, 15), (0, 16))]:
        cu = m.CodingUnit(8, 8, 20, left, top, ident, [])
        bad = affine(1, False, {0: [cp_bad, cp_bad]})
        good = affine(1, False, {0: [cp_good, cp_good]})
        cu.candidates = [bad, good, bad]
        case.add_cu(cu, 1, 4)
        ident += 1

    # Every candidate leaves the window only after some of its SADs have returned
    cu = m.CodingUnit(16, 16, 20, 121, 4, ident, [])
    still = [(0, 0)] * 4
    cu.candidates = [temporal(1, {0: [(0, 0), (0, 0), (0, 0), (64, 0)]}),
                     temporal(1, {0: [(0, 0), (64, 0), (0, 0), (0, 0)]}),
                     temporal(3, {0: still, 1: [(0, 0), (0, 0), (0, 0), (64, 0)]})]
    costs = case.add_cu(cu, None, 4, temporal(1, {0: still}))
    assert all(cost is None for cost in costs)

    # Vector limits
    # Each far vector below would land on the true candidate's vector if intake
    # or derivation wrapped it instead of saturating it. The far candidate then
    # comes first in the list with the same cost and takes the decision, so only
    # the clamps keep it out of range.
    far = 16 * 512
    near = 16 * 5 + 3
    unit(10, 10, [(near + far, 0), (near - far, 0), (near, 0)], true_index=2)
    unit(10, 4, [(0, near + far), (0, near - far), (0, near)], pred=3, true_index=2)

    for limit in (m.MV_MAX, m.MV_MIN):
        cu = m.CodingUnit(8, 8, 20, 10, 10, ident, [])
        centre = affine(1, False, {0: [(limit, limit), (limit, -limit if limit > 0 else m.MV_MAX)]})
        walk = affine(2, False, {1: [(limit, 0), (limit, -8 if limit > 0 else 8)]})
        wrapped = wrapped_vectors(centre, 8, 8)[0]
        good = affine(1, False, {0: [wrapped[0], wrapped[0]]})
        assert centre.fallback(8, 8) == {0: True} and walk.fallback(8, 8) == {1: False}
        assert all(v[0] in (m.MV_MAX, m.MV_MIN) for v in centre.subblock_vectors(8, 8)[0])
        assert any(v[0] in (m.MV_MAX, m.MV_MIN) for v in walk.subblock_vectors(8, 8)[1])
        assert len(set(wrapped)) == 1 and in_range(cu, good, case.shadow.windows)
        cu.candidates = [centre, walk, good]
        case.add_cu(cu, 2, 4)
        ident += 1
    return case


def wrapped_vectors(cand, width, height):
    """Subblock vectors of an affine candidate if derivation wrapped them to 18 bits."""
    saved = m.clip_mv
    m.clip_mv = lambda value: m.signed(value, 18)
    try:
        return cand.subblock_vectors(width, height)
    finally:
        m.clip_mv = saved


def case_mixed():
    case = Case("mixed", 110)
    case.junk = True
    rng = case.rng
    case.load_window(0)
    case.load_window(1)
    for q in rng.sample(range(64), 6):
        case.write_register(m.ADDR_THRESHOLD + 4 * q, rng.choice([0, 20, 60, 400, 4095]))
    for ident in range(14):
        choice = rng.random()
        if choice < 0.3:
            lx = rng.randint(0, 1)
            first = rng.randint(0, 100)
            case.load_rows(lx, smooth_picture(rng), first, rng.randint(1, 128 - first))
        width = rng.choice([8, 8, 16, 32])
        height = rng.choice([8, 8, 16, 32])
        random_cu(case, ident, width, height, rng.randint(8, 136 - width), rng.randint(8, 120 - height),
                  rng.randint(1, 6), [1, 2, 3], ["affine", "temporal"], rng.choice([2, 8, 24]),
                  base_spread=48)

    # The backpressure run fills the decision queue with the last six CUs, whose
    # sources come from no listed candidate, so that their costs are large
    picture = edge_picture(rng)
    case.load_window(0, picture)
    case.load_window(1, picture)
    shapes = [(32, 32, 1, "temporal"), (64, 64, 3, "temporal"), (16, 64, 2, "affine"),
              (64, 32, 1, "affine"), (16, 16, 3, "affine"), (32, 16, 2, "temporal")]
    for ident, (width, height, pred, kind) in enumerate(shapes, 14):
        edge_cu(case, ident, width, height, rng.randint(8, 136 - width), rng.randint(8, 120 - height), pred,
                kind, 8, source_amount=rng.randint(4, 40))
    return case


def case_skip_flush():
    case = Case("skip_flush", 111)
    case.load_window(0)
    case.load_window(1)
    rng = case.rng

    # We give the A CUs thresholds of a few units and leave the B CUs on the
    # reset values of QP 40 to 63, so a B that is handed its A's table entry
    # loses its skip. B's QP changes a cycle before it starts, because its header
    # is read while A still drains, and in a few pairs a register access of the
    # regs run falls in that cycle.
    qps = rng.sample(range(40), 4)
    for qp in qps:
        case.write_register(m.ADDR_THRESHOLD + 4 * qp, rng.randint(1, 12))

    # A start issued in the cycle of a skip must not hold its tag into the next
    # CU. Candidate 0 of each A is the source itself and skips while later
    # candidates dispatch, and the B behind it needs tag 3 again. Candidates 1
    # and 2 are mostly bi-predicted, which brings the start of candidate 3 within
    # a few dozen cycles of the skip. The spread of positions and vectors puts
    # that start in the skip's cycle in a few of the 120 pairs.
    ident = 0
    for _ in range(120):
        # A, skip on candidate 0
        cu = m.CodingUnit(16, 16, rng.choice(qps), rng.randint(30, 44), rng.randint(20, 24), ident & 0xFF, [])
        first = temporal(1, {0: random_field(rng, cu, (rng.randint(-32, 32), rng.randint(-32, 32)), 24)})
        cu.candidates = [first]
        while len(cu.candidates) < 16:
            pred = 3 if len(cu.candidates) < 3 and rng.random() < 0.8 else rng.choice([1, 2, 3])
            other = temporal(pred, {lx: perturb_field(rng, first.vectors[0], rng.randint(8, 96))
                                    for lx in cand_lists(pred)})
            if in_range(cu, other, case.shadow.windows):
                cu.candidates.append(other)
        case.add_cu(cu, 0, 0)
        ident += 1

        # B, translations and subblock-temporal candidates
        cu = m.CodingUnit(16, 16, rng.randint(40, 63), rng.randint(30, 44), rng.randint(20, 24), ident & 0xFF, [])
        base = (rng.randint(-48, 48), rng.randint(-48, 48))
        while len(cu.candidates) < 8:
            pred = rng.choice([1, 2, 3])
            if rng.random() < 0.5:
                cand = translation(pred, {lx: perturb_field(rng, [base], rng.randint(0, 96))[0]
                                          for lx in cand_lists(pred)})
            else:
                cand = temporal(pred, {lx: random_field(rng, cu, base, 64) for lx in cand_lists(pred)})
            if in_range(cu, cand, case.shadow.windows):
                cu.candidates.append(cand)
        case.add_cu(cu, rng.randrange(8), rng.choice([2, 8, 24]))
        ident += 1
    return case


CASES = [case_workload, case_partial, case_idle, case_affine_bi, case_sbtmvp_bi, case_abort_skip,
         case_b2b_8x8, case_reload, case_out_of_range, case_mixed,
         case_skip_flush]


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    summaries = []
    for build in CASES:
        summary = build().write(CASES_DIR)
        summaries.append(summary)
        print("%(name)-13s %(cus)3d CUs %(subblocks)6d subblocks %(skip)3d skip %(none)2d none "
              "%(out_of_range)3d out of range, %(loads)5d load beats, %(cand_beats)5d candidate beats, "
              "about %(cycles)d cycles" % summary)
    with open(os.path.join(CASES_DIR, "README.rst"), "w") as out:
        out.write("Testbench cases\n===============\n\n")
        out.write("The case files below are generated by ``python3 model/gen_cases.py`` and must\n"
                  "not be edited. Each case NAME has four files, each starting with a count of the words\n"
                  "that follow: NAME.load.hex (bit 128 selects the source port), NAME.cand.hex,\n"
                  "NAME.dec.hex (expected decisions) and NAME.reg.hex ({addr, data} register\n"
                  "writes after reset).\n\n")
        out.write("=============  ====  =========  ====  ====  ============\n")
        out.write("case           CUs   subblocks  skip  none  out of range\n")
        out.write("=============  ====  =========  ====  ====  ============\n")
        for s in summaries:
            out.write("%-13s  %4d  %9d  %4d  %4d  %12d\n" % (s["name"], s["cus"], s["subblocks"],
                                                           s["skip"], s["none"], s["out_of_range"]))
        out.write("=============  ====  =========  ====  ====  ============\n\n")
        out.write("Subblocks count every candidate evaluated in full, before early termination.\n")


if __name__ == "__main__":
    main()
