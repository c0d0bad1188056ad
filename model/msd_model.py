"""Bit-exact reference model of the Lobaye-MSD merge candidate evaluation."""

WINDOW_COLUMNS = 144
WINDOW_ROWS = 128
SAMPLE_MAX = 1023
MV_MIN = -(1 << 17)
MV_MAX = (1 << 17) - 1

# Luma filter fL[p] of H.266 clause 8.5.6.3.2, taps at offsets -3 to +4
LUMA_FILTER_8TAP = [
    [0, 0, 0, 64, 0, 0, 0, 0],
    [0, 1, -3, 63, 4, -2, 1, 0],
    [-1, 2, -5, 62, 8, -3, 1, 0],
    [-1, 3, -8, 60, 13, -4, 1, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 52, 26, -8, 3, -1],
    [-1, 3, -9, 47, 31, -10, 4, -1],
    [-1, 4, -11, 45, 34, -10, 4, -1],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [-1, 4, -10, 34, 45, -11, 4, -1],
    [-1, 4, -10, 31, 47, -9, 3, -1],
    [-1, 3, -8, 26, 52, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
    [0, 1, -4, 13, 60, -8, 3, -1],
    [0, 1, -3, 8, 62, -5, 2, -1],
    [0, 1, -2, 4, 63, -3, 1, 0],
]

# Affine 4x4 luma filter of H.266 clause 8.5.6.3.2, taps at offsets -2 to +3
# (the outer two taps of its eight-tap form are 0)
LUMA_FILTER_6TAP = [
    [0, 0, 64, 0, 0, 0],
    [1, -3, 63, 4, -2, 1],
    [1, -5, 62, 8, -3, 1],
    [2, -8, 60, 13, -4, 1],
    [3, -10, 58, 17, -5, 1],
    [3, -11, 52, 26, -8, 2],
    [2, -9, 47, 31, -10, 3],
    [3, -11, 45, 34, -10, 3],
    [3, -11, 40, 40, -11, 3],
    [3, -10, 34, 45, -11, 3],
    [3, -10, 31, 47, -9, 2],
    [2, -8, 26, 52, -11, 3],
    [1, -5, 17, 58, -10, 3],
    [1, -4, 13, 60, -8, 2],
    [1, -3, 8, 62, -5, 1],
    [1, -2, 4, 63, -3, 1],
]

# Shifts for 10-bit samples
SHIFT1 = 2
SHIFT2 = 6
SHIFT3 = 4
UNI_SHIFT = 4
BI_SHIFT = 5

PRED_L0 = 1
PRED_L1 = 2
PRED_BI = 3

# Register map
ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_THRESHOLD = 0x0100
ID_VALUE = 0x4D534401
CTRL_RESET = 0x00000003
CTRL_MASK = 0x00000103


def default_threshold(qp):
    return 4 * (qp + 4)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def log2(value):
    return value.bit_length() - 1


def filter_taps(six_tap):
    return 6 if six_tap else 8


# Affine derivation, H.266 clause 8.5.5.9

def round_mv(value, shift=7):
    """Rounding of H.266 clause 8.5.2.14 with leftShift 0."""
    return (value + (1 << (shift - 1)) - (1 if value >= 0 else 0)) >> shift


def clip_mv(value):
    return max(MV_MIN, min(MV_MAX, value))


def affine_parameters(control, six, width, height):
    (x0, y0), (x1, y1) = control[0], control[1]
    d_hor_x = (x1 - x0) << (7 - log2(width))
    d_ver_x = (y1 - y0) << (7 - log2(width))
    if six:
        x2, y2 = control[2]
        d_hor_y = (x2 - x0) << (7 - log2(height))
        d_ver_y = (y2 - y0) << (7 - log2(height))
    else:
        d_hor_y = -d_ver_x
        d_ver_y = d_hor_x
    return x0 << 7, y0 << 7, d_hor_x, d_ver_x, d_hor_y, d_ver_y


def affine_spread(d_hor_x, d_ver_x, d_hor_y, d_ver_y):
    """bxWX4, bxHX4, bxWXh, bxHXh, bxWXv, bxHXv of H.266 clause 8.5.5.9."""
    a = 4 * (2048 + d_hor_x)
    b = 4 * d_hor_y
    c = 4 * d_ver_x
    d = 4 * (2048 + d_ver_y)
    max_w4 = max(0, a, b, a + b)
    min_w4 = min(0, a, b, a + b)
    max_h4 = max(0, c, d, c + d)
    min_h4 = min(0, c, d, c + d)
    return {
        "wx4": ((max_w4 - min_w4) >> 11) + 9,
        "hx4": ((max_h4 - min_h4) >> 11) + 9,
        "wxh": ((max(0, a) - min(0, a)) >> 11) + 9,
        "hxh": ((max(0, c) - min(0, c)) >> 11) + 9,
        "wxv": ((max(0, b) - min(0, b)) >> 11) + 9,
        "hxv": ((max(0, d) - min(0, d)) >> 11) + 9,
    }


def affine_fallback(params, bi):
    spread = affine_spread(*params[2:])
    if bi:
        return spread["wx4"] * spread["hx4"] > 225
    return spread["wxh"] * spread["hxh"] > 165 or spread["wxv"] * spread["hxv"] > 165


def affine_vectors(control, six, width, height, bi, force_fallback=None):
    params = affine_parameters(control, six, width, height)
    scale_hor, scale_ver, d_hor_x, d_ver_x, d_hor_y, d_ver_y = params
    fallback = affine_fallback(params, bi) if force_fallback is None else force_fallback
    vectors = []
    for sy in range(height // 4):
        for sx in range(width // 4):
            if fallback:
                x_pos = width >> 1
                y_pos = height >> 1
            else:
                x_pos = 2 + (sx << 2)
                y_pos = 2 + (sy << 2)
            mvx = scale_hor + d_hor_x * x_pos + d_hor_y * y_pos
            mvy = scale_ver + d_ver_x * x_pos + d_ver_y * y_pos
            vectors.append((clip_mv(round_mv(mvx)), clip_mv(round_mv(mvy))))
    return vectors, fallback


def temporal_vectors(field_vectors, width, height):
    columns = width // 8
    vectors = []
    for sy in range(height // 4):
        for sx in range(width // 4):
            vectors.append(field_vectors[(sy // 2) * columns + sx // 2])
    return vectors


# Candidates and coding units

class Candidate:
    """An affine candidate (control[list] = 2 or 3 points) or a subblock-temporal one
    (vectors[list] = one vector per 8x8 subblock)."""

    def __init__(self, kind, pred, six=False, control=None, vectors=None):
        self.kind = kind
        self.pred = pred
        self.six = six
        self.control = control or {}
        self.vectors = vectors or {}
        self.force_fallback = None

    def lists(self):
        return [lx for lx in (0, 1) if self.pred & (1 << lx)]

    def six_tap(self):
        return self.kind == "affine"

    def subblock_vectors(self, width, height):
        result = {}
        for lx in self.lists():
            if self.kind == "affine":
                result[lx], _ = affine_vectors(self.control[lx], self.six, width, height,
                                               self.pred == PRED_BI, self.force_fallback)
            else:
                result[lx] = temporal_vectors(self.vectors[lx], width, height)
        return result

    def fallback(self, width, height):
        if self.kind != "affine":
            return {}
        return {lx: affine_vectors(self.control[lx], self.six, width, height,
                                   self.pred == PRED_BI)[1] for lx in self.lists()}


class CodingUnit:
    def __init__(self, width, height, qp, left, top, ident, candidates):
        self.width = width
        self.height = height
        self.qp = qp
        self.left = left
        self.top = top
        self.ident = ident
        self.candidates = candidates

    def subblocks(self):
        return (self.width // 4) * (self.height // 4)


# Patch, interpolation, weighting and SAD

def patch_origin(cu, sx, sy, mv, taps):
    column = cu.left + 4 * sx + (mv[0] >> 4) - (taps // 2 - 1)
    row = cu.top + 4 * sy + (mv[1] >> 4) - (taps // 2 - 1)
    return column, row


def patch_in_window(column, row, taps):
    size = 4 + taps - 1
    return (column >= 0 and row >= 0 and column + size <= WINDOW_COLUMNS
            and row + size <= WINDOW_ROWS)


def sample(plane, row, column):
    value = plane[row][column]
    if value is None:
        raise ValueError("window row %d column %d read before it was loaded" % (row, column))
    return value


def interpolate(plane, x_int, y_int, fx, fy, six_tap):
    """Luma sample interpolation of H.266 clause 8.5.6.3.2 for one 4x4 block at
    integer position (x_int, y_int), giving the 14-bit intermediate samples."""
    coeffs = LUMA_FILTER_6TAP if six_tap else LUMA_FILTER_8TAP
    first = -2 if six_tap else -3
    taps = len(coeffs[0])
    out = [[0] * 4 for _ in range(4)]
    for j in range(4):
        for i in range(4):
            x = x_int + i
            y = y_int + j
            if fx == 0 and fy == 0:
                out[j][i] = sample(plane, y, x) << SHIFT3
            elif fy == 0:
                total = sum(coeffs[fx][k] * sample(plane, y, x + first + k) for k in range(taps))
                out[j][i] = total >> SHIFT1
            elif fx == 0:
                total = sum(coeffs[fy][k] * sample(plane, y + first + k, x) for k in range(taps))
                out[j][i] = total >> SHIFT1
            else:
                temp = []
                for n in range(taps):
                    total = sum(coeffs[fx][k] * sample(plane, y + first + n, x + first + k)
                                for k in range(taps))
                    temp.append(total >> SHIFT1)
                total = sum(coeffs[fy][k] * temp[k] for k in range(taps))
                out[j][i] = total >> SHIFT2
    return out


def interpolate_two_pass(plane, x_int, y_int, fx, fy, six_tap):
    """Horizontal then vertical pass for every phase, with phase 0 as the single
    tap 64. This is bit-exact to interpolate() for 10-bit samples."""
    coeffs = LUMA_FILTER_6TAP if six_tap else LUMA_FILTER_8TAP
    first = -2 if six_tap else -3
    taps = len(coeffs[0])
    horizontal = []
    for n in range(4 + taps - 1):
        y = y_int + first + n
        horizontal.append([sum(coeffs[fx][k] * sample(plane, y, x_int + i + first + k)
                               for k in range(taps)) >> SHIFT1 for i in range(4)])
    return [[sum(coeffs[fy][k] * horizontal[j + k][i] for k in range(taps)) >> SHIFT2
             for i in range(4)] for j in range(4)]


def weight_uni(pred):
    return [[max(0, min(SAMPLE_MAX, (v + (1 << (UNI_SHIFT - 1))) >> UNI_SHIFT)) for v in row]
            for row in pred]


def weight_bi(pred0, pred1):
    return [[max(0, min(SAMPLE_MAX, (a + b + (1 << (BI_SHIFT - 1))) >> BI_SHIFT))
             for a, b in zip(row0, row1)] for row0, row1 in zip(pred0, pred1)]


def sad4x4(pred, source):
    return sum(abs(p - s) for prow, srow in zip(pred, source) for p, s in zip(prow, srow))


def predict_candidate(cu, cand, windows):
    """Prediction of every 4x4 subblock in raster order, or None when a patch
    leaves the window."""
    taps = filter_taps(cand.six_tap())
    vectors = cand.subblock_vectors(cu.width, cu.height)
    columns = cu.width // 4
    blocks = []
    for index in range(cu.subblocks()):
        sx = index % columns
        sy = index // columns
        passes = []
        for lx in cand.lists():
            mv = vectors[lx][index]
            column, row = patch_origin(cu, sx, sy, mv, taps)
            if not patch_in_window(column, row, taps):
                return None
            passes.append(interpolate(windows[lx], cu.left + 4 * sx + (mv[0] >> 4),
                                      cu.top + 4 * sy + (mv[1] >> 4), mv[0] & 15, mv[1] & 15,
                                      cand.six_tap()))
        if len(passes) == 2:
            blocks.append(weight_bi(passes[0], passes[1]))
        else:
            blocks.append(weight_uni(passes[0]))
    return blocks


def candidate_cost(cu, cand, windows, source_blocks):
    blocks = predict_candidate(cu, cand, windows)
    if blocks is None:
        return None
    return sum(sad4x4(p, s) for p, s in zip(blocks, source_blocks))


# Decision

def decide(costs, skip_enable, threshold):
    """Outcome of full evaluation in list order: (index, skip, none, cost)."""
    if skip_enable:
        for index, cost in enumerate(costs):
            if cost is not None and cost < threshold:
                return index, True, False, cost
    best = None
    for index, cost in enumerate(costs):
        if cost is not None and (best is None or cost < costs[best]):
            best = index
    if best is None:
        return 0, False, True, 0
    return best, False, False, costs[best]


def decision_word(ident, index, skip, none, cost):
    return (ident & 0xFF) | (index << 8) | (int(skip) << 12) | (int(none) << 13) | (cost << 16)


# Beat formats

def width_code(size):
    return log2(size // 8)


def encode_reference_load(lx, first_row, rows, junk=None):
    beats = [lx | (first_row << 8) | ((len(rows) - 1) << 16)]
    for row in rows:
        for bank in range(12):
            beat = 0
            for i in range(12):
                beat |= row[12 * bank + i] << (10 * i)
            if junk is not None:
                beat |= junk() << 120
            beats.append(beat)
    return beats


def encode_source_load(width, height, samples):
    beats = [width_code(width) | (width_code(height) << 2)]
    for by in range(height // 4):
        for bx in range(width // 4):
            for half in range(2):
                beat = 0
                for r in range(2):
                    for c in range(4):
                        beat |= samples[4 * by + 2 * half + r][4 * bx + c] << (10 * (4 * r + c))
                beats.append(beat)
    return beats


def pack_vector(mv):
    return (mv[0] & 0x3FFFF) | ((mv[1] & 0x3FFFF) << 18)


def encode_cu(cu, junk=None):
    beats = [width_code(cu.width) | (width_code(cu.height) << 2) | (cu.qp << 4)
             | ((len(cu.candidates) - 1) << 10) | (cu.left << 14) | (cu.top << 22)
             | (cu.ident << 32)]
    for cand in cu.candidates:
        if cand.kind == "affine":
            lists = cand.lists()
            for number, lx in enumerate(lists):
                points = cand.control[lx]
                beat = (1 + number) << 125
                for p, mv in enumerate(points[:3 if cand.six else 2]):
                    beat |= pack_vector(mv) << (36 * p)
                if not cand.six and junk is not None:
                    beat |= junk(36) << 72
                if number == 0:
                    beat |= (int(cand.six) << 108) | (cand.pred << 109)
                elif junk is not None:
                    beat |= junk(17) << 108
                beats.append(beat)
        else:
            beats.append((3 << 125) | cand.pred)
            count = (cu.width // 8) * (cu.height // 8)
            for index in range(count):
                beat = 4 << 125
                for lx in (0, 1):
                    if lx in cand.vectors:
                        beat |= pack_vector(cand.vectors[lx][index]) << (36 * lx)
                    elif junk is not None:
                        beat |= junk(36) << (36 * lx)
                beats.append(beat)
    return beats


def unpack_vector(word, low):
    return signed(field(word, low, 18), 18), signed(field(word, low + 18, 18), 18)


class Block:
    """Transaction model of msd_top: register writes, load beats and candidate
    beats in, decision words out."""

    def __init__(self):
        self.ctrl = CTRL_RESET
        self.threshold = [default_threshold(q) for q in range(64)]
        self.windows = [[[None] * WINDOW_COLUMNS for _ in range(WINDOW_ROWS)] for _ in range(2)]
        self.source = None
        self.source_size = None
        self.load = None

    def write_register(self, addr, data):
        addr &= 0xFFFC
        if addr == ADDR_CTRL:
            self.ctrl = data & CTRL_MASK
        elif ADDR_THRESHOLD <= addr < ADDR_THRESHOLD + 256:
            self.threshold[(addr - ADDR_THRESHOLD) >> 2] = data & 0xFFF

    def read_register(self, addr):
        addr &= 0xFFFC
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.ctrl
        if ADDR_THRESHOLD <= addr < ADDR_THRESHOLD + 256:
            return self.threshold[(addr - ADDR_THRESHOLD) >> 2]
        return 0

    def load_beat(self, port, beat):
        """Take one load beat; True when it ends a source load."""
        if self.load is None:
            if port == 0:
                rows = field(beat, 16, 7) + 1
                self.load = {"port": 0, "list": field(beat, 0, 1), "row": field(beat, 8, 7),
                             "left": rows * 12, "bank": 0}
            else:
                width = 8 << field(beat, 0, 2)
                height = 8 << field(beat, 2, 2)
                self.source_size = (width, height)
                self.source = [[[0] * 4 for _ in range(4)] for _ in range(width * height // 16)]
                self.load = {"port": 1, "left": width * height // 8, "beat": 0}
            return False
        if port != self.load["port"]:
            raise ValueError("beat on the wrong load port")
        if port == 0:
            row = self.windows[self.load["list"]][self.load["row"]]
            bank = self.load["bank"]
            for i in range(12):
                row[12 * bank + i] = field(beat, 10 * i, 10)
            self.load["bank"] = (bank + 1) % 12
            if self.load["bank"] == 0:
                self.load["row"] += 1
        else:
            number = self.load["beat"]
            block = self.source[number // 2]
            for r in range(2):
                for c in range(4):
                    block[2 * (number % 2) + r][c] = field(beat, 10 * (4 * r + c), 10)
            self.load["beat"] += 1
        self.load["left"] -= 1
        if self.load["left"] == 0:
            done = self.load["port"] == 1
            self.load = None
            return done
        return False

    def read_cu(self, beats):
        header = next(beats)
        if field(header, 125, 3) != 0:
            raise ValueError("expected a CU header")
        width = 8 << field(header, 0, 2)
        height = 8 << field(header, 2, 2)
        candidates = []
        for _ in range(field(header, 10, 4) + 1):
            beat = next(beats)
            kind = field(beat, 125, 3)
            if kind == 1:
                six = bool(field(beat, 108, 1))
                pred = field(beat, 109, 2)
                points = 3 if six else 2
                control = {}
                first = 0 if pred & 1 else 1
                control[first] = [unpack_vector(beat, 36 * p) for p in range(points)]
                if pred == PRED_BI:
                    second = next(beats)
                    if field(second, 125, 3) != 2:
                        raise ValueError("expected a list 1 affine beat")
                    control[1] = [unpack_vector(second, 36 * p) for p in range(points)]
                candidates.append(Candidate("affine", pred, six=six, control=control))
            elif kind == 3:
                pred = field(beat, 0, 2)
                vectors = {lx: [] for lx in (0, 1) if pred & (1 << lx)}
                for _ in range((width // 8) * (height // 8)):
                    vector_beat = next(beats)
                    if field(vector_beat, 125, 3) != 4:
                        raise ValueError("expected a subblock-temporal vector beat")
                    for lx in vectors:
                        vectors[lx].append(unpack_vector(vector_beat, 36 * lx))
                candidates.append(Candidate("temporal", pred, vectors=vectors))
            else:
                raise ValueError("unexpected candidate beat type %d" % kind)
        return CodingUnit(width, height, field(header, 4, 6), field(header, 14, 8),
                          field(header, 22, 7), field(header, 32, 8), candidates)

    def evaluate(self, cu):
        if self.source_size != (cu.width, cu.height):
            raise ValueError("CU header size differs from the source header size")
        costs = [candidate_cost(cu, cand, self.windows, self.source) for cand in cu.candidates]
        threshold = self.threshold[cu.qp] * cu.subblocks()
        index, skip, none, cost = decide(costs, self.ctrl & 1, threshold)
        return decision_word(cu.ident, index, skip, none, cost), costs

    def run(self, load_words, cand_words):
        """Load words are (port, beat) pairs. Returns (word, CU, costs) per CU."""
        results = []
        beats = iter(cand_words)
        for port, beat in load_words:
            if self.load_beat(port, beat):
                cu = self.read_cu(beats)
                word, costs = self.evaluate(cu)
                results.append((word, cu, costs))
        if next(beats, None) is not None:
            raise ValueError("candidate beats left without a source load")
        return results
