import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ofe_model as ofe

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')

# another folder, for a check that the committed cases are current
if len(sys.argv) > 1:
    CASES = os.path.abspath(sys.argv[1])

CLAMPS = {}


# synthetic images

def smooth_surface(rng, components=4, blobs=3):
    waves = []
    for _ in range(components):
        period = rng.uniform(14.0, 40.0)
        angle = rng.uniform(0.0, math.pi)
        waves.append((rng.uniform(18.0, 32.0), 2 * math.pi * math.cos(angle) / period,
                      2 * math.pi * math.sin(angle) / period, rng.uniform(0.0, 2 * math.pi)))
    spots = [(rng.uniform(-30.0, 30.0), rng.uniform(0.0, 96.0), rng.uniform(0.0, 24.0),
              rng.uniform(3.0, 8.0)) for _ in range(blobs)]

    def surface(x, y):
        value = 128.0
        for amplitude, kx, ky, phase in waves:
            value += amplitude * math.sin(kx * x + ky * y + phase)
        for amplitude, cx, cy, sigma in spots:
            value += amplitude * math.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * sigma * sigma))
        return value

    return surface


def sample_luma(surface, width, height, dx=0.0, dy=0.0, rng=None, noise=0.0):
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            value = surface(x - dx, y - dy)
            if rng is not None and noise:
                value += rng.gauss(0.0, noise)
            row.append(ofe.clamp(int(round(value)), 0, 255))
        image.append(row)
    return image


def random_luma(rng, width, height):
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def fixed_flow(pixels):
    return int(round(pixels * 64))


# configuration choice

def raw_terms(coef1, flow, offsets, coef2, width, height):
    cur = ofe.frame1_flow_beats(coef1, flow, offsets, width, height)
    ref = ofe.frame2_beats(coef2, offsets, width, height)
    probe = {}
    ofe.run_flow(cur, ref, width, height, 0, 0, probe=probe)
    return probe


def choose_shift(probe, limit=0.005):
    matrix = [abs(v) for v in probe['G']]
    right = [abs(v) for v in probe['h']]
    for shift in range(32):
        over = sum(1 for v in matrix if ofe.rs(v, shift, 12) in (2047, -2048))
        over += sum(1 for v in right if ofe.rs(v, shift, 14) in (8191, -8192))
        if over <= limit * (len(matrix) + len(right)):
            return shift
    return 31


def choose_lambda(coef1, flow, offsets, coef2, width, height, shift):
    cur = ofe.frame1_flow_beats(coef1, flow, offsets, width, height)
    ref = ofe.frame2_beats(coef2, offsets, width, height)
    probe = {}
    ofe.run_flow(cur, ref, width, height, shift, 0, probe=probe)
    positive = sorted(v for v in probe['det'] if v > 0)
    if not positive:
        return 1
    return max(1, positive[len(positive) // 2] >> 8)


# case assembly

def config_words(flow, width, height, shift, lam, cur, ref, out, level=0):
    return [(level << 4) | (1 if flow else 0), (height << 16) | width, shift, lam,
            len(cur), len(ref), len(out), ofe.stripe_count(width)]


def write_case(name, config, cur, ref, out):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'cfg.hex'), 'w') as handle:
        handle.writelines('%08x\n' % word for word in config)
    with open(os.path.join(folder, 'cur.hex'), 'w') as handle:
        handle.writelines('%033x\n' % (last << 128 | word) for last, word in cur)
    with open(os.path.join(folder, 'ref.hex'), 'w') as handle:
        if ref:
            handle.writelines('%033x\n' % (last << 128 | word) for last, word in ref)
        else:
            handle.write('0' * 33 + '\n')
    with open(os.path.join(folder, 'out.hex'), 'w') as handle:
        handle.writelines('%017x\n' % (last << 64 | word) for last, word in out)
    write_clamped(name, config, cur)


def write_clamped(name, config, cur):
    flow = config[0] & 1
    with open(os.path.join(CASES, name, 'clamped.hex'), 'w') as handle:
        handle.write('%08x\n' % ofe.clamp_count(cur, flow))
    CLAMPS[name] = (flow, config[1] & 0x7ff, config[1] >> 16, config[7], len(cur)) + clamp_kinds(cur, flow)


def clamp_kinds(cur, flow):
    kinds = [0, 0, 0]
    for _, word in cur if flow else []:
        _, dx, dy, ox, oy = ofe.unpack_frame1_flow(word)
        ex, ey = ofe.relative_sample(dx, dy, ox, oy)
        in_x = ex != dx - 64 * ox
        in_y = ey != dy - 64 * oy
        if in_x or in_y:
            kinds[2 if in_x and in_y else 1 if in_y else 0] += 1
    return tuple(kinds)


