import math
from dataclasses import dataclass, field

# SIZES
LANES = 4
TILE_COLUMNS = 32
TILE_ROWS = 16
TILE_PIXELS = TILE_COLUMNS * TILE_ROWS
WINDOW_COLUMNS = 64
WINDOW_ROWS = 64
HEADER_BEATS = 7
BEATS_PER_ROW = WINDOW_COLUMNS // 4
BEATS_PER_UNIT = 2
TAPS = 6
NODES = (0, 8, 16, 24)
NODE_LIMIT = 1 << 27       # 2,048 pixels

# NUMBER FORMATS
BAD_SAMPLE = 0xFFFF
KERNEL_ONE = 1 << 12
DROP_LIMIT = 1 << 23
FLUX_MAX = (1 << 39) - 1
FLUX_MIN = -(1 << 39)
WEIGHT_MAX = (1 << 23) - 1
OUTPUT_LIMIT = (1 << 25) - 1
OUT_FRAC_MAX = 8
NO_DATA = 0x80000000

# REGISTER MAP
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
DROP_COUNT = 0x03
MIN_WEIGHT = 0x04
FRAME_COUNT = 0x05
TILE_ORIGIN = 0x08
DIST_U = 0x10
DIST_V = 0x18
BLOCK_ID = 0x52534D50

# Distortion terms in register order k = 0 to 6
TERM_X2, TERM_XY, TERM_Y2, TERM_X3, TERM_X2Y, TERM_XY2, TERM_Y3 = range(7)

CONFIG_DEFAULTS = {CONTROL: 0x00000008, MIN_WEIGHT: 0x00000800}
CONFIG_MASKS = {CONTROL: 0xF, MIN_WEIGHT: 0xFFFFFF}
CONFIG_MASKS.update({TILE_ORIGIN + lane: 0xFFFFFFFF for lane in range(LANES)})
CONFIG_MASKS.update({DIST_U + term: 0xFFFFFF for term in range(7)})
CONFIG_MASKS.update({DIST_V + term: 0xFFFFFF for term in range(7)})


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# KERNEL

def lanczos3(t):
    if t == 0:
        return 1.0
    if abs(t) >= 3:
        return 0.0
    angle = math.pi * t
    return (math.sin(angle) / angle) * (math.sin(angle / 3) / (angle / 3))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def kernel_table():
    table = []
    for phase in range(17):
        raw = [lanczos3(phase / 32 + 2 - k) for k in range(TAPS)]
        total = sum(raw)
        taps = [round_half_away(KERNEL_ONE * value / total) for value in raw]
        remainder = KERNEL_ONE - sum(taps)
        if phase < 16:
            taps[2] += remainder
        else:
            assert remainder % 2 == 0
            taps[2] += remainder // 2
            taps[3] += remainder // 2
        table.append(taps)
    for phase in range(17, 32):
        table.append([table[32 - phase][5 - k] for k in range(TAPS)])
    for taps in table:
        assert sum(taps) == KERNEL_ONE
        assert all(-(1 << 13) <= tap < (1 << 13) for tap in taps)
    return table


def kernel_rounding_margin():
    """Smallest distance of a scaled tap from a rounding boundary, phases 0 to 16."""
    margin = 1.0
    for phase in range(17):
        raw = [lanczos3(phase / 32 + 2 - k) for k in range(TAPS)]
        total = sum(raw)
        for value in raw:
            scaled = abs(KERNEL_ONE * value / total)
            if scaled > 1e-9:
                margin = min(margin, abs(scaled - math.floor(scaled) - 0.5))
    return margin


# REGISTERS AND CO-ADD SET

@dataclass
class CoaddSet:
    out_frac: int
    min_weight: int
    tile_origin: list      # (TX, TY) of each lane
    dist_u: list
    dist_v: list


