#!/usr/bin/env python3
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsmp_model as m

KERNEL = m.kernel_table()


def random_geometry(rng, distortion):
    scale = rng.uniform(0.9, 1.1)
    angle = rng.uniform(-math.pi, math.pi)
    A11 = round(scale * math.cos(angle) * 2 ** 21)
    A12 = round(-scale * math.sin(angle) * 2 ** 21)
    A21 = round(scale * math.sin(angle) * 2 ** 21)
    A22 = round(scale * math.cos(angle) * 2 ** 21)
    origins = [(rng.randint(-32768, 32767 - 31), rng.randint(-32768, 32767 - 15)) for _ in range(4)]
    dist_u = [rng.randint(-distortion, distortion) for _ in range(7)]
    dist_v = [rng.randint(-distortion, distortion) for _ in range(7)]
    coadd_set = m.CoaddSet(8, 0x800, origins, dist_u, dist_v)
    windows = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767), 64) for _ in range(4)]
    header = m.Header(A11, A12, A21, A22, rng.randint(-2 ** 31, 2 ** 31 - 1),
                      rng.randint(-2 ** 31, 2 ** 31 - 1), 0x8000, True, True, windows)
    return coadd_set, header


def lagrange(nodes, i):
    t = Fraction(i, 8)
    total = Fraction(0)
    for k, value in enumerate(nodes):
        basis = Fraction(1)
        for other in range(4):
            if other != k:
                basis *= (t - other) / (k - other)
        total += value * basis
    return total


# KERNEL

def test_kernel_hand_values():
    assert KERNEL[0] == [0, 0, 4096, 0, 0, 0]
    for taps in KERNEL:
        assert sum(taps) == 4096
    assert KERNEL[16] == KERNEL[16][::-1]
    for phase in range(1, 32):
        assert KERNEL[phase] == KERNEL[32 - phase][::-1]

    # Phase 1/2 in closed form: L(0.5) = 6 / pi^2, L(1.5) = -4 / (3 pi^2), L(2.5) = 0.24 / pi^2
    total = 2 * (6 - 4 / 3 + 0.24)
    outer = round(4096 * 0.24 / total)
    inner = -round(4096 * (4 / 3) / total)
    centre = round(4096 * 6 / total)
    assert (outer, inner, centre) == (100, -557, 2504)
    centre += (4096 - 2 * (outer + inner + centre)) // 2
    assert KERNEL[16] == [outer, inner, centre, centre, inner, outer]


def test_kernel_independent_form():
    # L(t) = 3 sin(pi t) sin(pi t / 3) / (pi t)^2, remainder on tap 2 below phase 16
    def weight(t):
        if t == 0:
            return 1.0
        if abs(t) >= 3:
            return 0.0
        return 3 * math.sin(math.pi * t) * math.sin(math.pi * t / 3) / (math.pi * t) ** 2

    moved = 0
    for phase in range(16):
        raw = [weight(phase / 32 + 2 - k) for k in range(6)]
        scaled = [4096 * value / sum(raw) for value in raw]
        taps = [int(math.copysign(math.floor(abs(value) + 0.5), value)) for value in scaled]
        remainder = 4096 - sum(taps)
        moved += remainder != 0
        taps[2] += remainder
        assert KERNEL[phase] == taps, phase
    assert moved >= 8


def test_kernel_rounding_margin():
    assert m.kernel_rounding_margin() > 1e-6
    assert m.round_half_away(2.5) == 3
    assert m.round_half_away(-2.5) == -3
    assert m.round_half_away(-2.49) == -2


# MAPPING

def test_stepping_matches_node_cubic():
    rng = random.Random(11)
    for _ in range(300):
        nodes = [rng.randint(-2 ** 40, 2 ** 40) for _ in range(4)]
        values = m.step_row(nodes)
        for i in range(32):
            assert Fraction(values[i], 1024) == lagrange(nodes, i), (nodes, i)
        for k, i in enumerate(m.NODES):
            assert values[i] == nodes[k] << 10


