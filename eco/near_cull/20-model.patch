diff -uN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -566,6 +566,76 @@
     return {"configs": [(0, first.config()), (3, second.config())], "chunks": chunks, "expect": "random"}
 
 
+
+# near-depth cull: the w row of the matrix is (-0, -2^-21, -1, -0), so w = -mz - 2^-21 my exactly
+# for finite means, and a zero mean gives w = -0
+NEAR_FOUR = 0x40800000
+NEAR_VARIANTS = [
+    ("near_zero", 0x00000000),
+    ("near_minus_zero", 0x80000000),
+    ("near_negative", 0xBF800000),
+    ("near_nan", 0x7FC00000),
+    ("near_minus_nan", 0xFFC00001),
+    ("near_subnormal", 0x00000001),
+]
+NEAR_DEPTHS = [0x407FFFFF, 0x40800000, 0x40800001, 0x00000000, 0x80000000, 0xC0800000, 0x7F800000,
+               0xFF800000, 0x7FC00000, 0x41200000, 0x3F800000, 0x3B800000]
+
+
+def near_config(near):
+    config = axis_camera().config()
+    matrix = [1000.0, 0.0, -960.0, 0.0, 0.0, -1000.0, -540.0, 0.0]
+    config.matrix[:8] = [pcu_fp.float_to_fp32(value) for value in matrix]
+    config.matrix[12:16] = [0x80000000, 0xB5000000, 0xBF800000, 0x80000000]
+    config.near = near
+    return config
+
+
+def near_node(gaussian_count, first_gaussian=0, first_child=0, child_count=0):
+    return Node(center=(0, 0, q14_8(-4.0)), radius=fp16(40.0), error=fp16(2.0 if child_count else 0.0),
+                first_child=first_child, child_count=child_count, first_gaussian=first_gaussian,
+                gaussian_count=gaussian_count)
+
+
+def near_gaussians():
+    # one of each depth in NEAR_DEPTHS, in that order, for a node at (0, 0, -4)
+    small = covariance_fields([0.05, 0.05, 0.05])
+    offsets = [(0, 0.5, 0), (0, 0, 0), (0, -1.0, 0), (0, 8192.0, 3.99609375), (0, 0, 4.0), (0, 0, 8.0),
+               (0, 0, 0xFC00), (0, 0, 0x7C00), (0x7C00, 0, 0), (0, 0, -6.0), (0, 0, 3.0), (0, 0, 3.99609375)]
+    return [gaussian(offset, small) for offset in offsets]
+
+
+def case_near():
+    generator = random.Random(900)
+
+    # every depth around NEAR = 4, then a tree whose Gaussians are all dropped, then kept and
+    # dropped Gaussians in turn
+    special = Chunk(90, [near_node(len(NEAR_DEPTHS))], near_gaussians())
+    dropped = [gaussian((generator.uniform(-0.5, 0.5), generator.uniform(-0.5, 0.5),
+                         generator.choice([3.0, 3.5, 3.99609375, 4.0, 8.0, 0x7C00])),
+                        covariance_fields([0.1, 0.1, 0.1])) for _ in range(18)]
+    tree = Chunk(91, [near_node(0, first_child=1, child_count=3)]
+                 + [near_node(6, first_gaussian=6 * k) for k in range(3)], dropped)
+    mixed = [gaussian((generator.uniform(-1.0, 1.0), generator.uniform(-0.5, 0.5), -6.0 if k % 2 else 3.0),
+                      covariance_fields([0.1, 0.1, 0.1])) for k in range(40)]
+    alternating = Chunk(92, [near_node(len(mixed))], mixed)
+    return {"configs": [(0, near_config(NEAR_FOUR))], "chunks": [special, tree, alternating], "expect": "near"}
+
+
+def near_variant(tag, near):
+    return lambda: {"configs": [(0, near_config(near))],
+                    "chunks": [Chunk(tag, [near_node(len(NEAR_DEPTHS))], near_gaussians())],
+                    "expect": "near_variant"}
+
+
+def case_near_meet():
+    # two kept Gaussians fill the output buffer and the third, at w = 1, is dropped; then one
+    # kept Gaussian and one dropped
+    kept = covariance_fields([0.1, 0.1, 0.1])
+    fields = [gaussian((-0.5, 0, -6.0), kept), gaussian((0.5, 0, -6.0), kept), gaussian((0, 0, 3.0), kept)]
+    chunks = [Chunk(99, [near_node(3)], fields), Chunk(89, [near_node(2)], [fields[0], fields[2]])]
+    return {"configs": [(0, near_config(NEAR_FOUR))], "chunks": chunks, "expect": "near_meet"}
+
 CASES = [
     ("workload", case_workload),
     ("trees", case_trees),
@@ -576,7 +646,9 @@
     ("resets", case_resets),
     ("random", case_random),
     ("fallback", case_fallback),
-]
+    ("near", case_near),
+    ("near_meet", case_near_meet),
+] + [(name, near_variant(93 + k, near)) for k, (name, near) in enumerate(NEAR_VARIANTS)]
 
 
 # file formats
@@ -763,7 +835,24 @@
     if kind == "config":
         first, second = case["configs"][0][1], case["configs"][1][1]
         expect(all(a != b for a, b in zip(first.matrix[:8], second.matrix[:8])), "MATRIX0..7 differ")
