# Natrolite-SNE reference model

import math

PASSES = 12
MICRO_STEPS = 12
RANGE_LIMIT = 2047

A_WIDTH = 22
A_FRACTION = 4
X_WIDTH = 25
ROTATOR_WIDTH = 24
V_WIDTH = 24
V_FRACTION = 14

PAIRS = ((0, 1, 2), (0, 2, 1), (1, 2, 0))


def _gain():
    gain = 1.0
    for step in range(MICRO_STEPS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * step))
    return gain


K = _gain()
CG = round(2 ** 17 / (2 * K * K))
CIK = round(2 ** 16 / K)
CK = round(2 ** 16 * K)
CS = round(2 ** 24 / K ** PASSES)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def checked(value, width, what):
    if not fits(value, width):
        raise OverflowError(f"{what} = {value} does not fit {width} bits")
    return value


# word packing

def pack_point(x, y, z):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32


def unpack_point(word):
    return tuple(signed(word >> (16 * axis), 16) for axis in range(3))


def pack_query(point, slots, mask, tag):
    word = pack_point(*point)
    for index, slot in enumerate(slots):
        word |= (slot & 0x7FF) << (48 + 11 * index)
    word |= (mask & 0xFFFF) << 224
    word |= (tag & 0xFFF) << 240
    return word


def unpack_query(word):
    return {
        "point": unpack_point(word & ((1 << 48) - 1)),
        "slots": [(word >> (48 + 11 * index)) & 0x7FF for index in range(16)],
        "mask": (word >> 224) & 0xFFFF,
        "tag": (word >> 240) & 0xFFF,
    }


def pack_normal(normal, tag, degenerate):
    word = pack_point(*normal)
    return word | (tag & 0xFFF) << 48 | int(bool(degenerate)) << 60


def unpack_normal(word):
    return {
        "normal": unpack_point(word & ((1 << 48) - 1)),
        "tag": (word >> 48) & 0xFFF,
        "degenerate": (word >> 60) & 1,
        "spare": word >> 61,
    }


# covariance lanes

def covariance(query_point, points):
    """Count, sums and exact integer matrix [Cxx, Cyy, Czz, Cxy, Cxz, Cyz] of the kept neighbors."""
    count = 0
    sums = [0, 0, 0]
    products = [0] * 6
    for point in points:
        offset = [point[axis] - query_point[axis] for axis in range(3)]
        if any(abs(value) > RANGE_LIMIT for value in offset):
            continue
        count += 1
        for axis in range(3):
            sums[axis] += offset[axis]
        dx, dy, dz = offset
        for index, value in enumerate((dx * dx, dy * dy, dz * dz, dx * dy, dx * dz, dy * dz)):
            products[index] += value
    for value in sums:
        checked(value, 16, "offset sum")
    for value in products:
        checked(value, 27, "product sum")
    pairs = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))
    matrix = [checked(count * products[index] - sums[a] * sums[b], 32, "covariance")
              for index, (a, b) in enumerate(pairs)]
    return count, {"sums": sums, "products": products}, matrix


# matrix former