class Registers:
    def __init__(self):
        self.values = {address: CONFIG_DEFAULTS.get(address, 0) for address in CONFIG_MASKS}
        self.frame_count = 0

    def write(self, address, value):
        if address in CONFIG_MASKS:
            self.values[address] = value & CONFIG_MASKS[address]

    def read(self, address):
        if address == ID:
            return BLOCK_ID
        if address == STATUS:
            raise ValueError("STATUS depends on timing and is not modelled")
        if address == DROP_COUNT:
            return 0
        if address == FRAME_COUNT:
            return self.frame_count & 0xFFFFFFFF
        return self.values.get(address, 0)

    def snapshot(self):
        tile_origin = []
        for lane in range(LANES):
            word = self.values[TILE_ORIGIN + lane]
            tile_origin.append((signed(word, 16), signed(word >> 16, 16)))
        return CoaddSet(
            out_frac=self.values[CONTROL] & 0xF,
            min_weight=self.values[MIN_WEIGHT],
            tile_origin=tile_origin,
            dist_u=[signed(self.values[DIST_U + k], 24) for k in range(7)],
            dist_v=[signed(self.values[DIST_V + k], 24) for k in range(7)],
        )


# FRAME HEADER AND STREAM

@dataclass
class Header:
    A11: int
    A12: int
    A21: int
    A22: int
    TU: int
    TV: int
    weight: int
    first: bool
    last: bool
    windows: list          # (WX, WY, HEIGHT field) of each lane

    def height(self, lane):
        return min(self.windows[lane][2], WINDOW_ROWS)


def encode_header(header):
    beats = [
        (header.A11 & 0xFFFFFF) | ((header.A12 & 0xFFFFFF) << 24) | ((header.weight & 0xFFFF) << 48),
        (header.A21 & 0xFFFFFF) | ((header.A22 & 0xFFFFFF) << 24)
        | (int(header.first) << 48) | (int(header.last) << 49),
        (header.TU & 0xFFFFFFFF) | ((header.TV & 0xFFFFFFFF) << 32),
    ]
    for WX, WY, height in header.windows:
        assert 0 <= height < 128
        beats.append((WX & 0xFFFF) | ((WY & 0xFFFF) << 16) | (height << 32))
    return beats


def decode_header(beats):
    assert len(beats) == HEADER_BEATS
    windows = []
    for lane in range(LANES):
        beat = beats[3 + lane]
        windows.append((signed(beat, 16), signed(beat >> 16, 16), (beat >> 32) & 0x7F))
    return Header(
        A11=signed(beats[0], 24),
        A12=signed(beats[0] >> 24, 24),
        weight=(beats[0] >> 48) & 0xFFFF,
        A21=signed(beats[1], 24),
        A22=signed(beats[1] >> 24, 24),
        first=bool((beats[1] >> 48) & 1),
        last=bool((beats[1] >> 49) & 1),
        TU=signed(beats[2], 32),
        TV=signed(beats[2] >> 32, 32),
        windows=windows,
    )


