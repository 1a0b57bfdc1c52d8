--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -376,8 +376,8 @@
 
 # Pixel limit
 
-def limit_frame(lines, width=256):
-    beats = setup(width)
+def limit_frame(lines, width=256, biases=(0,) * 8):
+    beats = setup(width, biases=biases)
     for runs in lines:
         beats += rect_line(width, runs)
     return beats
@@ -386,7 +386,7 @@
 def test_limit_reached_exactly_by_a_run_then_no_second_result():
     lines = [[(0, 255)]] * 255 + [[(0, 254)], []]
     outputs = m.run(limit_frame(lines) + end_frame())
-    assert results(outputs) == [result(65535, 0, 255, 255, limit=1)]
+    assert results(outputs) == [result(65535, 0, 255, 255, grade=7, limit=1)]
     assert outputs[1].kind == m.KIND_LIMIT
     assert summaries(outputs)[-1]["objects"] == 1
 
@@ -402,7 +402,7 @@
     lines = [[(0, 19)]] + [[(0, 255)]] * 255 + [[(0, 240)], []]
     beats = limit_frame(lines)
     outputs = m.run(beats + end_frame())
-    assert results(outputs) == [result(65300, 0, 255, 256, limit=1), result(241, 0, 240, 256)]
+    assert results(outputs) == [result(65300, 0, 255, 256, grade=7, limit=1), result(241, 0, 240, 256)]
     assert outputs[1].kind == m.KIND_LIMIT
     assert outputs[1].beat == len(beats) - 512 + 241
 
@@ -411,14 +411,14 @@
     # A = 60,000 and B = 5,000; the ADD gives 61,000, and the FOLD would pass 65,535
     lines = [[(0, 499)]] * 110 + [[(0, 499), (502, 1001)]] * 10 + [[(1, 1000)], []]
     outputs = m.run(limit_frame(lines, width=1024) + end_frame())
-    assert results(outputs) == [result(61000, 0, 1000, 120, limit=1), result(5000, 502, 1001, 120)]
+    assert results(outputs) == [result(61000, 0, 1000, 120, grade=7, limit=1), result(5000, 502, 1001, 120)]
     assert [item.kind for item in outputs[1:3]] == [m.KIND_LIMIT, m.KIND_EMPTY_LINE]
 
 
 def test_fold_reaches_the_limit_exactly():
     lines = [[(0, 499)]] * 110 + [[(0, 499), (502, 1001)]] * 9 + [[(0, 499), (502, 536)]] + [[(1, 1000)], []]
     outputs = m.run(limit_frame(lines, width=1024) + end_frame())
-    assert results(outputs) == [result(65535, 0, 1001, 120, limit=1)]
+    assert results(outputs) == [result(65535, 0, 1001, 120, grade=7, limit=1)]
 
 
 def test_limit_close_waits_behind_queued_closes():
@@ -470,6 +470,43 @@
     assert all(item.kind != m.KIND_EMPTY_LINE for item in model.outputs)
 
 
+# Limit grade
+
+TWO_BODIES = [[(0, 499)]] * 110 + [[(0, 499), (502, 1001)]] * 9
+LIMIT_FRAMES = {
+    "run_reaches": (256, [[(0, 255)]] * 255 + [[(0, 254)], []]),
+    "run_passes": (256, [[(0, 19)]] + [[(0, 255)]] * 255 + [[(0, 240)], []]),
+    "fold_reaches": (1024, TWO_BODIES + [[(0, 499), (502, 536)], [(1, 1000)], []]),
+    "fold_passes": (1024, TWO_BODIES + [[(0, 499), (502, 1001)], [(1, 1000)], []]),
+}
+
+
+@pytest.mark.parametrize("grade", [0, 5])
+@pytest.mark.parametrize("name", LIMIT_FRAMES)
+def test_limit_result_carries_grade_7_whatever_the_discriminant_gives(name, grade):
+    width, lines = LIMIT_FRAMES[name]
+    biases = [0] * m.GRADES
+    biases[grade] = 1
+    words = m.coef_words(ZERO_WEIGHTS, biases)
+    outputs = m.run(limit_frame(lines, width, biases) + end_frame())
+    graded = results(outputs)
+    assert sum(item["limit"] for item in graded) == 1
+    for item in graded:
+        assert m.best_grade(m.grade_scores(words, m.Record(pixels=item["pixels"]))) == grade
+        assert item["grade"] == (7 if item["limit"] else grade), item
+
+    # Frame summary
+    assert outputs[-1].data == m.summary_word(len(graded), 0, len(lines), 0)
+
+
+def test_result_without_the_flag_keeps_its_discriminant_grade():
+    for grade in range(m.GRADES):
+        biases = [0] * m.GRADES
+        biases[grade] = 1
+        outputs = m.run(setup(4, biases=biases) + row_beats(".##.") + end_frame())
+        assert results(outputs) == [result(2, 1, 2, 0, grade=grade)]
+
+
 # Scorer
 
 def test_bias_scales_an_unsigned_count_dr9():