def round_shift(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def scale(matrix):
    """Smallest common shift for which every rounded entry fits 16 bits, and the scaled entries."""
    shift = 0
    while True:
        scaled = [round_shift(value, shift) for value in matrix]
        if all(fits(value, 16) for value in scaled):
            return shift, scaled
        shift += 1


# rotation engine

def _sigma(value):
    return 1 if value >= 0 else -1


def _rotate(u, w, directions):
    for step, direction in enumerate(directions):
        u, w = u + direction * (w >> step), w - direction * (u >> step)
        checked(u, ROTATOR_WIDTH, "rotator")
        checked(w, ROTATOR_WIDTH, "rotator")
    return u, w


def vectoring(x, y):
    """Twelve doubled CORDIC steps; returns the final x and the direction bits."""
    checked(x, X_WIDTH, "vector x")
    checked(y, X_WIDTH, "vector y")
    directions = []
    for step in range(MICRO_STEPS):
        direction = _sigma(y)
        shifted_x = x << 1 if step == 0 else x >> (step - 1)
        shifted_y = y << 1 if step == 0 else y >> (step - 1)
        x, y = (x - (x >> (2 * step)) + direction * shifted_y,
                y - (y >> (2 * step)) - direction * shifted_x)
        checked(x, X_WIDTH, "vector x")
        checked(y, X_WIDTH, "vector y")
        directions.append(direction)
    return x, directions


def rotation_pass(a, vectors, pass_index):
    """One Jacobi pass on a = 3x3 list (units of 2^-4) and vectors = 3x3 list (units of 2^-14)."""
    p, q, r = PAIRS[pass_index % 3]
    x_final, directions = vectoring(a[p][p] - a[q][q], 2 * a[p][q])

    new_a = [row[:] for row in a]
    new_v = [row[:] for row in vectors]

    half_sum = (a[p][p] + a[q][q]) >> 1
    half_length = (x_final * CG) >> 17
    new_a[p][p] = half_sum + half_length
    new_a[q][q] = half_sum - half_length
    new_a[p][q] = new_a[q][p] = 0

    u_pr, u_qr = _rotate(a[p][r], a[q][r], directions)
    new_a[p][r] = new_a[r][p] = (u_pr * CIK) >> 16
    new_a[q][r] = new_a[r][q] = (u_qr * CIK) >> 16

    for row in range(3):
        new_v[row][p], new_v[row][q] = _rotate(vectors[row][p], vectors[row][q], directions)
        new_v[row][r] = (vectors[row][r] * CK) >> 16

    for row in range(3):
        for column in range(3):
            checked(new_a[row][column], A_WIDTH, "matrix entry")
            checked(new_v[row][column], V_WIDTH, "vector entry")
    return new_a, new_v, directions


def engine(scaled, trace=None):
    """Twelve passes on the scaled entries [a00, a11, a22, a01, a02, a12]; returns (diagonal, V)."""
    a00, a11, a22, a01, a02, a12 = (value << A_FRACTION for value in scaled)
    a = [[a00, a01, a02], [a01, a11, a12], [a02, a12, a22]]
    one = 1 << V_FRACTION
    vectors = [[one, 0, 0], [0, one, 0], [0, 0, one]]
    for pass_index in range(PASSES):
        a, vectors, directions = rotation_pass(a, vectors, pass_index)
        if trace is not None:
            trace.append({"pass": pass_index, "a": [row[:] for row in a],
                          "v": [row[:] for row in vectors], "directions": directions})
    return [a[index][index] for index in range(3)], vectors


# selector

def select(diagonal, vectors):
    """Index of the smallest diagonal entry (lowest on ties) and its gain-corrected column."""
    index = min(range(3), key=lambda column: (diagonal[column], column))
    normal = tuple((vectors[row][index] * CS) >> 24 for row in range(3))
    for value in normal:
        checked(value, 16, "normal")
    return index, normal


def flip(normal, flip_reference):
    dot = sum(normal[axis] * flip_reference[axis] for axis in range(3))
    return tuple(-value for value in normal) if dot < 0 else tuple(normal)


def unflipped_normal(query_point, points):
    """Normal before the flip, and the degenerate flag, of one query's valid neighbor points."""
    count, _, matrix = covariance(query_point, points)
    _, scaled = scale(matrix)
    diagonal, vectors = engine(scaled)
    _, normal = select(diagonal, vectors)
    if count < 3:
        return (0, 0, 0), 1
    return normal, 0


def neighbor_points(query, window):
    return [window[query["slots"][index]] for index in range(16) if query["mask"] >> index & 1]


def normal_word(query_word, window, origin):
    """The 64-bit normal word for a query word, a window (slot -> point) and the committed origin."""
    query = unpack_query(query_word)
    normal, degenerate = unflipped_normal(query["point"], neighbor_points(query, window))
    reference = tuple(origin[axis] - query["point"][axis] for axis in range(3))
    return pack_normal(flip(normal, reference), query["tag"], degenerate)


def bank_counts(query):
    counts = [0] * 8
    for index in range(16):
        if query["mask"] >> index & 1:
            counts[query["slots"][index] & 7] += 1
    return counts


def is_two_frame(query, lanes=2):
    limit = 2 if lanes == 2 else 14
    return max(bank_counts(query)) > limit
