import os
import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ofe_model as ofe


def reference_round(x, s, n):
    value = Fraction(x, 1 << s)
    magnitude = int(abs(value) + Fraction(1, 2))
    rounded = magnitude if value >= 0 else -magnitude
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, rounded))


def test_rs_ties_away_from_zero():
    assert ofe.rs(3, 1, 8) == 2
    assert ofe.rs(-3, 1, 8) == -2
    assert ofe.rs(6, 2, 8) == 2
    assert ofe.rs(-6, 2, 8) == -2
    assert ofe.rs(5, 2, 8) == 1
    assert ofe.rs(-5, 2, 8) == -1
    assert ofe.rs(7, 2, 8) == 2
    assert ofe.rs(-7, 2, 8) == -2
    assert ofe.rs(-1, 1, 8) == -1
    assert ofe.rs(1, 1, 8) == 1


def test_rs_saturation():
    assert ofe.rs(1000, 0, 8) == 127
    assert ofe.rs(-1000, 0, 8) == -128
    assert ofe.rs(509, 2, 8) == 127
    assert ofe.rs(510, 2, 8) == 127
    assert ofe.rs(-514, 2, 8) == -128
    assert ofe.rs(-515, 2, 8) == -128
    assert ofe.rs(1 << 40, 16, 16) == 32767


def test_rs_against_exact_rounding():
    rng = random.Random(1)
    for _ in range(20000):
        s = rng.randint(0, 20)
        n = rng.randint(4, 18)
        x = rng.randint(-(1 << 24), 1 << 24)
        assert ofe.rs(x, s, n) == reference_round(x, s, n), (x, s, n)


def test_interpolation_matches_bilinear_weights():
    rng = random.Random(2)
    for _ in range(20000):
        c00, c10, c01, c11 = (rng.randint(-2048, 2047) for _ in range(4))
        fx, fy = rng.randrange(64), rng.randrange(64)
        total = ((64 - fx) * (64 - fy) * c00 + fx * (64 - fy) * c10
                 + (64 - fx) * fy * c01 + fx * fy * c11)
        assert ofe.interpolate(c00, c10, c01, c11, fx, fy) == ofe.rs(total, 12, 12)


def test_reciprocal_accuracy():
    rng = random.Random(3)
    values = list(range(1, 5000))
    values += [(1 << k) + d for k in range(1, 27) for d in (-1, 0, 1)]
    values += [rng.randrange(1, 1 << 27) for _ in range(50000)]
    for det in values:
        if not 0 < det < 1 << 27:
            continue
        r, exponent = ofe.reciprocal(det)
        error = abs(Fraction(r * det, 1 << (16 + exponent)) - 1)
        assert error < Fraction(1, 1 << 14), (det, r)


def test_reciprocal_table_range():
    assert ofe.RECIPROCAL_TABLE[0] == 1020
    for i, value in enumerate(ofe.RECIPROCAL_TABLE):
        assert value == int(Fraction(1 << 18, 257 + 2 * i) + Fraction(1, 2))


def test_constant_image_expansion():
    for level in (0, 77, 255):
        luma = [[level] * 9 for _ in range(7)]
        for row in ofe.expansion_image(luma, 9, 7):
            for rxx, ryy, rxy, bx, by in row:
                assert (rxx, ryy, rxy, bx, by) == (0, 0, 0, 0, 0)


def test_quadratic_image_expansion():
    width, height = 13, 11
    cx, cy = 6, 5

    def surface(x, y):
        tx, ty = x - cx, y - cy
        return 90 + 3 * tx - 2 * ty + 2 * tx * tx + ty * ty + tx * ty

    luma = [[surface(x, y) for x in range(width)] for y in range(height)]
    assert all(0 <= v <= 255 for row in luma for v in row)
    image = ofe.expansion_image(luma, width, height)
    for y in range(2, height - 2):
        for x in range(2, width - 2):
            tx, ty = x - cx, y - cy
            rxx, ryy, rxy, bx, by = image[y][x]
            assert (rxx, ryy, rxy) == (32, 16, 16)
            assert bx == 16 * (3 + 4 * tx + ty)
            assert by == 16 * (-2 + 2 * ty + tx)


def test_corner_expansion_reaches_the_limits():
    for sign in (1, -1):
        columns = [[255 if (x - 2) * (t - 2) * sign > 0 else 0 for t in range(5)] for x in range(5)]
        assert ofe.expand_pixel(columns)[2] == 1148 * sign
    east = [[255 if x > 2 else 0] * 5 for x in range(5)]
    north = [[255 if t < 2 else 0 for t in range(5)] for x in range(5)]
    assert ofe.expand_pixel(east)[3] == 1530
    assert ofe.expand_pixel(north)[4] == -1530