-    if kind in ("config", "conflicts", "stalls", "resets", "random"):
+    if kind in ("near", "near_variant"):
+        config = case["configs"][0][1]
+        chunk = case["chunks"][0]
+        depths = [pcu_model.project_registers(config, chunk.nodes[0].center, fields)["w"]
+                  for fields in chunk.gaussians]
+        expect(depths == NEAR_DEPTHS, "depths %s" % ["%08x" % depth for depth in depths])
+        kept = [depth for depth in depths if not pcu_model.near_culled(depth, config.near)]
+        expect(len(results[0].splats) == len(kept) and results[0].near_drops == len(depths) - len(kept),
+               "chunk %d splats" % results[0].tag)
+    if kind == "near":
+        expect(len(results[0].splats) == 5 and results[0].near_drops == 7, "NEAR = 4 keeps five of twelve")
+        expect(len(results[1].splats) == 0 and results[1].near_drops == 18 and results[1].emitted == 3,
+               "every Gaussian of chunk %d dropped" % results[1].tag)
+        expect(len(results[2].splats) == 20 and results[2].near_drops == 20, "alternating chunk")
+    if kind == "near_meet":
+        expect(len(results[0].splats) == 2 and results[0].near_drops == 1, "two kept, then one dropped")
+        expect(len(results[1].splats) == 1 and results[1].near_drops == 1, "one kept, then one dropped")
+    if kind in ("config", "conflicts", "stalls", "resets", "random", "near", "near_variant", "near_meet"):
         for result in results:
             expect(not result.abort, "chunk %d is legal" % result.tag)
     return failures
@@ -778,12 +867,14 @@
 def describe_arith(case, results):
     config = case["configs"][0][1]
     chunk = case["chunks"][0]
-    for label, fields, word in zip(case["labels"], chunk.gaussians, results[0].splats):
+    for g, (label, fields) in enumerate(zip(case["labels"], chunk.gaussians)):
+        word = pcu_model.project(config, chunk.tag, g, chunk.nodes[0].center, fields)
         splat = pcu_model.unpack_splat(word)
         registers = pcu_model.splat_fields(config, chunk.nodes[0].center, fields)["registers"]
-        print("  %-40s valid %d box %-18s w %-12.6g det %-12.6g conic %s" % (
+        print("  %-40s valid %d box %-18s w %-12.6g det %-12.6g conic %s%s" % (
             label, splat_valid(word), splat["box"], pcu_fp.value32(registers["w"]),
-            pcu_fp.value32(registers["det"]), " ".join("%04x" % c for c in splat["conic"])))
+            pcu_fp.value32(registers["det"]), " ".join("%04x" % c for c in splat["conic"]),
+            " dropped" if pcu_model.near_culled(registers["w"], config.near) else ""))
 
 
 def main():
@@ -823,8 +914,9 @@
         print("%-10s %5d beats %3d chunks %5d splats (%d valid)" % (name, len(beats), len(results), splat_total,
                                                                    valid_total))
         for result in results:
-            print("  chunk %3d: tested %3d culled %3d emitted %3d splats %3d peak stack %2d%s" % (
-                result.tag, result.tested, result.culled, result.emitted, len(result.splats), result.peak_stack,
+            print("  chunk %3d: tested %3d culled %3d emitted %3d splats %3d dropped %3d peak stack %2d%s" % (
+                result.tag, result.tested, result.culled, result.emitted, len(result.splats), result.near_drops,
+                result.peak_stack,
                 " aborted at fill" if result.fill_abort else " aborted" if result.abort else ""))
         if name == "workload":
             print("  node window %d (node tests from the start of the stream with no pop waiting for a credit)"
diff -uN a/model/pcu_model.py b/model/pcu_model.py
--- a/model/pcu_model.py
+++ b/model/pcu_model.py
@@ -436,6 +436,16 @@
     }
 
 
+def near_culled(depth, near):
+    # Below NEAR as an ordered compare, so a NaN on either side drops nothing and -0 equals
+    # +0; subnormals read as zero
+    w = pcu_fp.value32(depth)
+    plane = pcu_fp.value32(near)
+    if math.isnan(w) or math.isnan(plane):
+        return False
+    return w < plane
+
+
 def project(config, tag, index, center, fields):
     splat = splat_fields(config, center, fields)
     x0, y0, x1, y1 = splat["box"]
@@ -470,9 +480,10 @@
         self.abort = False
         self.fill_abort = False
         self.peak_stack = 0
+        self.near_drops = 0
 
     def meta_tag(self):
-        return self.tag | (self.abort << 31) | (self.fill_abort << 30)
+        return self.tag | (self.abort << 31) | (self.fill_abort << 30) | ((self.near_drops > 0) << 29)
 
 
 def run_chunk(filled, config):
@@ -528,6 +539,9 @@
         for g in range(first, first + count):
             fields = decode_gaussian(filled.gaussian_words[g])
             splat = project(config, filled.tag, g, center, fields)
+            if near_culled(unpack_splat(splat)["depth"], config.near):
+                result.near_drops += min(times, node_count)
+                continue
             result.splats.extend([splat] * min(times, node_count))
     result.splats.sort(key=lambda word: (word & 0x1FF, word))
     return result