def test_stepping_reproduces_nodes_in_map():
    rng = random.Random(12)
    for _ in range(40):
        coadd_set, header = random_geometry(rng, 4096)
        for lane in range(4):
            TX, TY = coadd_set.tile_origin[lane]
            WX = header.windows[lane][0]
            for j in (0, 7, 15):
                coefficients = m.axis_coefficients(header.A11, header.A12, header.TU,
                                                   coadd_set.dist_u, TY + j)
                values = m.axis_row(header.A11, header.A12, header.TU, coadd_set.dist_u,
                                    TX, TY + j, WX)
                direct = [m.horner(coefficients, TX + i) - (WX << 16) for i in m.NODES]
                for k, i in enumerate(m.NODES):
                    assert values[i] == direct[k] << 10


def test_stepping_against_float_map():
    rng = random.Random(13)
    worst = 0.0
    for _ in range(150):
        coadd_set, header = random_geometry(rng, 4096)
        for lane in range(4):
            TX, TY = coadd_set.tile_origin[lane]
            WX, WY, _ = header.windows[lane]
            for j in range(16):
                u = m.axis_row(header.A11, header.A12, header.TU, coadd_set.dist_u, TX, TY + j, WX)
                v = m.axis_row(header.A21, header.A22, header.TV, coadd_set.dist_v, TX, TY + j, WY)
                for i in range(32):
                    true_u, true_v = m.true_map(coadd_set, header, lane, i, j)
                    worst = max(worst, abs(u[i] / 2 ** 26 - true_u), abs(v[i] / 2 ** 26 - true_v))
    # bound of the plan (Mapping) for distortion coefficients up to 16 pixels
    assert worst < (26 + 8 * 16) / 2 ** 16, worst
    return worst


def test_mapping_hand_values():
    dist = [512, -384, 256, 100, -300, 700, 256]
    # Y = -200: Y2 = 1, Y3 = floor(-200 / 2^15) = -1
    assert m.axis_coefficients(1 << 21, -(1 << 20), 1000, dist, -200) == \
        (25600, 131540, 2147484253, 6554600)
    # Y = -1: Y2 = 0 and Y3 = 0, although Y^3 / 2^30 would floor to -1
    assert m.axis_coefficients(1 << 21, -(1 << 20), 1000, dist, -1) == \
        (25600, 131074, 2147483651, 33768)
    assert m.horner((25600, 131540, 2147484253, 6554600), 16384) == 1080332811
    assert m.horner((25600, 131540, 2147484253, 6554600), -3) == 6357991


def test_map_row_fields():
    coadd_set = m.CoaddSet(8, 0x800, [(100, 200)] * 4, [0] * 7, [0] * 7)
    header = m.Header(1 << 21, 0, 0, 1 << 21, (40 << 16) + 0x8000, (150 << 16) + 0x8000,
                      0x8000, True, True, [(130, 340, 22)] * 4)
    row = m.map_row(coadd_set, header, 0, 3)
    for i, coordinate in enumerate(row):
        # u = 100 + i + 40.5 - 130, v = 203 + 150.5 - 340
        assert (coordinate.XI, coordinate.XP) == (8 + i, 16)
        assert (coordinate.YI, coordinate.YP) == (11, 16)
        assert coordinate.skip == (8 + i > 58)
    assert not row[31].skip and row[31].XI == 39


