--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,6 +13,9 @@
 if len(sys.argv) > 1:
     CASES = os.path.abspath(sys.argv[1])
 
+ECO1 = 'eco1'
+CLAMPS = {}
+
 
 # synthetic images
 
@@ -111,6 +114,30 @@
             handle.write('0' * 33 + '\n')
     with open(os.path.join(folder, 'out.hex'), 'w') as handle:
         handle.writelines('%017x\n' % (last << 64 | word) for last, word in out)
+    write_clamped(name, config, cur)
+
+
+# expected CLAMPED of every case, in a folder of its name under eco1/
+def write_clamped(name, config, cur):
+    flow = config[0] & 1
+    folder = os.path.join(CASES, ECO1, os.path.basename(name))
+    os.makedirs(folder, exist_ok=True)
+    with open(os.path.join(folder, 'clamped.hex'), 'w') as handle:
+        handle.write('%08x\n' % ofe.clamp_count(cur, flow))
+    CLAMPS[os.path.basename(name)] = (flow, config[1] & 0x7ff, config[1] >> 16, config[7],
+                                      len(cur)) + clamp_kinds(cur, flow)
+
+
+def clamp_kinds(cur, flow):
+    kinds = [0, 0, 0]
+    for _, word in cur if flow else []:
+        _, dx, dy, ox, oy = ofe.unpack_frame1_flow(word)
+        ex, ey = ofe.relative_sample(dx, dy, ox, oy)
+        in_x = ex != dx - 64 * ox
+        in_y = ey != dy - 64 * oy
+        if in_x or in_y:
+            kinds[2 if in_x and in_y else 1 if in_y else 0] += 1
+    return tuple(kinds)
 
 
 def expansion_case(name, luma, width, height, level=0):
@@ -351,6 +378,84 @@
         handle.write(README.format(rows='\n'.join(rows)))
 
 
