#!/usr/bin/env python3
import math
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsmp_model as m

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# COMMAND OPCODES
END = 0x00
RING_WRITE = 0x01
RING_READ = 0x02
QUEUE_FRAME = 0x03
WAIT_FRAMES = 0x04
CHECKPOINT = 0x06


# CONFIGURATION AND GEOMETRY

@dataclass
class Config:
    tile_origin: list
    dist_u: list
    dist_v: list
    min_weight: int = 0x800
    out_frac: int = 8

    def writes(self):
        writes = [(m.CONTROL, self.out_frac), (m.MIN_WEIGHT, self.min_weight)]
        for lane, (TX, TY) in enumerate(self.tile_origin):
            writes.append((m.TILE_ORIGIN + lane, (TX & 0xFFFF) | ((TY & 0xFFFF) << 16)))
        for term in range(7):
            writes.append((m.DIST_U + term, self.dist_u[term] & 0xFFFFFF))
        for term in range(7):
            writes.append((m.DIST_V + term, self.dist_v[term] & 0xFFFFFF))
        return writes

    def coadd_set(self):
        return m.CoaddSet(self.out_frac, self.min_weight, list(self.tile_origin),
                          list(self.dist_u), list(self.dist_v))


@dataclass
class Geometry:
    A11: int
    A12: int
    A21: int
    A22: int
    TU: int
    TV: int


def fixed(value, fraction_bits):
    return math.floor(value * (1 << fraction_bits) + 0.5)


def rotation(scale, sine, config, target, fraction):
    """Scaled rotation that puts lane 0's tile origin at detector position target."""
    cosine = math.sqrt(1 - sine * sine)
    A11 = fixed(scale * cosine, 21)
    A12 = fixed(-scale * sine, 21)
    A21 = fixed(scale * sine, 21)
    A22 = fixed(scale * cosine, 21)
    TX, TY = config.tile_origin[0]
    u = (A11 * TX + A12 * TY) / 2 ** 21
    v = (A21 * TX + A22 * TY) / 2 ** 21
    TU = (round(target[0] - u) << 16) + fraction[0]
    TV = (round(target[1] - v) << 16) + fraction[1]
    return Geometry(A11, A12, A21, A22, TU, TV)


def make_header(geometry, weight, first, last, windows):
    return m.Header(geometry.A11, geometry.A12, geometry.A21, geometry.A22, geometry.TU, geometry.TV,
                    weight, first, last, windows)


def footprint(config, geometry, lane):
    """Tap column and row range of a lane's tile for a window at the origin."""
    header = make_header(geometry, 0, True, True, [(0, 0, 64)] * m.LANES)
    tile = m.map_tile(config.coadd_set(), header, lane)
    return (min(c.XI for c in tile), max(c.XI for c in tile),
            min(c.YI for c in tile), max(c.YI for c in tile))