def test_skip_rule_edges():
    # u = i + 2 - WX and v = j + 2 - WY, so XI = i - WX and YI = j - WY
    coadd_set = m.CoaddSet(8, 0x800, [(0, 0)] * 4, [0] * 7, [0] * 7)
    header = m.Header(1 << 21, 0, 0, 1 << 21, 2 << 16, 2 << 16, 0x8000, True, True,
                      [(0, 0, 22), (0, 0, 0), (-27, 0, 100), (0, 0, 5)])
    tile = m.map_tile(coadd_set, header, 0)
    assert not any(c.skip for c in tile)
    assert (tile[0].XI, tile[0].YI, tile[511].XI, tile[511].YI) == (0, 0, 31, 15)
    assert all(c.skip for c in m.map_tile(coadd_set, header, 1))
    assert all(c.skip for c in m.map_tile(coadd_set, header, 3))

    # HEIGHT 100 is taken as 64, and XI = 58 is the last column inside
    wide = m.map_tile(coadd_set, header, 2)
    assert not any(c.skip for c in wide) and wide[31].XI == 58
    header.windows[2] = (-28, 0, 100)
    row = m.map_row(coadd_set, header, 2, 0)
    assert [c.skip for c in row] == [False] * 31 + [True]

    header.windows[0] = (0, 1, 22)
    assert all(c.skip for c in m.map_row(coadd_set, header, 0, 0))
    assert not any(c.skip for c in m.map_row(coadd_set, header, 0, 1))
    header.windows[0] = (0, 0, 21)
    assert not any(c.skip for c in m.map_tile(coadd_set, header, 0))
    header.windows[0] = (0, 0, 20)
    assert [c.skip for c in m.map_tile(coadd_set, header, 0)] == [False] * 480 + [True] * 32
    header.windows[0] = (1, 0, 22)
    assert [c.skip for c in m.map_row(coadd_set, header, 0, 5)] == [True] + [False] * 31


def test_far_row_rule():
    # u = i + TU / 2^16 - WX, so node 3 (i = 24) sits at TU + 24 x 2^16 - (WX << 16)
    coadd_set = m.CoaddSet(8, 0x800, [(0, 0)] * 4, [0] * 7, [0] * 7)
    limit = m.NODE_LIMIT - 24 * 65536
    for tu, far in [(limit - 1, False), (limit, True), (-m.NODE_LIMIT + 1, False), (-m.NODE_LIMIT, True)]:
        header = m.Header(1 << 21, 0, 0, 1 << 21, tu, 2 << 16, 0x8000, True, True, [(0, 0, 64)] * 4)
        u_nodes = m.axis_nodes(header.A11, header.A12, header.TU, coadd_set.dist_u, 0, 0, 0)
        v_nodes = m.axis_nodes(header.A21, header.A22, header.TV, coadd_set.dist_v, 0, 0, 0)
        assert max(abs(f) for f in u_nodes) == abs(tu) + (24 * 65536 if tu > 0 else 0)
        assert m.row_is_far(u_nodes, v_nodes) == far
        assert m.row_is_far(v_nodes, u_nodes) == far
        row = m.map_row(coadd_set, header, 0, 0)
        assert all(c.skip for c in row)
        if not far:
            # stepping still runs: pixel 31 lands 31 pixels past node 0
            assert row[31].XI == (tu >> 16) + 31 - 2

    # the window test alone would keep this row, the rule drops it
    header = m.Header(1 << 21, 0, 0, 1 << 21, 2 << 16, 2 << 16, 0x8000, True, True, [(0, 0, 64)] * 4)
    assert not any(c.skip for c in m.map_row(coadd_set, header, 0, 0))
    original = m.NODE_LIMIT
    try:
        m.NODE_LIMIT = 24 << 16
        assert all(c.skip for c in m.map_row(coadd_set, header, 0, 0))
        m.NODE_LIMIT = (26 << 16) + 1
        assert not any(c.skip for c in m.map_row(coadd_set, header, 0, 0))
    finally:
        m.NODE_LIMIT = original


# FILTER AND CO-ADD

def flat_window(value, height=22):
    return [[value] * 64 for _ in range(height)]