def expansion_case(name, luma, width, height, level=0):
    cur = ofe.frame1_expansion_beats(luma, width, height)
    out = ofe.run_expansion(cur, width, height)
    write_case(name, config_words(False, width, height, 0, 0, cur, [], out, level), cur, [], out)
    return cur, out


def flow_case(name, coef1, flow, offsets, coef2, width, height, shift, lam, level=0):
    cur = ofe.frame1_flow_beats(coef1, flow, offsets, width, height)
    ref = ofe.frame2_beats(coef2, offsets, width, height)
    probe = {}
    out = ofe.run_flow(cur, ref, width, height, shift, lam, probe=probe)
    write_case(name, config_words(True, width, height, shift, lam, cur, ref, out, level), cur, ref, out)
    return out, probe


def tuned_flow_case(name, coef1, flow, offsets, coef2, width, height, level=0):
    shift = choose_shift(raw_terms(coef1, flow, offsets, coef2, width, height))
    lam = choose_lambda(coef1, flow, offsets, coef2, width, height, shift)
    out, probe = flow_case(name, coef1, flow, offsets, coef2, width, height, shift, lam, level)
    return out, probe, shift, lam


def summary(name, probe, shift, lam):
    def peak(key):
        return max(abs(v) for v in probe[key])

    saturated = sum(1 for v in probe['g'] if v in (2047, -2048))
    saturated += sum(1 for v in probe['f'] if v in (8191, -8192))
    clipped = sum(1 for v in probe['q'] if v in (32767, -32768))
    zero = sum(1 for v in probe['det'] if v == 0)
    negative = sum(1 for v in probe['det'] if v < 0)
    print('%-10s shift %2d lambda %8d  max|G| %d max|h| %d max det %d max|n| %d'
          % (name, shift, lam, peak('G'), peak('h'), max(probe['det']), peak('n')))
    print('%-10s saturated: build %d of %d, solve %d of %d; det zero %d, negative %d of %d'
          % ('', saturated, len(probe['g']) + len(probe['f']), clipped, len(probe['q']),
             zero, negative, len(probe['det'])))


# cases

def exp_narrow():
    rng = random.Random(101)
    width, height = 100, 7
    expansion_case('exp_narrow', random_luma(rng, width, height), width, height)


def exp_work():
    rng = random.Random(102)
    width, height = 96, 24
    luma = sample_luma(smooth_surface(rng), width, height, rng=rng, noise=4.0)
    expansion_case('exp_work', luma, width, height, level=2)


def exp_corners():
    width, height = 14, 5
    luma = [[0] * width for _ in range(height)]
    for column, sign in ((3, 1), (9, -1)):
        for dy in (-2, -1, 1, 2):
            for dx in (-2, -1, 1, 2):
                if dx * dy * sign > 0:
                    luma[2 + dy][column + dx] = 255
    expansion_case('exp_corners', luma, width, height)