def place(config, geometry, lane, height, x="centre", y="centre", shift_x=0, shift_y=0):
    """Window origin for a lane; the modes put the footprint at a window edge."""
    xi_min, xi_max, yi_min, yi_max = footprint(config, geometry, lane)
    rows = min(height, m.WINDOW_ROWS)
    low_x, high_x = xi_max - (m.WINDOW_COLUMNS - m.TAPS), xi_min
    low_y, high_y = yi_max - (rows - m.TAPS), yi_min
    assert low_x <= high_x, "footprint wider than the window"
    assert low_y <= high_y, f"footprint needs {yi_max - yi_min + m.TAPS} rows, window has {rows}"
    WX = {"centre": (low_x + high_x) // 2, "left": high_x, "right": low_x}[x]
    WY = {"centre": (low_y + high_y) // 2, "top": high_y, "bottom": low_y}[y]
    return WX + shift_x, WY + shift_y, height


def rows_needed(config, geometry):
    needed = 0
    for lane in range(m.LANES):
        _, _, yi_min, yi_max = footprint(config, geometry, lane)
        needed = max(needed, yi_max - yi_min + m.TAPS)
    return needed


# IMAGES

# Images use integer noise and plain float products and quotients, never a
# library function, so that every platform writes the same case files.

def noise(rng, spread):
    return sum(rng.randint(-spread, spread) for _ in range(4)) // 2


def sky_image(rng, width, height, bad_fraction):
    background = rng.randint(600, 3000)
    spread = rng.randint(10, 40)
    image = [[float(background + noise(rng, spread)) for _ in range(width)] for _ in range(height)]
    for _ in range(max(2, width * height // 250)):
        centre_x = rng.uniform(-4, width + 4)
        centre_y = rng.uniform(-4, height + 4)
        peak = rng.uniform(300, 6000) if rng.random() < 0.8 else rng.uniform(6000, 90000)
        core = rng.uniform(0.8, 2.5)
        core *= core
        radius = 8
        for row in range(max(0, int(centre_y) - radius), min(height, int(centre_y) + radius + 1)):
            for column in range(max(0, int(centre_x) - radius), min(width, int(centre_x) + radius + 1)):
                dx = column - centre_x
                dy = row - centre_y
                spread_out = core + dx * dx + dy * dy
                image[row][column] += peak * core * core / (spread_out * spread_out)
    samples = []
    for row in image:
        line = []
        for value in row:
            sample = min(65534, max(0, int(value)))
            if rng.random() < bad_fraction:
                sample = m.BAD_SAMPLE
            line.append(sample)
        samples.append(line)
    return samples


def cut_windows(rng, windows, bad_fraction=0.005):
    """Windows of the four lanes, cut from one random detector image that covers them."""
    active = [(WX, WY, min(height, m.WINDOW_ROWS)) for WX, WY, height in windows]
    covered = [window for window in active if window[2] > 0]
    if not covered:
        return [[] for _ in active]
    left = min(WX for WX, _, _ in covered)
    top = min(WY for _, WY, _ in covered)
    right = max(WX + m.WINDOW_COLUMNS for WX, _, _ in covered)
    bottom = max(WY + rows for _, WY, rows in covered)
    image = sky_image(rng, right - left, bottom - top, bad_fraction)
    result = []
    for WX, WY, rows in active:
        result.append([image[WY - top + r][WX - left:WX - left + m.WINDOW_COLUMNS] for r in range(rows)])
    return result


# CASE BUILDER

class Case:
    def __init__(self, name):
        self.name = name
        self.block = m.Block()
        self.commands = []
        self.pixels = []
        self.tiles = []
        self.frames = 0
        self.frames_waited = 0
        self.write_unread = False        # a ring write not yet followed by a ring read
        self.copy_after = None           # a set-copying frame that may wait behind others
        self.skipped = 0
        self.dropped = 0
        self.no_data = 0
        self.limited = 0
        self.max_weight = 0
        self.max_flux = 0

    def command(self, opcode, address, value):
        self.commands.append((opcode << 72) | (address << 64) | value)

    def write(self, address, value):
        assert self.copy_after is None or self.frames_waited >= self.copy_after, \
            "ring write could reach a set copy still waiting behind earlier frames"
        self.command(RING_WRITE, address, value)
        self.block.ring_write(address, value)
        self.write_unread = True

    def read(self, address):
        if address == m.FRAME_COUNT:
            assert self.frames_waited == self.frames
        value = self.block.ring_read(address)
        self.command(RING_READ, address, value)
        self.write_unread = False
        return value

    def configure(self, config, read_back="last"):
        for address, value in config.writes():
            self.write(address, value)
        # A read-back follows every write block, because a write takes effect up to
        # three ring_clk cycles after its acknowledge and the next header must see it
        if read_back == "all":
            for address, _ in config.writes():
                if address != m.CONTROL or config.out_frac <= m.OUT_FRAC_MAX:
                    self.read(address)
        else:
            self.read(m.DIST_V + 6)

    def frame(self, header, windows):
        beats = m.encode_frame(header, windows)
        if self.block.copies_set(header):
            assert not self.write_unread
            if self.frames > self.frames_waited:
                self.copy_after = self.frames
        result = self.block.frame(beats)
        self.command(QUEUE_FRAME, 0, len(beats))
        self.pixels.extend(beats)
        self.tiles.extend(result.tiles)
        self.frames += 1
        self.skipped += result.skipped
        self.dropped += result.dropped
        self.no_data += result.no_data
        self.limited += result.limited
        self.max_weight = max(self.max_weight, result.max_weight)
        self.max_flux = max(self.max_flux, result.max_flux)
        return result

    def wait_frames(self, count):
        assert count <= self.frames
        self.command(WAIT_FRAMES, 0, count)
        self.frames_waited = max(self.frames_waited, count)

    def checkpoint(self):
        # The bench resets the core here, after all queued frames have finished
        self.command(CHECKPOINT, 0, 0)
        self.frames_waited = self.frames
        self.copy_after = None
        self.block.reset()

    def end(self):
        self.command(END, 0, len(self.tiles))

    def save(self):
        assert m.run_case(self.commands, self.pixels) == self.tiles
        os.makedirs(CASE_DIRECTORY, exist_ok=True)
        files = [("cmd", self.commands, 20), ("pix", self.pixels, 16), ("tile", self.tiles, 8)]
        sizes = []
        for suffix, words, digits in files:
            path = os.path.join(CASE_DIRECTORY, f"{self.name}.{suffix}.hex")
            with open(path, "w", newline="\n") as stream:
                for word in words:
                    assert 0 <= word < 1 << (4 * digits)
                    stream.write(f"{word:0{digits}x}\n")
            sizes.append(os.path.getsize(path))
        return sum(sizes)


# CASES

WORKLOAD_CONFIG = Config(
    tile_origin=[(9000, -6000), (9032, -6000), (9000, -5984), (9032, -5984)],
    dist_u=[384, -205, 150, -96, 70, -45, 30],
    dist_v=[-160, 260, -330, 55, -80, 120, -25],
)


def nominal_geometry(rng, config, index, target=(400, 300)):
    scale = 0.975 + 0.0005 * index
    sine = 0.030 + 0.0008 * index
    fraction = (rng.randrange(1 << 16), rng.randrange(1 << 16))
    return rotation(scale, sine, config, target, fraction)


def workload():
    rng = random.Random(1001)
    case = Case("workload")
    config = WORKLOAD_CONFIG
    case.configure(config)
    plan = [(22, [0x8000, 0x7400, 0x6A00, 0x7E00]), (32, [0x8000, 0x6000, 0x7000])]
    index = 0
    for height, weights in plan:
        for number, weight in enumerate(weights):
            geometry = nominal_geometry(rng, config, index)
            assert rows_needed(config, geometry) <= 22
            windows = [place(config, geometry, lane, height) for lane in range(m.LANES)]
            header = make_header(geometry, weight, number == 0, number == len(weights) - 1, windows)
            case.frame(header, cut_windows(rng, windows))
            index += 1
    assert case.skipped == 0
    case.end()
    return case


def edges():
    rng = random.Random(1002)
    case = Case("edges")
    config = Config(
        tile_origin=[(-12000 + 32 * lane, 15000) for lane in range(m.LANES)],
        dist_u=[-512, 300, 180, 256, -120, 90, -60],
        dist_v=[240, -150, 420, -70, 200, -110, 80],
        min_weight=0x700,
        out_frac=6,
    )
    case.configure(config)

    # Bands skip at the window edges in the first and in the last frame
    first = nominal_geometry(rng, config, 0, target=(900, 700))
    middle = nominal_geometry(rng, config, 3, target=(900, 700))
    last = nominal_geometry(rng, config, 6, target=(900, 700))
    frames = [
        (first, 0x8000, [place(config, first, 0, 22, x="left", shift_x=3),
                         place(config, first, 1, 22, y="top", shift_y=2),
                         place(config, first, 2, 22, x="left", y="top", shift_x=2, shift_y=1),
                         place(config, first, 3, 22, x="left", shift_x=1)]),
        (middle, 0x7000, [place(config, middle, 0, 22),
                          (0, 0, 0),
                          place(config, middle, 2, 64, y="bottom"),
                          place(config, middle, 3, 22, x="left", shift_x=1)]),
        (last, 0x6000, [place(config, last, 0, 22, x="right", shift_x=-3),
                        place(config, last, 1, 22, y="bottom", shift_y=-2),
                        place(config, last, 2, 22, x="right", y="bottom", shift_x=-1, shift_y=-1),
                        place(config, last, 3, 24, x="left", y="bottom", shift_x=2)]),
    ]

    # Frames whose first lanes have height 0, and one of header beats alone,
    # inside the co-add; their own generator keeps the other frames' data
    sparse_rng = random.Random(1012)
    sparse = []
    for index, (weight, heights) in enumerate([(0x5800, (0, 22, 0, 24)), (0x4800, (0, 0, 22, 22)),
                                               (0x7800, (0, 0, 0, 0))]):
        geometry = nominal_geometry(sparse_rng, config, 4 + index, target=(900, 700))
        windows = []
        for lane, height in enumerate(heights):
            WX, WY, _ = place(config, geometry, lane, 22)
            windows.append((WX, WY, height))
        sparse.append((geometry, weight, windows))
    frames[2:2] = sparse

    for number, (geometry, weight, windows) in enumerate(frames):
        header = make_header(geometry, weight, number == 0, number == len(frames) - 1, windows)
        source = sparse_rng if 2 <= number < 2 + len(sparse) else rng
        case.frame(header, cut_windows(source, windows))

    # 64-row windows with the footprint at each window edge, one HEIGHT field above 64
    placements = [
        [("left", "top", 64), ("right", "bottom", 64), ("centre", "centre", 100), ("right", "top", 64)],
        [("right", "bottom", 64), ("left", "top", 64), ("left", "bottom", 64), ("centre", "top", 64)],
    ]
    for number, placement in enumerate(placements):
        geometry = nominal_geometry(rng, config, 8 + 2 * number, target=(2000, 1500))
        windows = [place(config, geometry, lane, height, x=x, y=y)
                   for lane, (x, y, height) in enumerate(placement)]
        header = make_header(geometry, 0x8000 - 0x800 * number, number == 0, number == 1, windows)
        case.frame(header, cut_windows(rng, windows))
    case.end()
    return case


def badpix_windows(rng, offsets, frame_plan):
    """Quiet sky with bad clusters planted at the centre taps of chosen pixels."""
    windows = []
    for lane in range(m.LANES):
        window = sky_image(rng, m.WINDOW_COLUMNS, 22, 0.0)
        offset_x, offset_y = offsets[lane]
        planned = set()
        for kind, i, j in frame_plan[lane]:
            column = offset_x + i
            row = offset_y + j
            planned.update((row + r, column + k) for r in range(6) for k in range(6))
            if kind == "cluster":
                cells = [(row + 2 + r, column + 2 + k) for r in range(2) for k in range(2)]
            elif kind == "kernel":
                cells = [(row + r, column + k) for r in range(6) for k in range(6)]
            elif kind == "corner":
                cells = [(row, column)]
            elif kind == "negative":
                cells = [(row + 1, column + 2)]
            else:
                raise ValueError(kind)
            for cell_row, cell_column in cells:
                window[cell_row][cell_column] = m.BAD_SAMPLE
        # Random single bad pixels stay off the planned pixels' taps
        for _ in range(14):
            cell = (rng.randrange(22), rng.randrange(64))
            if cell not in planned:
                window[cell[0]][cell[1]] = m.BAD_SAMPLE
        windows.append(window)
    return windows


def badpix():
    rng = random.Random(1003)
    case = Case("badpix")
    config = Config(tile_origin=[(300 + 32 * lane, -200) for lane in range(m.LANES)],
                    dist_u=[0] * 7, dist_v=[0] * 7)
    case.configure(config)
    geometry = Geometry(1 << 21, 0, 0, 1 << 21, (-250 << 16) + 0x8000, (420 << 16) + 0x8000)
    windows = [place(config, geometry, lane, 22) for lane in range(m.LANES)]
    coordinates = [m.map_tile(config.coadd_set(), make_header(geometry, 0, True, True, windows), lane)
                   for lane in range(m.LANES)]
    offsets = []
    for lane in range(m.LANES):
        assert all(c.XP == 16 and c.YP == 16 and not c.skip for c in coordinates[lane])
        offsets.append((coordinates[lane][0].XI, coordinates[lane][0].YI))

    # Clusters and whole-kernel blocks in one frame, the other frame or both;
    # "corner" and "negative" put one bad tap where frame 2 covers a frame 1 drop
    both = [("cluster", 4, 3), ("kernel", 20, 9), ("cluster", 27, 13)]
    only_first = [("cluster", 12, 7), ("kernel", 6, 12), ("cluster", 16, 2)]
    only_second = [("cluster", 26, 4), ("kernel", 2, 10)]
    second_marks = [("corner", 12, 7), ("negative", 16, 2)]
    plans = [[both + only_first] * m.LANES, [both + only_second + second_marks] * m.LANES]
    weights = [0x8000, 0x4000]
    for number in range(2):
        header = make_header(geometry, weights[number], number == 0, number == 1, windows)
        result = case.frame(header, badpix_windows(rng, offsets, plans[number]))
        for lane in range(m.LANES):
            for kind, i, j in plans[number][lane]:
                pixel = result.values[lane][32 * j + i]
                if kind == "cluster":
                    assert pixel.W == 4096 * 4096 - (2505 + 2505) ** 2
                    assert pixel.status == "dropped"
                elif kind == "kernel":
                    assert pixel.W == 0 and pixel.status == "dropped"
    # The "corner" pixel ends below MIN_WEIGHT and the "negative" one above it
    for lane in range(m.LANES):
        assert case.tiles[4 * (32 * 7 + 12) + lane] == m.NO_DATA
        assert case.tiles[4 * (32 * 2 + 16) + lane] != m.NO_DATA
        for _, i, j in both:
            assert case.tiles[4 * (32 * j + i) + lane] == m.NO_DATA
    case.end()
    return case


def saturate_windows(rng):
    """Six-row windows: an edge, an alternating pattern and a masked one at phase 1/2."""
    high = 65534
    positive = (0, 2, 3, 5)                      # taps with positive weight at phase 1/2
    edge = [[high if column < 24 else 0 for column in range(64)] for _ in range(6)]
    alternating = [[high if ((row in positive) == ((column - 1) % 6 in positive)) else 0
                    for column in range(64)] for row in range(6)]
    masked = [[high if ((row in positive) == ((column - 1) % 6 in positive)) else m.BAD_SAMPLE
               for column in range(64)] for row in range(6)]
    noisy = [[min(high, max(0, (high if row < 3 else 0) + noise(rng, 800))) for column in range(64)]
             for row in range(6)]

    # A bad centre tap under the alternating pattern leaves a weight of 0.63 and
    # a flux of 2.1 times full scale, so the output reaches its limit
    for i in (6, 18):
        alternating[2][1 + i + 2] = m.BAD_SAMPLE
    return [edge, alternating, masked, noisy]


def saturate():
    rng = random.Random(1004)
    case = Case("saturate")
    config = Config(tile_origin=[(-20000 + 32 * lane, 7) for lane in range(m.LANES)],
                    dist_u=[0] * 7, dist_v=[0] * 7)
    case.configure(config)

    # A22 = 0 maps every tile row onto the same six window rows
    geometry = Geometry(1 << 21, 0, 0, 0, (20100 << 16) + 0x8000, (42 << 16) + 0x8000)
    windows = []
    for lane in range(m.LANES):
        TX, _ = config.tile_origin[lane]
        windows.append((TX + 20100 - 3, 40, 6))
    header = make_header(geometry, 0x8000, True, True, windows)
    for lane in range(m.LANES):
        tile = m.map_tile(config.coadd_set(), header, lane)
        assert all(c.XP == 16 and c.YP == 16 and c.YI == 0 and not c.skip for c in tile)
        assert [c.XI for c in tile[:32]] == [1 + i for i in range(32)]

    frames = 256
    for number in range(frames):
        header = make_header(geometry, 0x8000, number == 0, number == frames - 1, windows)
        case.frame(header, saturate_windows(rng))

    # The plan's bound on both sums, from the table's own largest good-tap weight
    kernel = m.kernel_table()
    largest = 0
    for phase_x in range(32):
        for phase_y in range(32):
            products = [a * b for a in kernel[phase_x] for b in kernel[phase_y]]
            largest = max(largest, sum(p for p in products if p > 0))
    assert case.max_weight <= frames * ((0x8000 * largest) >> 27) < 1 << 21
    assert case.max_flux <= frames * ((0x8000 * largest * 65534) >> 27) < 1 << 39
    print(f"saturate: largest good-tap weight {largest / 2 ** 24:.4f}, "
          f"weight sum {case.max_weight} of {frames * ((0x8000 * largest) >> 27)}, "
          f"flux sum {case.max_flux} ({case.max_flux / 2 ** 39:.3f} of 2^39)")
    case.end()
    return case


def coadd_switch():
    rng = random.Random(1005)
    case = Case("coadd_switch")
    first_config = Config(
        tile_origin=[(-3000 + 32 * lane, 2000) for lane in range(m.LANES)],
        dist_u=[200, -100, 60, 500, -40, 20, -300],
        dist_v=[-90, 310, -200, 45, 150, -75, 35],
        min_weight=0x600,
        out_frac=4,
    )
    second_config = Config(
        tile_origin=[(5000, 3000), (5032, 3000), (5000, 3016), (5032, 3016)],
        dist_u=[-350, 120, -240, -60, 95, -130, 210],
        dist_v=[170, -260, 90, -140, -55, 230, -15],
        min_weight=0xC00,
        out_frac=12,
    )

    # Identity and reset values
    case.read(m.ID)
    case.read(m.CONTROL)
    case.read(m.MIN_WEIGHT)
    case.read(m.DROP_COUNT)
    case.read(m.FRAME_COUNT)
    case.read(0x06)
    case.write(m.ID, 0x12345678)
    case.read(m.ID)

    case.configure(first_config, read_back="all")
    for number, weight in enumerate([0x8000, 0x6000]):
        geometry = nominal_geometry(rng, first_config, 2 * number, target=(1200, 800))
        windows = [place(first_config, geometry, lane, 22) for lane in range(m.LANES)]
        header = make_header(geometry, weight, number == 0, number == 1, windows)
        case.frame(header, cut_windows(rng, windows))

    # The next co-add's configuration is written while the first one is in flight
    case.configure(second_config, read_back="all")
    for number, weight in enumerate([0x3100, 0x3000]):
        geometry = nominal_geometry(rng, second_config, 5 + number, target=(300, 1600))
        windows = [place(second_config, geometry, lane, 24) for lane in range(m.LANES)]
        header = make_header(geometry, weight, number == 0, number == 1, windows)
        case.frame(header, cut_windows(rng, windows, bad_fraction=0.02))
    case.wait_frames(4)
    case.read(m.FRAME_COUNT)

    # Three one-frame co-adds back to back on the second co-add's geometry.
    # Each header is taken while the previous flush still runs, and the bench
    # stalls the tile port at the end of the first one's flush, so the third
    # flush job waits behind two others. Only MIN_WEIGHT and CONTROL change.
    # At half weight a pixel's weight sum spreads around 0x800 with its bad
    # taps, so each threshold gives no data where another gives a value.
    singles = [(0x840, 3), (0x7A0, 7), (0x880, 5)]
    thresholds = sorted(min_weight for min_weight, _ in singles)
    for number, (min_weight, out_frac) in enumerate(singles):
        if number == 2:
            case.wait_frames(5)
        case.write(m.CONTROL, out_frac)
        case.write(m.MIN_WEIGHT, min_weight)
        case.read(m.MIN_WEIGHT)
        geometry = nominal_geometry(rng, second_config, 7 + number, target=(300, 1600))
        windows = [place(second_config, geometry, lane, 24) for lane in range(m.LANES)]
        header = make_header(geometry, 0x4000, True, True, windows)
        result = case.frame(header, cut_windows(rng, windows, bad_fraction=0.05))
        sums = [pixel.weight_inc for lane_values in result.values for pixel in lane_values]
        assert sum(thresholds[0] <= weight < thresholds[-1] for weight in sums) > 100
        assert sum(0 < weight < thresholds[0] for weight in sums) > 100
    case.wait_frames(7)
    case.read(m.FRAME_COUNT)
    case.end()
    return case


def flush_stall():
    rng = random.Random(1006)
    case = Case("flush_stall")
    config = Config(
        tile_origin=[(-700 + 32 * lane, -9000) for lane in range(m.LANES)],
        dist_u=[120, -80, 45, -30, 60, -20, 15],
        dist_v=[-60, 90, -140, 25, -35, 50, -10],
    )
    case.configure(config)
    for number, weight in enumerate([0x8000, 0x5000]):
        geometry = nominal_geometry(rng, config, 1 + 3 * number, target=(600, 1000))
        windows = [place(config, geometry, lane, 22) for lane in range(m.LANES)]
        header = make_header(geometry, weight, number == 0, number == 1, windows)
        case.frame(header, cut_windows(rng, windows))
    case.end()
    return case


def short():
    rng = random.Random(1007)
    case = Case("short")
    config = Config(
        tile_origin=[(1000 + 32 * lane, 500) for lane in range(m.LANES)],
        dist_u=[64, -32, 16, 0, 0, 0, 0],
        dist_v=[-48, 24, 40, 0, 0, 0, 0],
        out_frac=5,
    )
    case.configure(config)

    # A shallow vertical scale keeps the whole tile inside eight rows
    A11 = fixed(1.0, 21)
    A21 = fixed(0.01, 21)
    A22 = fixed(0.08, 21)
    TU = (200 << 16) + 0x3A5C - (1000 << 16)
    TV = (300 << 16) + 0x91E7 - ((A21 * 1000 + A22 * 500) >> 5)
    geometry = Geometry(A11, fixed(-0.02, 21), A21, A22, TU, TV)
    windows = [place(config, geometry, lane, 8) for lane in range(m.LANES)]
    header = make_header(geometry, 0x8000, True, True, windows)
    case.frame(header, cut_windows(rng, windows))
    assert case.skipped == 0
    case.end()
    return case


def resume():
    rng = random.Random(1008)
    case = Case("resume")
    config = Config(
        tile_origin=[(2500, 2500), (2532, 2500), (2564, 2500), (2596, 2500)],
        dist_u=[90, 40, -70, 20, -15, 35, -45],
        dist_v=[-30, -65, 110, -25, 40, -20, 55],
        min_weight=0x900,
        out_frac=7,
    )
    geometries = [nominal_geometry(rng, config, 2, target=(700, 500)),
                  nominal_geometry(rng, config, 4, target=(700, 500))]
    flags = [(True, False), (False, True)]
    weights = [0x8000, 0x7800]
    for number in range(2):
        if number == 1:
            case.checkpoint()
        case.configure(config)
        windows = [place(config, geometries[number], lane, 22) for lane in range(m.LANES)]
        header = make_header(geometries[number], weights[number], *flags[number], windows)
        case.frame(header, cut_windows(rng, windows))
        if number == 0:
            case.wait_frames(1)
    case.end()
    return case


def done_reset():
    rng = random.Random(1009)
    case = Case("done_reset")

    # The bench runs this case in capture mode with no ring traffic, so the
    # frames use the registers' reset values.
    config = Config(tile_origin=[(0, 0)] * m.LANES, dist_u=[0] * 7, dist_v=[0] * 7)

    # Lane 0's window has two bottom rows that no pixel reads, and they end the
    # stream, so lane 0 finishes last when the bench holds them back.
    A21 = fixed(0.01, 21)
    A22 = fixed(0.08, 21)
    geometry = Geometry(fixed(1.0, 21), fixed(-0.02, 21), A21, A22, (200 << 16) + 0x3A5C, (300 << 16) + 0x91E7)
    windows = [place(config, geometry, 0, 10, y="top")]
    windows += [place(config, geometry, lane, 8) for lane in range(1, m.LANES)]
    _, _, yi_min, yi_max = footprint(config, geometry, 0)
    assert yi_max - yi_min + m.TAPS <= 8

    # Calibration frame, the frame that the reset hits, then a one-frame co-add
    flags = [(True, False), (True, False), (True, True)]
    for number, (first, last) in enumerate(flags):
        if number == 2:
            case.checkpoint()
        header = make_header(geometry, 0x8000 - 0x1000 * number, first, last, windows)
        case.frame(header, cut_windows(rng, windows))
        if number == 0:
            case.wait_frames(1)
    assert case.skipped == 0
    case.end()
    return case


CASES = [workload, edges, badpix, saturate, coadd_switch, flush_stall, short, resume, done_reset]


def main():
    # Skipped and dropped count pixel-frames, no data and limited count output pixels
    print(f"{'case':<14}{'frames':>7}{'beats':>9}{'tiles':>7}{'skipped':>9}{'dropped':>9}"
          f"{'no data':>9}{'limited':>9}{'max weight':>12}{'bytes':>10}")
    total = 0
    for build in CASES:
        case = build()
        size = case.save()
        total += size
        print(f"{case.name:<14}{case.frames:>7}{len(case.pixels):>9}{len(case.tiles):>7}"
              f"{case.skipped:>9}{case.dropped:>9}{case.no_data:>9}{case.limited:>9}"
              f"{case.max_weight:>12}{size:>10}")
    print(f"total bytes {total}")


if __name__ == "__main__":
    main()