def test_flat_image():
    rng = random.Random(14)
    for _ in range(200):
        value = rng.randint(0, 65534)
        coordinate = m.Coordinate(rng.randint(0, 58), rng.randint(0, 31),
                                  rng.randint(0, 16), rng.randint(0, 31), False)
        V, W = m.filter_pixel(flat_window(value), KERNEL, coordinate)
        assert V == value << 14 and W == 1 << 24
        flux, weight = m.increments(0x8000, V, W)
        assert (flux, weight) == (value << 12, 1 << 12)
        assert m.normalize(flux, weight, 8, 0x800) == value << 8

        # Weights that are multiples of 8 give the value exactly
        c1 = 8 * rng.randint(0x200, 0x1000)
        c2 = 8 * rng.randint(0x200, 0x1000)
        flux, weight = m.accumulate(None, None, *m.increments(c1, V, W), True)
        flux, weight = m.accumulate(flux, weight, *m.increments(c2, V, W), False)
        assert m.normalize(flux, weight, 8, 1) == value << 8

        # Other weights lose below 1/8 of a weight unit a frame, so the error
        # stays under two frames' worth of value / weight
        c1 = rng.randint(0x1000, 0x8000)
        c2 = rng.randint(0x1000, 0x8000)
        flux, weight = m.accumulate(None, None, *m.increments(c1, V, W), True)
        flux, weight = m.accumulate(flux, weight, *m.increments(c2, V, W), False)
        result = m.normalize(flux, weight, 8, 1)
        assert result >= value << 8
        assert result - (value << 8) <= 2 * (value << 8) // weight + 1, (value, c1, c2, result)


def test_central_cluster_weight():
    window = flat_window(1000)
    coordinate = m.Coordinate(10, 16, 4, 16, False)
    for r in (2, 3):
        for k in (2, 3):
            window[4 + r][10 + k] = m.BAD_SAMPLE
    V, W = m.filter_pixel(window, KERNEL, coordinate)
    assert W == 4096 * 4096 - (2505 + 2505) ** 2 == -8322884
    assert abs(W / 2 ** 24 + 0.495) < 0.002
    assert W < m.DROP_LIMIT

    # Whole kernel bad
    for r in range(6):
        for k in range(6):
            window[4 + r][10 + k] = m.BAD_SAMPLE
    assert m.filter_pixel(window, KERNEL, coordinate) == (0, 0)


def test_drop_threshold():
    # A made-up table puts W exactly on the limit and one step of 4096 below it
    table = [[0, 0, 4096, 0, 0, 0], [0, 0, 2048, 0, 0, 0], [0, 0, 2047, 0, 0, 0]]
    window = flat_window(2000)
    at_limit = m.contribution(window, table, m.Coordinate(0, 1, 0, 0, False), 0x8000)
    below = m.contribution(window, table, m.Coordinate(0, 2, 0, 0, False), 0x8000)
    assert (at_limit.status, at_limit.flux_inc, at_limit.weight_inc) == ("used", 1000 << 12, 1 << 11)
    assert (below.status, below.flux_inc, below.weight_inc, below.W) == ("dropped", 0, 0, (1 << 23) - 4096)

    # Real table: the closest patterns of bad taps on both sides of 0.5
    rng = random.Random(16)
    closest = {True: None, False: None}
    for _ in range(20000):
        coordinate = m.Coordinate(0, rng.randrange(32), 0, rng.randrange(32), False)
        taps = [[m.BAD_SAMPLE if rng.random() < 0.3 else 2000 for _ in range(6)] for _ in range(6)]
        _, W = m.filter_pixel(taps, KERNEL, coordinate)
        side = W < m.DROP_LIMIT
        if closest[side] is None or abs(W - m.DROP_LIMIT) < abs(closest[side][0] - m.DROP_LIMIT):
            closest[side] = (W, coordinate, taps)
    for side, (W, coordinate, taps) in closest.items():
        assert abs(W - m.DROP_LIMIT) < 1 << 14, W
        pixel = m.contribution(taps, KERNEL, coordinate, 0x8000)
        assert pixel.status == ("dropped" if side else "used")
        assert (pixel.flux_inc == 0 and pixel.weight_inc == 0) == side


def test_row_flux_floor():
    # One sample of 2 under the negative tap 1 of row 2 at phase 1/2:
    # H = -1114, Q = floor(-1114 / 1024) = -2, V = 2505 * -2
    window = [[0] * 64 for _ in range(6)]
    window[2][1] = 2
    assert m.filter_pixel(window, KERNEL, m.Coordinate(0, 16, 0, 16, False)) == (-5010, 1 << 24)
    window[2][1] = 0
    window[3][3] = 3
    # H = 7515, Q = 7, V = 2505 * 7
    assert m.filter_pixel(window, KERNEL, m.Coordinate(0, 16, 0, 16, False)) == (17535, 1 << 24)


