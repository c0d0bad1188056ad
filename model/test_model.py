#!/usr/bin/env python3
"""Self-checks of the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import msd_model as m

results = []


def check(name, condition):
    results.append(bool(condition))
    if not condition:
        print("FAIL", name)


# Filter tables
check("8-tap rows sum to 64", all(sum(row) == 64 for row in m.LUMA_FILTER_8TAP))
check("6-tap rows sum to 64", all(sum(row) == 64 for row in m.LUMA_FILTER_6TAP))
check("8-tap half sample", m.LUMA_FILTER_8TAP[8] == [-1, 4, -11, 40, 40, -11, 4, -1])
check("6-tap half sample", m.LUMA_FILTER_6TAP[8] == [3, -11, 40, 40, -11, 3])

# Rounding of clause 8.5.2.14
check("round 64 toward zero", m.round_mv(64) == 0)
check("round -64 toward zero", m.round_mv(-64) == 0)
check("round 65", m.round_mv(65) == 1)
check("round -65", m.round_mv(-65) == -1)
check("round 16384", m.round_mv(16384) == 128)
check("clip", m.clip_mv(1 << 20) == m.MV_MAX and m.clip_mv(-(1 << 20)) == m.MV_MIN)

# Fallback example: bi 4-parameter 16x16, (0,0) and (256,0)
vectors, fallback = m.affine_vectors([(0, 0), (256, 0)], False, 16, 16, True)
check("bi example falls back", fallback)
check("bi example centre vector", all(v == (128, 128) for v in vectors))
spread = m.affine_spread(*m.affine_parameters([(0, 0), (256, 0)], False, 16, 16)[2:])
check("bi example spread 17x17", spread["wx4"] == 17 and spread["hx4"] == 17)
vectors, fallback = m.affine_vectors([(0, 0), (256, 0)], False, 16, 16, False)
check("uni example does not fall back", not fallback)
check("uni example products 153", spread["wxh"] * spread["hxh"] == 153 and spread["wxv"] * spread["hxv"] == 153)
check("uni example first vector", vectors[0] == (32, 32))
check("uni example last vector", vectors[15] == (224, 224))

# Translation gives one vector everywhere
vectors, fallback = m.affine_vectors([(37, -21), (37, -21), (37, -21)], True, 32, 8, True)
check("translation", not fallback and all(v == (37, -21) for v in vectors))

# Limits: 15x15 passes for bi, 15x16 falls back
params = (0, 0, 1024, 0, 0, 1024)
check("bi at 225", m.affine_spread(*params[2:])["wx4"] * m.affine_spread(*params[2:])["hx4"] == 225
      and not m.affine_fallback(params, True))
params = (0, 0, 1536, 0, 0, 1536)
check("bi over 225", m.affine_fallback(params, True))
params = (0, 0, 1024, 1024, -1024, 1024)
check("uni at 165", not m.affine_fallback(params, False))
params = (0, 0, 1024, 1536, -1536, 1024)
check("uni over 165", m.affine_fallback(params, False))

# Two-pass interpolation is bit-exact to the clause's case split
rng = random.Random(7)
plane = [[rng.randint(0, 1023) for _ in range(32)] for _ in range(32)]
same = True
for _ in range(400):
    fx = rng.choice([0, rng.randint(1, 15)])
    fy = rng.choice([0, rng.randint(1, 15)])
    six = rng.random() < 0.5
    x = rng.randint(3, 20)
    y = rng.randint(3, 20)
    same &= m.interpolate(plane, x, y, fx, fy, six) == m.interpolate_two_pass(plane, x, y, fx, fy, six)
check("two-pass equals clause form", same)
flat = [[500] * 32 for _ in range(32)]
check("flat picture gives 500 << 4", m.interpolate(flat, 8, 8, 5, 11, False)[2][1] == 8000)
check("uni weight", m.weight_uni([[8000]])[0][0] == 500)
check("bi weight", m.weight_bi([[8000]], [[8032]])[0][0] == 501)
check("weight clips", m.weight_uni([[-100]])[0][0] == 0 and m.weight_uni([[20000]])[0][0] == 1023)

# Patch range
cu = m.CodingUnit(8, 8, 0, 3, 3, 0, [])
check("patch at column 0 in range", m.patch_in_window(*m.patch_origin(cu, 0, 0, (15, 0), 8), 8))
check("patch at column -1 out", not m.patch_in_window(*m.patch_origin(cu, 0, 0, (-1, 0), 8), 8))
check("patch at last column in range", m.patch_in_window(133, 0, 8) and not m.patch_in_window(134, 0, 8))
check("six-tap patch size 9", m.patch_in_window(135, 119, 6) and not m.patch_in_window(136, 119, 6))

# Decision rules
check("lowest cost, earlier on tie", m.decide([50, 30, 30], False, 0) == (1, False, False, 30))
check("first under threshold skips", m.decide([50, 10, 5], True, 20) == (1, True, False, 10))
check("threshold is strict", m.decide([20], True, 20) == (0, False, False, 20))
check("out of range never chosen", m.decide([None, 40], True, 0) == (1, False, False, 40))
check("no candidate", m.decide([None, None], True, 100) == (0, False, True, 0))
check("decision word", m.decision_word(0x5A, 3, True, False, 1234) == 0x5A | (3 << 8) | (1 << 12) | (1234 << 16))

# Beat round trip through the block model
block = m.Block()
check("threshold reset value", block.read_register(0x0100 + 4 * 10) == 56)
check("ID", block.read_register(0) == 0x4D534401)
rng = random.Random(3)
picture = [[rng.randint(0, 1023) for _ in range(144)] for _ in range(128)]
loads = [(0, beat) for beat in m.encode_reference_load(0, 20, picture[20:44])]
source = [[rng.randint(0, 1023) for _ in range(8)] for _ in range(8)]
loads += [(1, beat) for beat in m.encode_source_load(8, 8, source)]
cand = m.Candidate("temporal", 1, vectors={0: [(-20, 7)]})
cu = m.CodingUnit(8, 8, 0, 50, 28, 9, [cand])
outcome = block.run(loads, m.encode_cu(cu))
expected = m.candidate_cost(cu, cand, [[row if 20 <= r < 44 else [None] * 144 for r, row in enumerate(picture)], None],
                            [[source[4 * (i // 2) + r][4 * (i % 2):4 * (i % 2) + 4] for r in range(4)] for i in range(4)])
check("round trip cost", outcome[0][2][0] == expected and (outcome[0][0] >> 16) == expected)
check("round trip identifier", outcome[0][0] & 0xFF == 9)

passed = sum(results)
print("%d passed, %d failed" % (passed, len(results) - passed))
sys.exit(0 if passed == len(results) else 1)