def test_beat_packing_round_trip():
    rng = random.Random(4)
    for _ in range(2000):
        c1 = tuple(rng.randint(-2048, 2047) for _ in range(5))
        dx, dy = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        ox, oy = rng.randint(-512, 511), rng.randint(-512, 511)
        word = ofe.pack_frame1_flow(c1, dx, dy, ox, oy)
        assert word >> 112 == 0
        assert ofe.unpack_frame1_flow(word) == (c1, dx, dy, ox, oy)


def flow_beat(dx, dy, ox=0, oy=0):
    return (0, ofe.pack_frame1_flow((0,) * 5, dx, dy, ox, oy))


def test_clamp_edges_of_the_reach():
    for ox, oy in ((0, 0), (3, -2), (-512, 511)):
        for relative in (-384, 0, 383):
            assert not ofe.sample_clamped(64 * ox + relative, 64 * oy, ox, oy)
            assert not ofe.sample_clamped(64 * ox, 64 * oy + relative, ox, oy)
        for relative in (-385, 384):
            assert ofe.sample_clamped(64 * ox + relative, 64 * oy, ox, oy)
            assert ofe.sample_clamped(64 * ox, 64 * oy + relative, ox, oy)


def test_clamp_at_full_scale():
    assert ofe.sample_clamped(32767, 0, -512, 0)
    assert ofe.sample_clamped(-32768, 0, 511, 0)
    assert ofe.sample_clamped(0, 32767, 0, -512)
    assert ofe.sample_clamped(0, -32768, 0, 511)
    assert not ofe.sample_clamped(-32768 + 383, 32767 - 384, -512, 511)


def test_clamp_matches_reach():
    rng = random.Random(5)
    for _ in range(20000):
        dx, dy = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        ox, oy = rng.randint(-512, 511), rng.randint(-512, 511)
        if rng.randrange(2):
            dx = ofe.saturate(64 * ox + rng.randint(-400, 400), 16)
            dy = ofe.saturate(64 * oy + rng.randint(-400, 400), 16)
        inside = (-384 <= dx - 64 * ox <= 383) and (-384 <= dy - 64 * oy <= 383)
        assert ofe.sample_clamped(dx, dy, ox, oy) == (not inside), (dx, dy, ox, oy)


def test_clamp_count_by_beat():
    assert ofe.clamp_count([flow_beat(0, 0), flow_beat(383, -384)], True) == 0
    assert ofe.clamp_count([flow_beat(384, 0), flow_beat(-385, 0), flow_beat(0, 0)], True) == 2
    assert ofe.clamp_count([flow_beat(0, 384), flow_beat(0, -385)], True) == 2
    assert ofe.clamp_count([flow_beat(2000, -2000)], True) == 1
    assert ofe.clamp_count([flow_beat(2000, -2000), flow_beat(2000, 0), flow_beat(0, -2000)], True) == 3


def test_clamp_count_of_halo_beats():
    width, height = 50, 2
    coefficients = [[(0,) * 5] * width for _ in range(height)]
    flow = [[(0, 0)] * width for _ in range(height)]
    flow[1][47] = (500, 0)
    flow[0][49] = (0, -500)
    cur = ofe.frame1_flow_beats(coefficients, flow, [(0, 0), (0, 0)], width, height)
    # pixel 47 is in stripe 0 and in the west halo of stripe 1; pixel 49 also fills the east halo of stripe 1
    assert ofe.clamp_count(cur, True) == 2 + 4


def test_clamp_count_follows_stripe_offsets():
    width, height = 50, 1
    coefficients = [[(0,) * 5] * width]
    flow = [[(320, 0)] * width]
    cur = ofe.frame1_flow_beats(coefficients, flow, [(0, 0), (-2, 0)], width, height)
    assert ofe.clamp_count(cur, True) == 6


def test_clamp_count_of_expansion_pass():
    rng = random.Random(6)
    cur = [(0, rng.getrandbits(128)) for _ in range(200)]
    assert ofe.clamp_count(cur, True) > 0
    assert ofe.clamp_count(cur, False) == 0
    luma = [[rng.randrange(256) for _ in range(60)] for _ in range(3)]
    assert ofe.clamp_count(ofe.frame1_expansion_beats(luma, 60, 3), False) == 0


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith('test_') and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError:
            failed += 1
            print('FAIL %s' % name)
            traceback.print_exc()
    print('%d passed, %d failed' % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