def interleave_order(heights):
    """Lane and unit index of every two-beat unit of a frame's window stream."""
    remaining = [height * BEATS_PER_ROW // BEATS_PER_UNIT for height in heights]
    sent = [0] * LANES
    order = []
    while any(remaining):
        for lane in range(LANES):
            if remaining[lane]:
                order.append((lane, sent[lane]))
                sent[lane] += 1
                remaining[lane] -= 1
    return order


def pack_beat(samples):
    return samples[0] | (samples[1] << 16) | (samples[2] << 32) | (samples[3] << 48)


def encode_frame(header, windows):
    heights = [header.height(lane) for lane in range(LANES)]
    for lane in range(LANES):
        assert len(windows[lane]) == heights[lane]
        assert all(len(row) == WINDOW_COLUMNS for row in windows[lane])
    beats = encode_header(header)
    for lane, unit in interleave_order(heights):
        for beat_index in (2 * unit, 2 * unit + 1):
            row, beat = divmod(beat_index, BEATS_PER_ROW)
            beats.append(pack_beat(windows[lane][row][4 * beat:4 * beat + 4]))
    return beats


def decode_frame(beats):
    header = decode_header(beats[:HEADER_BEATS])
    heights = [header.height(lane) for lane in range(LANES)]
    assert len(beats) == stream_length(heights)
    windows = [[[0] * WINDOW_COLUMNS for _ in range(height)] for height in heights]
    position = HEADER_BEATS
    for lane, unit in interleave_order(heights):
        for beat_index in (2 * unit, 2 * unit + 1):
            row, beat = divmod(beat_index, BEATS_PER_ROW)
            word = beats[position]
            position += 1
            for sample in range(4):
                windows[lane][row][4 * beat + sample] = (word >> (16 * sample)) & 0xFFFF
    return header, windows


def stream_length(heights):
    return HEADER_BEATS + BEATS_PER_ROW * sum(heights)


# MAPPING

@dataclass
class Coordinate:
    XI: int
    XP: int
    YI: int
    YP: int
    skip: bool


def axis_coefficients(linear, cross, offset, dist, Y):
    """P3 to P0 of one axis for sky row Y (16 fractional bits)."""
    Y2 = (Y * Y) >> 15
    Y3 = (Y2 * Y) >> 15
    P3 = dist[TERM_X3] << 8
    P2 = (dist[TERM_X2] << 8) + ((dist[TERM_X2Y] * Y) >> 7)
    P1 = (linear << 10) + ((dist[TERM_XY] * Y) >> 7) + ((dist[TERM_XY2] * Y2) >> 7)
    P0 = offset + ((cross * Y) >> 5) + ((dist[TERM_Y2] * Y2) >> 7) + ((dist[TERM_Y3] * Y3) >> 7)
    return P3, P2, P1, P0


def horner(coefficients, X):
    P3, P2, P1, P0 = coefficients
    H = ((P3 * X) >> 15) + P2
    H = ((H * X) >> 15) + P1
    return ((H * X) >> 15) + P0


def forward_differences(nodes):
    f0, f1, f2, f3 = nodes
    D1 = f1 - f0
    D2 = f2 - 2 * f1 + f0
    D3 = f3 - 3 * f2 + 3 * f1 - f0
    F = f0 << 10
    E1 = 128 * D1 - 56 * D2 + 35 * D3
    E2 = 16 * D2 - 14 * D3
    E3 = 2 * D3
    return F, E1, E2, E3


def step_row(nodes):
    """Coordinate of pixels 0 to 31 of a row, 26 fractional bits."""
    F, E1, E2, E3 = forward_differences(nodes)
    values = []
    for _ in range(TILE_COLUMNS):
        values.append(F)
        F += E1
        E1 += E2
        E2 += E3
    return values


def axis_nodes(linear, cross, offset, dist, TX, Y, origin):
    coefficients = axis_coefficients(linear, cross, offset, dist, Y)
    return [horner(coefficients, TX + i) - (origin << 16) for i in NODES]


def axis_row(linear, cross, offset, dist, TX, Y, origin):
    return step_row(axis_nodes(linear, cross, offset, dist, TX, Y, origin))


def row_is_far(u_nodes, v_nodes):
    return any(abs(f) >= NODE_LIMIT for f in u_nodes + v_nodes)


def check_sky(value):
    assert -(1 << 15) <= value < (1 << 15), "sky position wraps"


def map_row(coadd_set, header, lane, j):
    TX, TY = coadd_set.tile_origin[lane]
    Y = TY + j
    check_sky(Y)
    check_sky(TX)
    check_sky(TX + TILE_COLUMNS - 1)
    WX, WY, _ = header.windows[lane]
    height = header.height(lane)
    u_nodes = axis_nodes(header.A11, header.A12, header.TU, coadd_set.dist_u, TX, Y, WX)
    v_nodes = axis_nodes(header.A21, header.A22, header.TV, coadd_set.dist_v, TX, Y, WY)
    far = row_is_far(u_nodes, v_nodes)
    u = step_row(u_nodes)
    v = step_row(v_nodes)
    row = []
    for i in range(TILE_COLUMNS):
        XI = (u[i] >> 26) - 2
        XP = (u[i] >> 21) & 31
        YI = (v[i] >> 26) - 2
        YP = (v[i] >> 21) & 31
        skip = far or XI < 0 or XI > WINDOW_COLUMNS - TAPS or YI < 0 or YI > height - TAPS
        row.append(Coordinate(XI, XP, YI, YP, skip))
    return row


def map_tile(coadd_set, header, lane):
    coordinates = []
    for j in range(TILE_ROWS):
        coordinates.extend(map_row(coadd_set, header, lane, j))
    return coordinates


def true_map(coadd_set, header, lane, i, j):
    """Floating-point position (window-relative, pixels) from the exact cubic map."""
    TX, TY = coadd_set.tile_origin[lane]
    X = TX + i
    Y = TY + j
    x = X / 2 ** 15
    y = Y / 2 ** 15
    terms = [x * x, x * y, y * y, x ** 3, x * x * y, x * y * y, y ** 3]
    WX, WY, _ = header.windows[lane]
    u = header.A11 / 2 ** 21 * X + header.A12 / 2 ** 21 * Y + header.TU / 2 ** 16
    v = header.A21 / 2 ** 21 * X + header.A22 / 2 ** 21 * Y + header.TV / 2 ** 16
    u += sum(coadd_set.dist_u[k] / 2 ** 8 * terms[k] for k in range(7))
    v += sum(coadd_set.dist_v[k] / 2 ** 8 * terms[k] for k in range(7))
    return u - WX, v - WY


# FILTER AND CO-ADD

def filter_pixel(window, kernel, coordinate):
    """Flux V (14 fractional bits) and good-tap weight W (24 fractional bits)."""
    weights_x = kernel[coordinate.XP]
    weights_y = kernel[coordinate.YP]
    V = 0
    W = 0
    for r in range(TAPS):
        samples = window[coordinate.YI + r]
        H = 0
        G = 0
        for k in range(TAPS):
            sample = samples[coordinate.XI + k]
            if sample != BAD_SAMPLE:
                H += weights_x[k] * sample
                G += weights_x[k]
        Q = H >> 10
        V += weights_y[r] * Q
        W += weights_y[r] * G
    return V, W


def increments(weight, V, W):
    return (weight * V) >> 17, (weight * W) >> 27


@dataclass
class Contribution:
    status: str            # used, skipped or dropped
    flux_inc: int = 0
    weight_inc: int = 0
    V: int = 0
    W: int = 0


def contribution(window, kernel, coordinate, weight):
    if coordinate.skip:
        return Contribution("skipped")
    V, W = filter_pixel(window, kernel, coordinate)
    if W < DROP_LIMIT:
        return Contribution("dropped", 0, 0, V, W)
    flux_inc, weight_inc = increments(weight, V, W)
    return Contribution("used", flux_inc, weight_inc, V, W)


def accumulate(old_flux, old_weight, flux_inc, weight_inc, first):
    if first:
        flux, weight = flux_inc, weight_inc
    else:
        assert old_flux is not None, "co-add continues from unknown accumulator contents"
        flux, weight = old_flux + flux_inc, old_weight + weight_inc
    flux = max(FLUX_MIN, min(FLUX_MAX, flux))
    weight = min(WEIGHT_MAX, weight)
    return flux, weight


def normalize(flux, weight, out_frac, min_weight):
    frac = min(out_frac, OUT_FRAC_MAX)
    if weight < min_weight or weight == 0:
        return NO_DATA
    assert weight > 0
    quotient = min((abs(flux) << frac) // weight, OUTPUT_LIMIT)
    value = quotient if flux >= 0 else -quotient
    return value & 0xFFFFFFFF


# BLOCK

@dataclass
class FrameResult:
    tiles: list
    skipped: int = 0
    dropped: int = 0
    no_data: int = 0
    limited: int = 0
    max_weight: int = 0
    max_flux: int = 0
    values: list = field(default_factory=list)     # contribution of every lane and pixel


class Block:
    """Co-add state of the block as seen from its ports, one frame at a time."""

    def __init__(self):
        self.kernel = kernel_table()
        self.flux = [[None] * TILE_PIXELS for _ in range(LANES)]
        self.weight = [[None] * TILE_PIXELS for _ in range(LANES)]
        self.reset()

    def reset(self):
        # Core reset: registers and co-add sets cleared, SRAM contents kept
        self.registers = Registers()
        self.coadd_set = None

    def ring_write(self, address, value):
        self.registers.write(address, value)

    def ring_read(self, address):
        return self.registers.read(address)

    def copies_set(self, header):
        return header.first or self.coadd_set is None

    def frame(self, beats):
        header, windows = decode_frame(beats)
        if self.copies_set(header):
            self.coadd_set = self.registers.snapshot()
        coadd_set = self.coadd_set
        result = FrameResult(tiles=[])

        for lane in range(LANES):
            coordinates = map_tile(coadd_set, header, lane)
            lane_values = []
            for p, coordinate in enumerate(coordinates):
                pixel = contribution(windows[lane], self.kernel, coordinate, header.weight)
                result.skipped += pixel.status == "skipped"
                result.dropped += pixel.status == "dropped"
                lane_values.append(pixel)
                flux, weight = accumulate(self.flux[lane][p], self.weight[lane][p],
                                          pixel.flux_inc, pixel.weight_inc, header.first)
                self.flux[lane][p] = flux
                self.weight[lane][p] = weight
                result.max_weight = max(result.max_weight, weight)
                result.max_flux = max(result.max_flux, abs(flux))
            result.values.append(lane_values)

        if header.last:
            for p in range(TILE_PIXELS):
                for lane in range(LANES):
                    value = normalize(self.flux[lane][p], self.weight[lane][p],
                                      coadd_set.out_frac, coadd_set.min_weight)
                    if value == NO_DATA:
                        result.no_data += 1
                    elif value in (OUTPUT_LIMIT, (-OUTPUT_LIMIT) & 0xFFFFFFFF):
                        result.limited += 1
                    result.tiles.append(value)

        self.registers.frame_count += 1
        return result


# CASE REPLAY

def run_case(commands, pixels):
    """Run a case's command and pixel words; return the tile beats and check ring reads."""
    block = Block()
    tiles = []
    position = 0
    frames_queued = 0
    frames_waited = 0
    for command in commands:
        opcode = command >> 72
        address = (command >> 64) & 0xFF
        value = command & 0xFFFFFFFF
        if opcode == 0x01:
            block.ring_write(address, value)
        elif opcode == 0x02:
            if address == FRAME_COUNT:
                assert frames_waited == frames_queued, "FRAME_COUNT read with frames in flight"
            seen = block.ring_read(address)
            assert seen == value, f"ring read {address:#04x}: {seen:#010x} != {value:#010x}"
        elif opcode == 0x03:
            tiles.extend(block.frame(pixels[position:position + value]).tiles)
            position += value
            frames_queued += 1
        elif opcode == 0x04:
            assert value <= frames_queued
            frames_waited = max(frames_waited, value)
        elif opcode == 0x05:
            assert value <= len(tiles)
        elif opcode == 0x06:
            # The bench resets the core at a checkpoint
            frames_waited = frames_queued
            block.reset()
        elif opcode == 0x00:
            assert value == len(tiles)
            assert position == len(pixels)
            return tiles
        else:
            raise ValueError(f"unknown opcode {opcode:#x}")
    raise ValueError("command list has no end")