@@ -543,7 +580,8 @@
 
 
 def test_checksum_frames_give_grade_zero():
-    """Every result graded under the checksum set is exact in the model, so its grade is 0."""
+    """Every result graded under the checksum set is exact in the model, so its grade is 0. Limit
+    results carry grade 7 instead and are skipped."""
     graded = 0
     for case_function in gen_cases.CASES:
         case = case_function()
@@ -552,7 +590,7 @@
         for tuser, tlast, data in case.expanded():
             model.step(tuser, tlast, data)
             for item in model.outputs[seen:]:
-                if not item.last and _is_checksum_set(model.coef):
+                if not item.last and _is_checksum_set(model.coef) and not m.unpack_result(item.data)["limit"]:
                     assert m.unpack_result(item.data)["grade"] == 0, (case.name, item)
                     graded += 1
             seen = len(model.outputs)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,8 +29,9 @@
 ====  ========================================  ===================================
 kind  output                                    beat
 ====  ========================================  ===================================
-0     first result at the end of a line of at   the beat that ends the line
-      least 256 pixels that had no run
+0     first close at the end of a line of at    the beat that ends the line
+      least 256 pixels that had no run, when
+      that close gives a result
 1     limit close                               the beat that ends the run whose
                                                 command caused it (the first belt
                                                 pixel after the run, or the
@@ -105,7 +106,23 @@
                                         queued, and is allocated again at once
 ============  =======  =======  ======  ====================================================
 
-The set holds 363,262 beats. Five coefficient sets are used: full-range
+``backpressure_0`` (80,365 beats, 20 results, 2 frames) is run after
+``backpressure`` in the same test, so under its long result stalls. On
+lines of 64 pixels it gives limit results in close succession: eight
+pieces of 4 pixels whose fold into the body would pass 65,535, graded 0
+to 6 by the discriminant, then the body's fold to exactly 65,535. All
+nine carry grade 7, and each lies between two one-pixel results without
+the flag, which keep their grades of 1 to 6.
+
+``limit_0`` (66,351 beats, 2 results, 2 frames) is run after ``limit`` in
+the same test, with ``m_axis_tready`` high. A body of 255 pixels a line
+reaches exactly 65,535 with the run of its last line, and a one-pixel
+object opens two pixels to its right on that line. The run-free line of
+257 pixels that follows closes the body's empty record first and then the
+small object. The block fetches and drops the empty record ahead of the
+small object's record, so that result has kind 4 and is not timed.
+
+The set holds 509,978 beats. Five coefficient sets are used: full-range
 random values, one that follows the dominant class, one with equal grades
 (3 with 4, 6 with 7, the rest at zero), one in which the bias decides, and
 the checksum set below. Every grade wins in some case, and 453 results
@@ -133,8 +150,9 @@
 go to the lower grade. A band sum that is too high gives grade 1 and one
 too low grade 2, and a class count too high or too low gives grade 3 or 4.
 The levels vary between frames, often near 4095, with their sum kept
-within a signed 16-bit bias. The 407 results of checksum frames all have
-grade 0.
+within a signed 16-bit bias. Of the 407 results of checksum frames, 406
+have grade 0. The other is the limit result of the DR-19 frame in
+``limit``, which carries grade 7 as every limit result does.
 
 Workload
 ========
@@ -166,8 +184,7 @@
 
 The line number wrap at 65,536 and the saturation of the summary counts
 would need more than 65,535 lines or results in one frame, which is far
-beyond the beat budget. A fold that reaches exactly 65,535 pixels is
-checked in the model tests only, also to stay within the budget.
+beyond the beat budget.
 Random frames gave link chains of two links at most. A chain of three
 needs dots nested in the gaps of one object and runs that fold them in
 turn, which the comb frame in ``shapes`` builds on purpose. No case walks
