STRIPE = 48
WINDOW_COLUMNS = 64
WINDOW_MARGIN = 6
REACH_LOW = -384
REACH_HIGH = 383

K0 = (1, 4, 6, 4, 1)
K1 = (-2, -4, 0, 4, 2)
K2 = (4, 4, 0, 4, 4)
AVERAGE_WEIGHTS = {5: (1, 4, 6, 4, 1), 3: (1, 2, 1)}
AVERAGE_SHIFT = {5: 6, 3: 2}

# the size parameter as built: three taps came nearest the planned cell count
AVG_TAPS = 3


# narrowing

def saturate(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def rs(x, s, n):
    if s > 0:
        x = (x + (1 << (s - 1)) - (1 if x < 0 else 0)) >> s
    return saturate(x, n)


def clamp(x, low, high):
    return max(low, min(high, x))


def signed(value, n):
    value &= (1 << n) - 1
    return value - (1 << n) if value >> (n - 1) else value


# stripe geometry

def stripe_count(width):
    return (width + STRIPE - 1) // STRIPE


def stripe_width(width, s):
    return min(STRIPE, width - STRIPE * s)


def stripe_image_column(s, x, width):
    return clamp(STRIPE * s - 2 + x, 0, width - 1)


# expansion

def expand_pixel(columns):
    # five columns of vertical taps, each holding rows y - 2 to y + 2
    v0 = [sum(k * p for k, p in zip(K0, taps)) for taps in columns]
    v1 = [sum(k * p for k, p in zip(K1, taps)) for taps in columns]
    v2 = [sum(k * p for k, p in zip(K2, taps)) for taps in columns]

    q00 = sum(k * v for k, v in zip(K0, v0))
    q10 = sum(k * v for k, v in zip(K1, v0))
    q20 = sum(k * v for k, v in zip(K2, v0))
    q01 = sum(k * v for k, v in zip(K0, v1))
    q11 = sum(k * v for k, v in zip(K1, v1))
    q02 = sum(k * v for k, v in zip(K0, v2))

    rxx = rs((q20 - q00) * 2731, 16, 12)
    ryy = rs((q02 - q00) * 2731, 16, 12)
    rxy = rs(q11, 4, 12)
    bx = rs(q10, 4, 12)
    by = rs(q01, 4, 12)
    return (rxx, ryy, rxy, bx, by)


def expansion_stripe(luma_rows, height):
    c = len(luma_rows[0])
    result = []
    for y in range(height):
        rows = [luma_rows[clamp(y + t, 0, height - 1)] for t in range(-2, 3)]
        taps = [[row[x] for row in rows] for x in range(c)]
        result.append([expand_pixel(taps[x - 2:x + 3]) for x in range(2, c - 2)])
    return result


# gather and interpolation

def interpolate(c00, c10, c01, c11, fx, fy):
    a0 = 64 * c00 + fx * (c10 - c00)
    a1 = 64 * c01 + fx * (c11 - c01)
    v = 64 * a0 + fy * (a1 - a0)
    return rs(v, 12, 12)


def relative_sample(dx, dy, ox, oy):
    ex = clamp(dx - 64 * ox, REACH_LOW, REACH_HIGH)
    ey = clamp(dy - 64 * oy, REACH_LOW, REACH_HIGH)
    return ex, ey


def sample_clamped(dx, dy, ox, oy):
    ex, ey = relative_sample(dx, dy, ox, oy)
    return (ex, ey) != (dx - 64 * ox, dy - 64 * oy)


def gather(window, x, y, dx, dy, ox, oy):
    ex, ey = relative_sample(dx, dy, ox, oy)
    u = x + WINDOW_MARGIN + (ex >> 6)
    j = y + WINDOW_MARGIN + (ey >> 6)
    fx = ex & 63
    fy = ey & 63
    c00 = window[j][u]
    c10 = window[j][u + 1]
    c01 = window[j + 1][u]
    c11 = window[j + 1][u + 1]
    c2 = tuple(interpolate(c00[i], c10[i], c01[i], c11[i], fx, fy) for i in range(5))
    return c2, ex, ey


# equation build

def build_terms(c1, c2, ex, ey):
    rxx1, ryy1, rxy1, bx1, by1 = c1
    rxx2, ryy2, rxy2, bx2, by2 = c2
    m11 = 2 * (rxx1 + rxx2)
    m22 = 2 * (ryy1 + ryy2)
    m12 = rxy1 + rxy2

    r1 = 2 * (bx1 - bx2) + rs(m11 * ex + m12 * ey, 6, 18)
    r2 = 2 * (by1 - by2) + rs(m12 * ex + m22 * ey, 6, 18)

    g11 = m11 * m11 + m12 * m12
    g12 = m12 * (m11 + m22)
    g22 = m12 * m12 + m22 * m22
    h1 = m11 * r1 + m12 * r2
    h2 = m12 * r1 + m22 * r2
    return (g11, g12, g22, h1, h2)


def build(terms, shift):
    g11, g12, g22, h1, h2 = terms
    return (rs(g11, shift, 12), rs(g12, shift, 12), rs(g22, shift, 12),
            rs(h1, shift, 14), rs(h2, shift, 14))


# averaging

def average(fields, x, y, taps):
    weights = AVERAGE_WEIGHTS[taps]
    half = taps // 2
    height = len(fields)
    totals = [0] * 5
    for ty, wy in enumerate(weights):
        row = fields[clamp(y + ty - half, 0, height - 1)]
        for tx, wx in enumerate(weights):
            values = row[x + tx - half]
            for i in range(5):
                totals[i] += wy * wx * values[i]
    shift = AVERAGE_SHIFT[taps]
    widths = (14, 14, 14, 16, 16)
    return tuple(rs(t, shift, n) for t, n in zip(totals, widths))


# solve

RECIPROCAL_TABLE = tuple(((1 << 19) + 257 + 2 * i) // (2 * (257 + 2 * i)) for i in range(128))


def reciprocal(det):
    exponent = det.bit_length() - 1
    assert 0 <= exponent <= 26
    m = det << (27 - exponent)
    r0 = RECIPROCAL_TABLE[(m >> 20) & 127]
    p = (m >> 11) * r0
    d = (1 << 27) - p
    return (r0 * (d >> 10)) >> 10, exponent


def solve(averaged, lam, ox, oy, probe=None):
    g11, g12, g22, h1, h2 = averaged
    det = g11 * g22 - g12 * g12 + lam
    nx = g22 * h1 - g12 * h2
    ny = g11 * h2 - g12 * h1
    if det <= 0:
        qx = qy = 0
    else:
        r, exponent = reciprocal(det)
        qx = rs(nx * r, 10 + exponent, 16)
        qy = rs(ny * r, 10 + exponent, 16)
    if probe is not None:
        record(probe, 'det', det)
        record(probe, 'n', nx, ny)
        record(probe, 'q', qx, qy)
    return saturate(qx + 64 * ox, 16), saturate(qy + 64 * oy, 16)


def record(probe, key, *values):
    probe.setdefault(key, []).extend(values)


# flow pass, one stripe

def flow_stripe(pixels, window, height, shift, lam, taps=None, probe=None):
    if taps is None:
        taps = AVG_TAPS
    # every pixel is a decoded frame-1 beat (c1, dx, dy, ox, oy)
    c = len(pixels[0])
    fields = []
    for y in range(height):
        row = []
        for x in range(c):
            c1, dx, dy, ox, oy = pixels[y][x]
            c2, ex, ey = gather(window, x, y, dx, dy, ox, oy)
            terms = build_terms(c1, c2, ex, ey)
            narrowed = build(terms, shift)
            if probe is not None:
                record(probe, 'G', *terms[:3])
                record(probe, 'h', *terms[3:])
                record(probe, 'g', *narrowed[:3])
                record(probe, 'f', *narrowed[3:])
            row.append(narrowed)
        fields.append(row)

    result = []
    for y in range(height):
        row = []
        for x in range(2, c - 2):
            averaged = average(fields, x, y, taps)
            if probe is not None:
                record(probe, 'Ga', *averaged[:3])
                record(probe, 'ha', *averaged[3:])
            ox, oy = pixels[y][x][3:5]
            row.append(solve(averaged, lam, ox, oy, probe))
        result.append(row)
    return result


# beat packing

def pack_coefficients(c):
    word = 0
    for i, value in enumerate(c):
        word |= (value & 0xfff) << (12 * i)
    return word


def unpack_coefficients(word):
    return tuple(signed(word >> (12 * i), 12) for i in range(5))


def pack_frame1_flow(c1, dx, dy, ox, oy):
    return (pack_coefficients(c1) | (dx & 0xffff) << 60 | (dy & 0xffff) << 76
            | (ox & 0x3ff) << 92 | (oy & 0x3ff) << 102)


def unpack_frame1_flow(word):
    return (unpack_coefficients(word), signed(word >> 60, 16), signed(word >> 76, 16),
            signed(word >> 92, 10), signed(word >> 102, 10))


def pack_frame2(even, odd):
    return pack_coefficients(even) | pack_coefficients(odd) << 64


def unpack_frame2(word):
    return unpack_coefficients(word), unpack_coefficients(word >> 64)


def pack_result_flow(dx, dy):
    return (dx & 0xffff) | (dy & 0xffff) << 16


def with_last(words):
    return [(1 if i == len(words) - 1 else 0, word) for i, word in enumerate(words)]


# stream construction from images

def frame1_expansion_beats(luma, width, height):
    beats = []
    for s in range(stripe_count(width)):
        c = stripe_width(width, s) + 4
        words = [luma[y][stripe_image_column(s, x, width)] & 0xff
                 for y in range(height) for x in range(c)]
        beats += with_last(words)
    return beats


def frame1_flow_beats(coefficients, flow, offsets, width, height):
    beats = []
    for s in range(stripe_count(width)):
        c = stripe_width(width, s) + 4
        ox, oy = offsets[s]
        words = []
        for y in range(height):
            for x in range(c):
                column = stripe_image_column(s, x, width)
                dx, dy = flow[y][column]
                words.append(pack_frame1_flow(coefficients[y][column], dx, dy, ox, oy))
        beats += with_last(words)
    return beats


def window_image_position(s, j, k, ox, oy, width, height):
    row = clamp(j + oy - WINDOW_MARGIN, 0, height - 1)
    column = clamp(STRIPE * s + ox - 8 + k, 0, width - 1)
    return row, column


def frame2_beats(coefficients, offsets, width, height):
    beats = []
    for s in range(stripe_count(width)):
        ox, oy = offsets[s]
        words = []
        for j in range(height + 2 * WINDOW_MARGIN):
            for b in range(WINDOW_COLUMNS // 2):
                even = window_image_position(s, j, 2 * b, ox, oy, width, height)
                odd = window_image_position(s, j, 2 * b + 1, ox, oy, width, height)
                words.append(pack_frame2(coefficients[even[0]][even[1]],
                                         coefficients[odd[0]][odd[1]]))
        beats += with_last(words)
    return beats


# a whole pass from its input beats, as the testbench sees it

def run_expansion(cur, width, height):
    out = []
    position = 0
    for s in range(stripe_count(width)):
        c = stripe_width(width, s) + 4
        words = [word & 0xff for _, word in cur[position:position + c * height]]
        position += c * height
        luma_rows = [words[y * c:(y + 1) * c] for y in range(height)]
        result = expansion_stripe(luma_rows, height)
        out += with_last([pack_coefficients(value) for row in result for value in row])
    return out


def run_flow(cur, ref, width, height, shift, lam, taps=None, probe=None):
    if taps is None:
        taps = AVG_TAPS
    out = []
    position = 0
    window_position = 0
    window_beats = (height + 2 * WINDOW_MARGIN) * WINDOW_COLUMNS // 2
    for s in range(stripe_count(width)):
        c = stripe_width(width, s) + 4
        decoded = [unpack_frame1_flow(word) for _, word in cur[position:position + c * height]]
        position += c * height
        pixels = [decoded[y * c:(y + 1) * c] for y in range(height)]

        window = []
        beats = ref[window_position:window_position + window_beats]
        window_position += window_beats
        for j in range(height + 2 * WINDOW_MARGIN):
            row = []
            for _, word in beats[j * 32:(j + 1) * 32]:
                row.extend(unpack_frame2(word))
            window.append(row)

        result = flow_stripe(pixels, window, height, shift, lam, taps, probe)
        out += with_last([pack_result_flow(dx, dy) for row in result for dx, dy in row])
    return out


# clamp count of a pass

# every frame-1 beat counts, so a halo beat counts once in each stripe that carries it
def clamp_count(cur, flow):
    if not flow:
        return 0
    return sum(1 for _, word in cur if sample_clamped(*unpack_frame1_flow(word)[1:]))


def expansion_image(luma, width, height):
    out = run_expansion(frame1_expansion_beats(luma, width, height), width, height)
    flat = [unpack_coefficients(word) for _, word in out]
    image = [[None] * width for _ in range(height)]
    position = 0
    for s in range(stripe_count(width)):
        w = stripe_width(width, s)
        for y in range(height):
            for x in range(w):
                image[y][STRIPE * s + x] = flat[position]
                position += 1
    return image


def result_image(out, width, height):
    image = [[None] * width for _ in range(height)]
    position = 0
    for s in range(stripe_count(width)):
        w = stripe_width(width, s)
        for y in range(height):
            for x in range(w):
                word = out[position][1]
                image[y][STRIPE * s + x] = (signed(word, 16), signed(word >> 16, 16))
                position += 1
    return image
