diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -241,6 +241,38 @@
     return Chunk(tag, nodes, gaussians)
 
 
+def bushy_chunk(camera, tag, inner, seed):
+    generator = random.Random(seed)
+
+    # Every level has a range of eight whose first few nodes descend together, and only the
+    # last of those continues the spine, so the ranges of its siblings wait below it. Inner
+    # nodes carry a Gaussian each, which only a stack-full fallback would send.
+    def group(level):
+        children = []
+        for k in range(8):
+            if k < inner and level < 14:
+                below = group(level + 1) if k == inner - 1 else \
+                    [leaf(camera, generator, random_gaussians(generator, 1 if generator.random() < 0.2 else 0))
+                     for _ in range(8)]
+                node = internal(camera, generator, below)
+                node.gaussians = random_gaussians(generator, 1)
+                children.append(node)
+            else:
+                children.append(leaf(camera, generator))
+        return children
+
+    nodes, gaussians = flatten(internal(camera, generator, group(1)))
+    assert len(nodes) <= 512 and len(gaussians) <= 512
+    return Chunk(tag, nodes, gaussians)
+
+
+def case_fallback():
+    # Chunks whose stacks run deep, with Gaussians on the inner nodes
+    camera = main_camera()
+    chunks = [bushy_chunk(camera, 40, 4, 400), bushy_chunk(camera, 41, 3, 401), bushy_chunk(camera, 42, 4, 402)]
+    return {"configs": [(0, camera.config())], "chunks": chunks, "expect": "fallback"}
+
+
 def case_trees():
     camera = main_camera()
     generator = random.Random(200)
@@ -543,6 +575,7 @@
     ("stalls", case_stalls),
     ("resets", case_resets),
     ("random", case_random),
+    ("fallback", case_fallback),
 ]
 
 
@@ -707,6 +740,9 @@
         tags = [chunk.tag for chunk in case["chunks"]]
         expect(all(len(set(tags[k:k + 5])) == len(tags[k:k + 5]) for k in range(len(tags))),
                "tags of five consecutive chunks distinct")
+    if kind == "fallback":
+        for result in results:
+            expect(not result.abort and result.peak_stack >= 14, "chunk %d tree, peak stack %d" % (result.tag, result.peak_stack))
     if kind == "trees":
         flags = [(result.tag, result.abort, result.fill_abort) for result in results]
         expect(flags == [(10, False, False), (11, True, False), (12, False, False), (13, False, False),
