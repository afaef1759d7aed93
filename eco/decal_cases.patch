--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -664,6 +664,40 @@
     return case
 
 
+def make_decal(node_slots):
+    """Depths within 2 of each other in both directions, with the decal bit set and cleared behind open lists."""
+    case = Case("decal", node_slots, 20, 30000, decal=True)
+    rng = case.rng
+    tiles = [tiles_of_slice(s, 1, rng)[0] for s in range(om.SLICES)]
+
+    # Each slice is fed by its own link over four quads, so a pixel comes back 1, 2, 3, 4 or more beats
+    # later. Every tile is the only one of its slice and sits in slot 0. A MODE beat carries slot 0 and
+    # quad 0 as well, so it comes behind another quad and the given number of beats ahead of quad 0.
+    def traffic(streams, depths, beats, after=1):
+        for link, tile in enumerate(tiles):
+            quads = [rng.randrange(1, 4) for _ in range(after - 1)] + [0]
+            quads += [rng.randrange(4) for _ in range(beats - after - 2)] + [0, rng.randrange(1, 4)]
+            for quad in quads:
+                nodes = [random_node(rng, depth=depths[link] + rng.randrange(3), zero_coverage=0.1)
+                         for _ in range(om.LANES)]
+                streams[link].append(case.beat(tile, quad, nodes))
+
+    for direction in (0, 1):
+        streams = empty_streams()
+        depths = [rng.randrange(0x100000, 0xF00000) for _ in tiles]
+        for after, mode_byte in ((1, 0x02), (2, 0x00), (3, 0x02)):
+            append_config(streams, om.OP_MODE, mode_byte | direction)
+            traffic(streams, depths, 24, after)
+        case.flushed(streams)
+
+    # a core reset clears the decal bit with the direction
+    case.reset(RESET_CORE)
+    streams = empty_streams()
+    traffic(streams, [rng.randrange(0x100000, 0xF00000) for _ in tiles], 24)
+    case.flushed(streams)
+    return case
+
+
 def one_slice_phase(case, rng, target, beats, node_slots):
     """All links into the tiles of one slice, with distinct depths and at most one eviction a pixel."""
     tiles = tiles_of_slice(target, 4, rng)
@@ -955,6 +989,7 @@
     folder.mkdir(parents=True, exist_ok=True)
     cases = [run(node_slots) for run in RUNS]
     cases.append(make_config(node_slots, decal=True))
+    cases.append(make_decal(node_slots))
     for case in cases:
         case.write(folder)
     return cases