def test_single_bad_pair_weight():
    # 1 x 2 pair at phase 8/32, taps 2 and 3 of the centre row pair leave about -0.039
    window = flat_window(500)
    coordinate = m.Coordinate(0, 8, 0, 8, False)
    for r in (2, 3):
        for k in (2, 3):
            window[r][k] = m.BAD_SAMPLE
    _, W = m.filter_pixel(window, KERNEL, coordinate)
    assert W == 4096 * 4096 - (3658 + 1110) ** 2
    assert W < m.DROP_LIMIT


def test_accumulate_and_saturation():
    assert m.accumulate(123, 456, 7, 8, True) == (7, 8)
    assert m.accumulate(123, 456, 7, 8, False) == (130, 464)
    assert m.accumulate(m.FLUX_MAX - 3, 0, 10, 0, False) == (m.FLUX_MAX, 0)
    assert m.accumulate(m.FLUX_MIN + 3, 0, -10, 0, False) == (m.FLUX_MIN, 0)
    assert m.accumulate(0, m.WEIGHT_MAX - 1, 0, 100, False) == (0, m.WEIGHT_MAX)
    try:
        m.accumulate(None, None, 1, 1, False)
    except AssertionError:
        pass
    else:
        raise AssertionError("continuing an unknown co-add must fail")


def test_increment_rounding():
    assert m.increments(0x8000, -1, 1 << 24) == (-1, 1 << 12)
    assert m.increments(0x4000, (1 << 14) + 3, 1 << 24) == (1 << 11, 1 << 11)
    assert m.increments(0x7FFF, 1 << 14, 1 << 24) == (4095, 4095)


def test_normalize():
    assert m.normalize(5 << 12, 0, 8, 0) == m.NO_DATA
    assert m.normalize(5 << 12, 0x7FF, 8, 0x800) == m.NO_DATA
    assert m.normalize(5 << 12, 0x800, 8, 0x800) == (5 << 12 << 8) // 0x800
    assert m.normalize(-(5 << 12), 1 << 12, 8, 0x800) == (-(5 << 8)) & 0xFFFFFFFF
    assert m.normalize(-1, 1 << 12, 8, 0x800) == 0
    assert m.normalize(-(7 << 12) - 1, 1 << 12, 0, 0x800) == (-7) & 0xFFFFFFFF
    assert m.normalize(5 << 12, 1 << 12, 15, 0x800) == 5 << 8
    assert m.normalize(5 << 12, 1 << 12, 3, 0x800) == 5 << 3
    assert m.normalize(1 << 38, 1, 8, 0) == m.OUTPUT_LIMIT
    assert m.normalize(-(1 << 38), 1, 8, 0) == (-m.OUTPUT_LIMIT) & 0xFFFFFFFF


# STREAM

def test_interleave_example():
    order = m.interleave_order([22, 22, 22, 24])
    assert len(order) == 8 * 90
    assert [lane for lane, _ in order[:8]] == [0, 1, 2, 3, 0, 1, 2, 3]
    assert all(lane == [0, 1, 2, 3][index % 4] for index, (lane, _) in enumerate(order[:4 * 176]))
    assert order[4 * 176:] == [(3, unit) for unit in range(176, 192)]
    order = m.interleave_order([3, 0, 64, 1])
    assert [lane for lane, _ in order[:6]] == [0, 2, 3, 0, 2, 3]
    assert sum(1 for lane, _ in order if lane == 1) == 0
    assert order[-1] == (2, 8 * 64 - 1)