# squares of 5 pixels give full X-shaped corners at the two pixels either side of each edge
def exp_checker():
    rng = random.Random(108)
    width, height, square = 100, 12, 5

    def bright(x, y):
        return ((x + 2) // square + (y + 1) // square) % 2 == 1

    luma = [[rng.randint(243, 255) if bright(x, y) else rng.randint(0, 12) for x in range(width)]
            for y in range(height)]
    expansion_case('exp_checker', luma, width, height, level=1)


def smooth_pair(rng, width, height, dx, dy):
    surface = smooth_surface(rng)
    first = ofe.expansion_image(sample_luma(surface, width, height), width, height)
    second = ofe.expansion_image(sample_luma(surface, width, height, dx, dy), width, height)
    return first, second


def flow_basic():
    rng = random.Random(103)
    width, height = 60, 9
    coef1, coef2 = smooth_pair(rng, width, height, 1.4, -0.7)
    offsets = [(0, 0), (1, -1)]
    flow = [[(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(width)]
            for _ in range(height)]
    out, probe, shift, lam = tuned_flow_case('flow_basic', coef1, flow, offsets, coef2, width, height)
    summary('flow_basic', probe, shift, lam)


def reach_prior(rng, offset):
    base = 64 * offset
    kind = rng.randrange(6)
    if kind == 0:
        relative = rng.randint(-383, 382)
    elif kind == 1:
        relative = rng.choice((-385, -384, -383, 382, 383, 384))
    elif kind == 2:
        relative = rng.choice((-1, 1)) * rng.randint(385, 2000)
    elif kind == 3:
        relative = rng.randint(-65536, 65535)
    elif kind == 4:
        return rng.choice((-32768, 32767))
    else:
        relative = rng.randint(-64, 64)
    return ofe.saturate(base + relative, 16)


def flow_reach():
    rng = random.Random(104)
    width, height = 96, 8
    coef1, coef2 = smooth_pair(rng, width, height, 0.8, 0.3)
    offsets = [(-511, 7), (511, -3)]
    flow = []
    for _ in range(height):
        row = []
        for x in range(width):
            ox, oy = offsets[min(x // ofe.STRIPE, 1)]
            row.append((reach_prior(rng, ox), reach_prior(rng, oy)))
        flow.append(row)
    out, probe, shift, lam = tuned_flow_case('flow_reach', coef1, flow, offsets, coef2, width, height)
    summary('flow_reach', probe, shift, lam)


def flow_tiny():
    rng = random.Random(105)
    width, height = 1, 1

    def coefficients():
        return tuple(rng.randint(-200, 200) for _ in range(5))

    coef1 = [[coefficients()]]
    coef2 = [[coefficients()]]
    flow = [[(130, -75)]]
    offsets = [(2, -1)]
    out, probe, shift, lam = tuned_flow_case('flow_tiny', coef1, flow, offsets, coef2, width, height)
    summary('flow_tiny', probe, shift, lam)


def flow_sat():
    rng = random.Random(106)
    width, height = 64, 10

    def extreme():
        return rng.choice((rng.randint(2040, 2047), rng.randint(-2048, -2040)))

    def flat(x, y):
        return 8 <= x < 24 and 1 <= y < 9

    # weak curvature under a full-scale gradient step drives the quotient past 16 bits
    def weak(x, y):
        return 30 <= x < 42 and 2 <= y < 9

    # saturated cross terms make the determinant negative
    def crossed(x, y):
        return x >= 46

    def frame(first):
        image = []
        for y in range(height):
            row = []
            for x in range(width):
                if flat(x, y):
                    row.append((0,) * 5)
                elif weak(x, y):
                    row.append((1, 1, 0, 2047, -2048) if first else (0, 0, 0, -2048, 2047))
                elif crossed(x, y):
                    row.append((2047, 2047, -2048, extreme(), extreme()))
                else:
                    row.append(tuple(extreme() for _ in range(5)))
            image.append(row)
        return image

    coef1 = frame(True)
    coef2 = frame(False)
    flow = [[(rng.randint(-64, 64), rng.randint(-64, 64)) if flat(x, y) or weak(x, y) or crossed(x, y)
             else (rng.randint(-500, 500), rng.randint(-500, 500))
             for x in range(width)] for y in range(height)]
    offsets = [(0, 0), (1, -1)]
    out, probe = flow_case('flow_sat', coef1, flow, offsets, coef2, width, height, 0, 0)
    summary('flow_sat', probe, 0, 0)


def flow_work():
    rng = random.Random(107)
    width, height = 96, 24
    true_x, true_y = 2.37, -1.62
    coef1, coef2 = smooth_pair(rng, width, height, true_x, true_y)
    offsets = [(round(true_x), round(true_y))] * ofe.stripe_count(width)
    flow = [[(fixed_flow(true_x + rng.uniform(-0.4, 0.4)), fixed_flow(true_y + rng.uniform(-0.4, 0.4)))
             for _ in range(width)] for _ in range(height)]
    out, probe, shift, lam = tuned_flow_case('flow_work', coef1, flow, offsets, coef2, width, height)
    summary('flow_work', probe, shift, lam)

    result = ofe.result_image(out, width, height)

    def error(points, field):
        total = 0.0
        for x, y in points:
            fx, fy = field[y][x]
            total += abs(fx / 64 - true_x) + abs(fy / 64 - true_y)
        return total / (2 * len(points))

    every = [(x, y) for y in range(height) for x in range(width)]
    inner = [(x, y) for x, y in every if 6 <= x < width - 6 and 6 <= y < height - 6]
    print('flow_work  true (%.2f, %.2f) px, mean abs error: prior %.3f px, result %.3f px, '
          'result away from the border %.3f px'
          % (true_x, true_y, error(every, flow), error(every, result), error(inner, result)))


# flow cases, each clamping the relative sample in one way

def clamp_prior(rng, offset, beyond):
    base = 64 * offset
    if beyond:
        relative = rng.choice((-385, 384, rng.choice((-1, 1)) * rng.randint(386, 4000), rng.choice((-1, 1)) * 40000))
    else:
        relative = rng.choice((-384, 383, rng.randint(-383, 382), rng.randint(-64, 64)))
    return ofe.saturate(base + relative, 16)


def clamp_case(name, seed, width, height, offsets, pick):
    rng = random.Random(seed)
    coef1, coef2 = smooth_pair(rng, width, height, 0.6, -0.4)
    flow = []
    for y in range(height):
        row = []
        for x in range(width):
            ox, oy = offsets[min(x // ofe.STRIPE, len(offsets) - 1)]
            beyond_x, beyond_y = pick(rng)
            row.append((clamp_prior(rng, ox, beyond_x), clamp_prior(rng, oy, beyond_y)))
        flow.append(row)
    tuned_flow_case(name, coef1, flow, offsets, coef2, width, height)


# the stripes share oy in clamp_x and ox in clamp_y, so a halo beat moves only in the other axis
def clamp_x():
    clamp_case('clamp_x', 201, 50, 2, [(2, -1), (-3, -1)], lambda rng: (rng.random() < 0.4, False))


def clamp_y():
    clamp_case('clamp_y', 202, 52, 2, [(-1, 3), (-1, -2)], lambda rng: (False, rng.random() < 0.3))


def clamp_both():
    clamp_case('clamp_both', 203, 20, 3, [(1, 2)], lambda rng: (rng.random() < 0.25,) * 2)


def clamp_none():
    clamp_case('clamp_none', 204, 8, 2, [(-2, 1)], lambda rng: (False, False))


README = """Test cases
==========

Every folder here holds one pass of the block as five ``$readmemh`` files:
the configuration (``cfg.hex``), the frame-1 and frame-2 beats (``cur.hex``,
``ref.hex``), the expected result beats (``out.hex``) and the value that
CLAMPED reads after the pass has run to its end (``clamped.hex``). The files
are generated by ``model/gen_cases.py`` from the reference model and must not
be edited by hand. Run ``python3 model/gen_cases.py`` from the repository root
to regenerate them. ``make model-check`` compares them with the generator's
output.

``cfg.hex`` holds eight words: the PASS, SIZE, SHIFT and LAMBDA register
values, the numbers of frame-1, frame-2 and result beats, and the number of
stripes. Every beat line holds ``tlast`` in the bit above ``tdata``, padded
with zeros to whole hex digits. A pass without frame-2 beats has a single zero
line in ``ref.hex``. ``clamped.hex`` holds one line.

A frame-1 beat of a flow pass counts once towards CLAMPED, whether its
relative sample is clamped in x, in y or in both, and a halo beat counts in
every stripe that carries it, with that stripe's offsets. The table splits the
count by axis. An expansion pass leaves 0.

=============== ===== ====== ====== ======= ======= ====== ====== ==== ======= =====================================================================
case            pass  WIDTH  HEIGHT stripes frame-1 x only y only both CLAMPED content
=============== ===== ====== ====== ======= ======= ====== ====== ==== ======= =====================================================================
{rows}
=============== ===== ====== ====== ======= ======= ====== ====== ==== ======= =====================================================================
"""

DESCRIPTIONS = [
    ('exp_narrow', 'random luma, last stripe of 4 columns'),
    ('exp_work', 'smooth image with noise'),
    ('exp_corners', 'one X-shaped corner of each sign at full contrast, rxy 1148 and -1148'),
    ('exp_checker', 'checkerboard of 5-pixel squares, at least 231 grey levels apart'),
    ('flow_basic', 'small offsets, prior flow inside the reach'),
    ('flow_reach', 'extreme and odd offsets, prior flow at and beyond the reach'),
    ('flow_work', 'two smooth frames with a known sub-pixel shift'),
    ('flow_tiny', 'one output pixel'),
    ('flow_sat', 'extreme coefficients, saturation and zero determinants'),
    ('clamp_x', 'some prior flow beyond the reach in x only'),
    ('clamp_y', 'some prior flow beyond the reach in y only'),
    ('clamp_both', 'some prior flow beyond the reach in both axes at once'),
    ('clamp_none', 'prior flow at and inside the edges of the reach'),
]


def write_readme():
    rows = []
    for name, text in DESCRIPTIONS:
        flow, width, height, stripes, beats, only_x, only_y, both = CLAMPS[name]
        rows.append('%-15s %-5s %-6d %-6d %-7d %-7d %-6d %-6d %-4d %-7d %s'
                    % ('``%s``' % name, 'flow' if flow else 'exp', width, height, stripes, beats,
                       only_x, only_y, both, only_x + only_y + both, text))
    with open(os.path.join(CASES, 'README.rst'), 'w') as handle:
        handle.write(README.format(rows='\n'.join(rows)))


def main():
    exp_narrow()
    exp_work()
    exp_corners()
    exp_checker()
    flow_basic()
    flow_reach()
    flow_tiny()
    flow_sat()
    flow_work()
    clamp_x()
    clamp_y()
    clamp_both()
    clamp_none()
    write_readme()


if __name__ == '__main__':
    main()
