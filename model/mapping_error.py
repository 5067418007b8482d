#!/usr/bin/env python3
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsmp_model as m

UNIT = 2 ** -16                 # pixel
SKY_MIN = -(1 << 15)            # also the window origin's range
SKY_MAX = (1 << 15) - 1
A_LIMIT = 1 << 23               # 24-bit affine fields
TU_LIMIT = 1 << 31
LIMITS = (4096, 16384)          # 16 and 64 pixels
DIRECTED_ROWS = 256
DIRECTED_DRAWS = 64
RANDOM_TILES = 2000

# Cubic terms as powers of x and y, in register order
POWERS = ((2, 0), (1, 1), (0, 2), (3, 0), (2, 1), (1, 2), (0, 3))


# LAGRANGE WEIGHTS

def lagrange_weights(t):
    """Weights of nodes 0 to 3 at position t, in node spacings."""
    weights = []
    for k in range(4):
        weight = Fraction(1)
        for n in range(4):
            if n != k:
                weight *= (t - n) / (k - n)
        weights.append(weight)
    return weights


def node_gains():
    positive = 0
    total = 0
    for i in range(m.TILE_COLUMNS):
        weights = lagrange_weights(Fraction(i, 8))
        positive = max(positive, sum(w for w in weights if w > 0))
        total = max(total, sum(abs(w) for w in weights))
    return positive, total


def spacing_gain(spacing):
    return sum(abs(w) for w in lagrange_weights(Fraction(m.TILE_COLUMNS - 1, spacing)))


# DERIVED BOUND

def derived_bound(limit):
    """Bound on the error in units of 2^-16 pixel, coefficients up to limit.

    Three product floors and the Y2 and Y3 errors shift P0 by less than
    3 + limit (1 + 2) / 128, two product floors and Y2 shift P1 by less than
    2 + limit / 128, and P2 gets one product floor. These coefficient errors
    form a quadratic, which the stepping reproduces exactly. The three Horner
    floors move a node within a range of width 1 + |x| + x^2 <= 3 that
    includes 0, and the stepping weighs node errors with Lagrange weights whose
    positive part, the larger one, is at most `positive`.
    """
    positive, _ = node_gains()
    coefficients = 3 + Fraction(3 * limit, 128) + 2 + Fraction(limit, 128) + 1
    return coefficients + 3 * positive


# MODEL AGAINST THE EXACT MAP

def row_errors(dist, A11, A12, TX, Y):
    """Error of pixels 0 to 31 of one row in units of 2^-16 pixel, None where no window reaches."""
    base = Fraction(A12 * Y, 1 << 21)
    for k, (a, b) in enumerate(POWERS):
        if a == 0:
            base += Fraction(dist[k] * Y ** b, 1 << (8 + 15 * b))
    rest = Fraction(A11 * TX, 1 << 21) + base
    TU = max(-TU_LIMIT, min(TU_LIMIT - 1, -round(rest * (1 << 16))))
    stepped = m.axis_row(A11, A12, TU, dist, TX, Y, 0)
    errors = []
    for i in range(m.TILE_COLUMNS):
        X = TX + i
        exact = Fraction(A11 * X, 1 << 21) + Fraction(TU, 1 << 16) + base
        for k, (a, b) in enumerate(POWERS):
            if a > 0:
                exact += Fraction(dist[k] * X ** a * Y ** b, 1 << (8 + 15 * (a + b)))
        # Some window origin must put XI in 0 to 58
        if not SKY_MIN + 2 <= exact < SKY_MAX + 61:
            errors.append(None)
            continue
        errors.append(Fraction(stepped[i], 1 << 10) - exact * (1 << 16))
    return errors


class Worst:
    def __init__(self):
        self.error = Fraction(0)
        self.case = None
        self.pixels = 0

    def add(self, errors, case):
        for i, error in enumerate(errors):
            if error is None:
                continue
            self.pixels += 1
            if abs(error) > abs(self.error):
                self.error = error
                self.case = case + (i,)


# SEARCHES

def floor_errors(Y):
    """Amounts by which the floors lower Y2 and Y3 below Y^2 / 2^15 and Y^3 / 2^30."""
    square = (Y * Y) >> 15
    square_error = Fraction(Y * Y, 1 << 15) - square
    cube_error = Fraction(Y ** 3, 1 << 30) - ((square * Y) >> 15)
    return square_error, cube_error


def row_score(Y):
    square_error, cube_error = floor_errors(Y)
    return 2 * square_error + abs(cube_error)


def directed_search(limit, rng, worst):
    ranked = sorted(range(SKY_MIN, SKY_MAX + 1), key=row_score, reverse=True)
    for Y in ranked[:DIRECTED_ROWS]:
        y_sign = 1 if floor_errors(Y)[1] >= 0 else -1
        for TX in (SKY_MIN, SKY_MAX - m.TILE_COLUMNS + 1):
            x_sign = 1 if TX > 0 else -1
            for _ in range(DIRECTED_DRAWS):
                dist = [rng.randint(-limit, limit) for _ in range(7)]
                dist[m.TERM_Y2] = limit
                dist[m.TERM_Y3] = limit * y_sign
                dist[m.TERM_XY2] = limit * x_sign
                A11 = rng.randrange(-A_LIMIT, A_LIMIT)
                A12 = rng.randrange(-A_LIMIT, A_LIMIT)
                worst.add(row_errors(dist, A11, A12, TX, Y), (dist, A11, A12, TX, Y))


def random_search(limit, rng, worst):
    for _ in range(RANDOM_TILES):
        dist = [rng.randint(-limit, limit) for _ in range(7)]
        A11 = rng.randrange(-A_LIMIT, A_LIMIT)
        A12 = rng.randrange(-A_LIMIT, A_LIMIT)
        TX = rng.randint(SKY_MIN, SKY_MAX - m.TILE_COLUMNS + 1)
        TY = rng.randint(SKY_MIN, SKY_MAX - m.TILE_ROWS + 1)
        for j in range(m.TILE_ROWS):
            worst.add(row_errors(dist, A11, A12, TX, TY + j), (dist, A11, A12, TX, TY + j))


def report(name, worst):
    dist, A11, A12, TX, Y, i = worst.case
    print(f"  {name}: {worst.pixels} pixels, largest {float(abs(worst.error)) * UNIT:.5f} pixel"
          f" ({float(worst.error):.1f} units) at DIST {dist}, A11 {A11}, A12 {A12},"
          f" X {TX + i}, Y {Y}")


def main():
    start = time.time()
    positive, total = node_gains()
    print(f"Lagrange gain at pixel 31: {float(total):.2f} (positive part {float(positive):.2f}),"
          f" nodes one pixel apart {float(spacing_gain(1)):.0f},"
          f" four apart {float(spacing_gain(4)):.0f}")
    example = row_errors([16384, 15269, 16383, 16106, 16185, 16381, 16383],
                         -2422414, 682831, 32302, 31748 + 13)[31]
    print(f"example point: {float(example) * UNIT:.5f} pixel")
    for limit in LIMITS:
        rng = random.Random(limit)
        bound = derived_bound(limit)
        print(f"coefficients up to {limit / 256:g} pixels: derived bound"
              f" {float(bound):.1f} units, {float(bound) * UNIT:.5f} pixel")
        directed = Worst()
        directed_search(limit, rng, directed)
        report("directed search", directed)
        uniform = Worst()
        random_search(limit, rng, uniform)
        report("random search", uniform)
        assert abs(directed.error) < bound and abs(uniform.error) < bound
    print(f"run time {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
