--- a/model/tmt_ref.py
+++ b/model/tmt_ref.py
@@ -310,6 +310,22 @@
     return StreamBeat(0, True, tile, True)
 
 
+def relock_ingress(beats, taken):
+    """Split an ingress stream at a relock that closes the port after the first `taken` beats.
+
+    Returns the beats taken before the relock, whose fill the relock's reset clears, the rest of the packet under
+    way, which the column takes and drops after the release up to and including its tlast, and the beats that
+    then pass as usual. The port closes in or between packets alike, so a relock at a packet boundary drops
+    nothing.
+    """
+    before, after = beats[:taken], beats[taken:]
+    if not before or before[-1].last:
+        return before, [], after
+    ends = [index for index, beat in enumerate(after) if beat.last]
+    cut = ends[0] + 1 if ends else len(after)
+    return before, after[:cut], after[cut:]
+
+
 def tile_address(tile, register):
     return TILE_WINDOW_BASE + tile * TILE_WINDOW_SIZE + 4 * register
 
@@ -505,6 +521,21 @@
         print("FAIL egress framing")
         failures += 1
 
+    # ingress at a relock
+    first = ingress_packet(6, [generator.getrandbits(128) for _ in range(8)])
+    second = ingress_packet(1, [generator.getrandbits(128) for _ in range(6)])
+    stream = first + second
+    cases = [(2, (2, 2, 3)), (4, (4, 0, 3)), (0, (0, 0, 7)), (5, (5, 2, 0)), (6, (6, 1, 0)), (7, (7, 0, 0))]
+    for taken, sizes in cases:
+        parts = relock_ingress(stream, taken)
+        if tuple(len(part) for part in parts) != sizes or sum(parts, []) != stream:
+            print(f"FAIL relock after {taken} beats: {[len(part) for part in parts]}, expected {list(sizes)}")
+            failures += 1
+    if relock_ingress(stream, 1)[2] != second:
+        print("FAIL relock: the packet after the cut one does not pass whole")
+        failures += 1
+    print(f"relock ingress: {len(cases) + 1} cuts checked")
+
     # ARM legality
     legal = matmul_config(32, 64, 64, Layout("linear"), 1, 0)
     illegal = [dataclasses.replace(legal, wr_bound=(0, 1, 1, 1)), dataclasses.replace(legal, wr_bound=(3, 5, 1, 1)),