def test_stream_round_trip():
    rng = random.Random(15)
    header = m.Header(-5, 1 << 20, -(1 << 23), (1 << 23) - 1, -(2 ** 31), 2 ** 31 - 1, 0x8000,
                      True, False, [(-32768, 32767, 22), (5, -7, 0), (0, 0, 100), (-1, -1, 3)])
    windows = [[[rng.randint(0, 0xFFFF) for _ in range(64)] for _ in range(header.height(lane))]
               for lane in range(4)]
    beats = m.encode_frame(header, windows)
    assert len(beats) == 7 + 16 * (22 + 0 + 64 + 3)
    assert beats[0] == ((-5) & 0xFFFFFF) | (1 << 20 << 24) | (0x8000 << 48)
    assert beats[1] >> 48 == 1
    assert beats[5] == 100 << 32
    decoded, decoded_windows = m.decode_frame(beats)
    assert decoded == header
    assert decoded_windows == windows
    # Row 0 beat 1 of lane 0 is the second beat after the header
    assert beats[8] == m.pack_beat(windows[0][0][4:8])
    assert beats[9] == m.pack_beat(windows[2][0][0:4])


# REGISTERS AND CO-ADD SETS

def nominal_frame(weight, first, last, value):
    header = m.Header(1 << 21, 0, 0, 1 << 21, (10 << 16) + 0x8000, (3 << 16) + 0x8000, weight,
                      first, last, [(0, 0, 22)] * 4)
    windows = [flat_window(value) for _ in range(4)]
    return m.encode_frame(header, windows)


def test_registers():
    block = m.Block()
    assert block.ring_read(m.ID) == 0x52534D50
    assert block.ring_read(m.CONTROL) == 8
    assert block.ring_read(m.MIN_WEIGHT) == 0x800
    block.ring_write(m.ID, 0)
    assert block.ring_read(m.ID) == 0x52534D50
    block.ring_write(m.CONTROL, 0xFFFFFFFF)
    assert block.ring_read(m.CONTROL) == 0xF
    block.ring_write(m.DIST_V + 6, 0xFF800000)
    assert block.ring_read(m.DIST_V + 6) == 0x800000
    assert block.registers.snapshot().dist_v[6] == -(1 << 23)
    block.ring_write(m.TILE_ORIGIN + 2, 0x8000FFFF)
    assert block.registers.snapshot().tile_origin[2] == (-1, -32768)
    assert block.ring_read(0x06) == 0 and block.ring_read(0x0C) == 0 and block.ring_read(0x17) == 0


def test_coadd_set_copy():
    block = m.Block()
    block.ring_write(m.CONTROL, 2)
    first = block.frame(nominal_frame(0x8000, True, False, 100))
    assert first.tiles == []
    # Written during the co-add, used only by the next FIRST header
    block.ring_write(m.CONTROL, 6)
    block.ring_write(m.MIN_WEIGHT, 0x3000)
    last = block.frame(nominal_frame(0x8000, False, True, 300))
    assert last.tiles == [200 << 2] * 2048
    again = block.frame(nominal_frame(0x8000, True, True, 300))
    assert again.tiles == [m.NO_DATA] * 2048
    block.ring_write(m.MIN_WEIGHT, 0x800)
    block.frame(nominal_frame(0x8000, True, False, 100))
    # After a reset the first header copies the registers, and the sums are kept
    block.reset()
    assert block.ring_read(m.CONTROL) == 8
    block.ring_write(m.CONTROL, 4)
    resumed = block.frame(nominal_frame(0x8000, False, True, 300))
    assert resumed.tiles == [200 << 4] * 2048
    assert block.ring_read(m.FRAME_COUNT) == 1


def test_run_case_replay():
    commands = [(0x01 << 72) | (m.CONTROL << 64) | 3,
                (0x02 << 72) | (m.CONTROL << 64) | 3]
    pixels = nominal_frame(0x8000, True, True, 77)
    commands.append((0x03 << 72) | len(pixels))
    commands.append((0x04 << 72) | 1)
    commands.append((0x02 << 72) | (m.FRAME_COUNT << 64) | 1)
    commands.append(2048)
    assert m.run_case(commands, pixels) == [77 << 3] * 2048


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            outcome = function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
            continue
        note = f" (worst {outcome:.6f} pixel)" if isinstance(outcome, float) else ""
        print(f"pass {name}{note}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
