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


def test_beat_packing_round_trip():
    rng = random.Random(4)
    for _ in range(2000):
        c1 = tuple(rng.randint(-2048, 2047) for _ in range(5))
        dx, dy = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        ox, oy = rng.randint(-512, 511), rng.randint(-512, 511)
        word = ofe.pack_frame1_flow(c1, dx, dy, ox, oy)
        assert word >> 112 == 0
        assert ofe.unpack_frame1_flow(word) == (c1, dx, dy, ox, oy)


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
