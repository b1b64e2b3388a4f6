diff --git a/model/natrolite_model.py b/model/natrolite_model.py
index 686e4f4..45f0b88 100644
--- a/model/natrolite_model.py
+++ b/model/natrolite_model.py
@@ -223,13 +223,18 @@ def flip(normal, flip_reference):
     return tuple(-value for value in normal) if dot < 0 else tuple(normal)
 
 
-def unflipped_normal(query_point, points):
+def is_degenerate(count, min_kept=3):
+    """A query is degenerate when it keeps fewer than max(3, MIN_KEPT) neighbors."""
+    return count < max(3, min_kept)
+
+
+def unflipped_normal(query_point, points, min_kept=3):
     """Normal before the flip, and the degenerate flag, of one query's valid neighbor points."""
     count, _, matrix = covariance(query_point, points)
     _, scaled = scale(matrix)
     diagonal, vectors = engine(scaled)
     _, normal = select(diagonal, vectors)
-    if count < 3:
+    if is_degenerate(count, min_kept):
         return (0, 0, 0), 1
     return normal, 0
 
@@ -238,10 +243,17 @@ def neighbor_points(query, window):
     return [window[query["slots"][index]] for index in range(16) if query["mask"] >> index & 1]
 
 
-def normal_word(query_word, window, origin):
-    """The 64-bit normal word for a query word, a window (slot -> point) and the committed origin."""
+def kept_count(query_word, window):
+    """Number of valid neighbors within the range limit on every axis."""
+    query = unpack_query(query_word)
+    count, _, _ = covariance(query["point"], neighbor_points(query, window))
+    return count
+
+
+def normal_word(query_word, window, origin, min_kept=3):
+    """The 64-bit normal word for a query word, a window (slot -> point), the committed origin and MIN_KEPT."""
     query = unpack_query(query_word)
-    normal, degenerate = unflipped_normal(query["point"], neighbor_points(query, window))
+    normal, degenerate = unflipped_normal(query["point"], neighbor_points(query, window), min_kept)
     reference = tuple(origin[axis] - query["point"][axis] for axis in range(3))
     return pack_normal(flip(normal, reference), query["tag"], degenerate)
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 3741643..4e551d7 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -62,6 +62,29 @@ def test_degenerate_below_three():
     assert model.unflipped_normal((0, 0, 0), [(5000, 0, 0)] * 16) == ((0, 0, 0), 1)
 
 
+@pytest.mark.parametrize("min_kept", [0, 1, 2, 3, 4, 15, 16, 17, 31])
+def test_minimum_kept_count(min_kept):
+    grid = [(a, b, (a + 2 * b) // 7) for a in (-300, -100, 100, 300) for b in (-300, -100, 100, 300)]
+    for kept in range(17):
+        points = grid[:kept] + [(2048, 0, 0)] * (16 - kept)
+        normal, degenerate = model.unflipped_normal((0, 0, 0), points, min_kept)
+        reference, reference_degenerate = model.unflipped_normal((0, 0, 0), points)
+        if kept < max(3, min_kept):
+            assert (normal, degenerate) == ((0, 0, 0), 1)
+        else:
+            assert (normal, degenerate) == (reference, 0)
+        assert reference_degenerate == int(kept < 3)
+
+
+def test_kept_count_of_query_word():
+    window = {slot: (10 * slot, -5 * slot, slot) for slot in range(16)}
+    window[3] = (3000, 0, 0)
+    word = model.pack_query((0, 0, 0), list(range(16)), 0x00FF, 7)
+    assert model.kept_count(word, window) == 7
+    assert model.normal_word(word, window, (0, 0, 0), 8) == model.pack_normal((0, 0, 0), 7, 1)
+    assert model.normal_word(word, window, (0, 0, 0), 7) == model.normal_word(word, window, (0, 0, 0))
+
+
 def test_flip_toward_origin():
     assert model.flip((0, 0, 16384), (0, 0, -5)) == (0, 0, -16384)
     assert model.flip((0, 0, 16384), (0, 0, 5)) == (0, 0, 16384)
