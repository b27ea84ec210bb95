diff -uN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -649,6 +649,21 @@
     chunks = [Chunk(99, [near_node(3)], fields), Chunk(89, [near_node(2)], [fields[0], fields[2]])]
     return {"configs": [(0, near_config(NEAR_FOUR))], "chunks": chunks, "expect": "near_meet"}
 
+
+def case_near_irq():
+    # near-drop interrupt: a drop that waits behind two kept splats, a chunk that keeps every
+    # Gaussian, and a chunk in which kept and dropped Gaussians take turns up to its last
+    kept = covariance_fields([0.1, 0.1, 0.1])
+    behind = Chunk(84, [near_node(3)], [gaussian((-0.5, 0, -6.0), kept), gaussian((0.5, 0, -6.0), kept),
+                                         gaussian((0, 0, 3.0), kept)])
+    clean = Chunk(85, [near_node(4)], [gaussian((0.25 * k - 0.5, 0, -6.0), kept) for k in range(4)])
+    generator = random.Random(901)
+    turns = [gaussian((generator.uniform(-1.0, 1.0), generator.uniform(-0.5, 0.5), 3.0 if k % 2 else -6.0), kept)
+             for k in range(32)]
+    stream = Chunk(86, [near_node(len(turns))], turns)
+    return {"configs": [(0, near_config(NEAR_FOUR))], "chunks": [behind, clean, stream], "expect": "near_irq"}
+
+
 CASES = [
     ("workload", case_workload),
     ("trees", case_trees),
@@ -661,6 +676,7 @@
     ("fallback", case_fallback),
     ("near", case_near),
     ("near_meet", case_near_meet),
+    ("near_irq", case_near_irq),
 ] + [(name, near_variant(93 + k, near)) for k, (name, near) in enumerate(NEAR_VARIANTS)]
 
 
@@ -865,7 +881,13 @@
     if kind == "near_meet":
         expect(len(results[0].splats) == 2 and results[0].near_drops == 1, "two kept, then one dropped")
         expect(len(results[1].splats) == 1 and results[1].near_drops == 1, "one kept, then one dropped")
-    if kind in ("config", "conflicts", "stalls", "resets", "random", "near", "near_variant", "near_meet"):
+    if kind == "near_irq":
+        expect([splat & 0x1FF for splat in results[0].splats] == [0, 1] and results[0].near_drops == 1,
+               "chunk %d keeps Gaussians 0 and 1 and drops Gaussian 2" % results[0].tag)
+        expect(len(results[1].splats) == 4 and results[1].near_drops == 0, "chunk %d drops nothing" % results[1].tag)
+        expect(len(results[2].splats) == 16 and results[2].near_drops == 16
+               and all(splat & 1 == 0 for splat in results[2].splats), "chunk %d drops every odd Gaussian" % results[2].tag)
+    if kind in ("config", "conflicts", "stalls", "resets", "random", "near", "near_variant", "near_meet", "near_irq"):
         for result in results:
             expect(not result.abort, "chunk %d is legal" % result.tag)
     return failures