+# revision 1.1 cases, each clamping in one way
+
+def clamp_prior(rng, offset, beyond):
+    base = 64 * offset
+    if beyond:
+        relative = rng.choice((-385, 384, rng.choice((-1, 1)) * rng.randint(386, 4000), rng.choice((-1, 1)) * 40000))
+    else:
+        relative = rng.choice((-384, 383, rng.randint(-383, 382), rng.randint(-64, 64)))
+    return ofe.saturate(base + relative, 16)
+
+
+def clamp_case(name, seed, width, height, offsets, pick):
+    rng = random.Random(seed)
+    coef1, coef2 = smooth_pair(rng, width, height, 0.6, -0.4)
+    flow = []
+    for y in range(height):
+        row = []
+        for x in range(width):
+            ox, oy = offsets[min(x // ofe.STRIPE, len(offsets) - 1)]
+            beyond_x, beyond_y = pick(rng)
+            row.append((clamp_prior(rng, ox, beyond_x), clamp_prior(rng, oy, beyond_y)))
+        flow.append(row)
+    tuned_flow_case(os.path.join(ECO1, name), coef1, flow, offsets, coef2, width, height)
+
+
+# the stripes share oy in clamp_x and ox in clamp_y, so a halo beat moves only in the other axis
+def clamp_x():
+    clamp_case('clamp_x', 201, 50, 2, [(2, -1), (-3, -1)], lambda rng: (rng.random() < 0.4, False))
+
+
+def clamp_y():
+    clamp_case('clamp_y', 202, 52, 2, [(-1, 3), (-1, -2)], lambda rng: (False, rng.random() < 0.3))
+
+
+def clamp_both():
+    clamp_case('clamp_both', 203, 20, 3, [(1, 2)], lambda rng: (rng.random() < 0.25,) * 2)
+
+
+def clamp_none():
+    clamp_case('clamp_none', 204, 8, 2, [(-2, 1)], lambda rng: (False, False))
+
+
+ECO1_README = """Revision 1.1 cases
+==================
+
+The files here are written by the revision 1.1 generator, ``model/gen_cases.py``
+as ``eco/model.patch`` changes it, together with the unchanged cases one level
+up. ``make eco1-model-check`` compares them with its output. To regenerate
+them, run ``make eco1-src`` and then ``python3 build/eco1/src/model/gen_cases.py
+tests/cases`` from the repository root.
+
+Every folder holds ``clamped.hex``: one line with the value that CLAMPED reads
+after the case's pass has run to its end. A folder named after a case one
+level up holds only this file. The ``clamp_*`` folders are cases of their own,
+in the same format, each made to clamp the relative sample in one way.
+
+Each frame-1 beat counts once, whether it is clamped in x, in y or in both,
+and a halo beat counts in every stripe that carries it, with that stripe's
+offsets. The table splits the count by axis.
+
+============== ===== ====== ====== ======= ======= ====== ====== ==== =======
+case           pass  WIDTH  HEIGHT stripes frame-1 x only y only both CLAMPED
+============== ===== ====== ====== ======= ======= ====== ====== ==== =======
+{rows}
+============== ===== ====== ====== ======= ======= ====== ====== ==== =======
+"""
+
+
+def write_eco1_readme():
+    rows = []
+    for name, (flow, width, height, stripes, beats, only_x, only_y, both) in CLAMPS.items():
+        rows.append('%-14s %-5s %-6d %-6d %-7d %-7d %-6d %-6d %-4d %d'
+                    % ('``%s``' % name, 'flow' if flow else 'exp', width, height, stripes, beats,
+                       only_x, only_y, both, only_x + only_y + both))
+    with open(os.path.join(CASES, ECO1, 'README.rst'), 'w') as handle:
+        handle.write(ECO1_README.format(rows='\n'.join(rows)))
+
+
 def main():
     exp_narrow()
     exp_work()
@@ -360,6 +465,11 @@
     flow_sat()
     flow_work()
     write_readme()
+    clamp_x()
+    clamp_y()
+    clamp_both()
+    clamp_none()
+    write_eco1_readme()
 
 
 if __name__ == '__main__':
--- a/model/ofe_model.py
+++ b/model/ofe_model.py
@@ -99,6 +99,11 @@
     return ex, ey
 
 
+def sample_clamped(dx, dy, ox, oy):
+    ex, ey = relative_sample(dx, dy, ox, oy)
+    return (ex, ey) != (dx - 64 * ox, dy - 64 * oy)
+
+
 def gather(window, x, y, dx, dy, ox, oy):
     ex, ey = relative_sample(dx, dy, ox, oy)
     u = x + WINDOW_MARGIN + (ex >> 6)
@@ -360,6 +365,15 @@
     return out
 
 
+# clamp count of a pass
+
+# every frame-1 beat counts, so a halo beat counts once in each stripe that carries it
+def clamp_count(cur, flow):
+    if not flow:
+        return 0
+    return sum(1 for _, word in cur if sample_clamped(*unpack_frame1_flow(word)[1:]))
+
+
 def expansion_image(luma, width, height):
     out = run_expansion(frame1_expansion_beats(luma, width, height), width, height)
     flat = [unpack_coefficients(word) for _, word in out]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -115,6 +115,76 @@
         assert ofe.unpack_frame1_flow(word) == (c1, dx, dy, ox, oy)
 
 
+def flow_beat(dx, dy, ox=0, oy=0):
+    return (0, ofe.pack_frame1_flow((0,) * 5, dx, dy, ox, oy))
+
+
+def test_clamp_edges_of_the_reach():
+    for ox, oy in ((0, 0), (3, -2), (-512, 511)):
+        for relative in (-384, 0, 383):
+            assert not ofe.sample_clamped(64 * ox + relative, 64 * oy, ox, oy)
+            assert not ofe.sample_clamped(64 * ox, 64 * oy + relative, ox, oy)
+        for relative in (-385, 384):
+            assert ofe.sample_clamped(64 * ox + relative, 64 * oy, ox, oy)
+            assert ofe.sample_clamped(64 * ox, 64 * oy + relative, ox, oy)
+
+
+def test_clamp_at_full_scale():
+    assert ofe.sample_clamped(32767, 0, -512, 0)
+    assert ofe.sample_clamped(-32768, 0, 511, 0)
+    assert ofe.sample_clamped(0, 32767, 0, -512)
+    assert ofe.sample_clamped(0, -32768, 0, 511)
+    assert not ofe.sample_clamped(-32768 + 383, 32767 - 384, -512, 511)
+
+
+def test_clamp_matches_reach():
+    rng = random.Random(5)
+    for _ in range(20000):
+        dx, dy = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
+        ox, oy = rng.randint(-512, 511), rng.randint(-512, 511)
+        if rng.randrange(2):
+            dx = ofe.saturate(64 * ox + rng.randint(-400, 400), 16)
+            dy = ofe.saturate(64 * oy + rng.randint(-400, 400), 16)
+        inside = (-384 <= dx - 64 * ox <= 383) and (-384 <= dy - 64 * oy <= 383)
+        assert ofe.sample_clamped(dx, dy, ox, oy) == (not inside), (dx, dy, ox, oy)
+
+
+def test_clamp_count_by_beat():
+    assert ofe.clamp_count([flow_beat(0, 0), flow_beat(383, -384)], True) == 0
+    assert ofe.clamp_count([flow_beat(384, 0), flow_beat(-385, 0), flow_beat(0, 0)], True) == 2
+    assert ofe.clamp_count([flow_beat(0, 384), flow_beat(0, -385)], True) == 2
+    assert ofe.clamp_count([flow_beat(2000, -2000)], True) == 1
+    assert ofe.clamp_count([flow_beat(2000, -2000), flow_beat(2000, 0), flow_beat(0, -2000)], True) == 3
+
+
+def test_clamp_count_of_halo_beats():
+    width, height = 50, 2
+    coefficients = [[(0,) * 5] * width for _ in range(height)]
+    flow = [[(0, 0)] * width for _ in range(height)]
+    flow[1][47] = (500, 0)
+    flow[0][49] = (0, -500)
+    cur = ofe.frame1_flow_beats(coefficients, flow, [(0, 0), (0, 0)], width, height)
+    # pixel 47 is in stripe 0 and in the west halo of stripe 1; pixel 49 also fills the east halo of stripe 1
+    assert ofe.clamp_count(cur, True) == 2 + 4
+
+
+def test_clamp_count_follows_stripe_offsets():
+    width, height = 50, 1
+    coefficients = [[(0,) * 5] * width]
+    flow = [[(320, 0)] * width]
+    cur = ofe.frame1_flow_beats(coefficients, flow, [(0, 0), (-2, 0)], width, height)
+    assert ofe.clamp_count(cur, True) == 6
+
+
+def test_clamp_count_of_expansion_pass():
+    rng = random.Random(6)
+    cur = [(0, rng.getrandbits(128)) for _ in range(200)]
+    assert ofe.clamp_count(cur, True) > 0
+    assert ofe.clamp_count(cur, False) == 0
+    luma = [[rng.randrange(256) for _ in range(60)] for _ in range(3)]
+    assert ofe.clamp_count(ofe.frame1_expansion_beats(luma, 60, 3), False) == 0
+
+
 def main():
     tests = [(name, value) for name, value in globals().items()
              if name.startswith('test_') and callable(value)]
