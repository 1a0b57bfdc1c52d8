--- a/model/ocu_model.py
+++ b/model/ocu_model.py
@@ -20,6 +20,8 @@
 REC_SUM_BITS = 28
 REC_COUNT_BITS = 16
 GRADES = 8
+# Grade of every limit piece, whatever the discriminant gives
+LIMIT_GRADE = GRADES - 1
 FEATURES = BANDS + CLASSES
 COEF_WORDS = 42
 ACC_BITS = 49
@@ -469,6 +471,10 @@
         if scores.count(scores[grade]) > 1:
             self.ties += 1
         self.objects += 1
+        # A limit piece holds only part of its object, so it carries the limit grade and the
+        # scheduler diverts it on the grade alone
+        if limit:
+            grade = LIMIT_GRADE
         self.outputs.append(Output(0, result_word(grade, limit, record, last_line), kind, index))
 
     def _frame_end(self, index):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -512,6 +512,67 @@
     return case
 
 
+def case_limit_grade():
+    """Limit pieces of both kinds, graded 0 to 6 by the discriminant, each with a result
+    without the limit flag just before and just after it. The case runs second in the
+    backpressure run, and its lines are short, so that the limit closes follow each other
+    closely under the long result stalls of that run."""
+    case = Case("backpressure_0", 110)
+    width = 64
+    case.setup("by_class", width, 7, seed=20)
+
+    # Band values of 20, so that a piece of pixels of class c gets grade c
+    def fg(top):
+        return case.pixel(top, level=20)
+
+    belt = case.pixel(7, level=20)
+
+    def line(runs):
+        segments = []
+        x = 0
+        for start, end, data in sorted(runs, key=lambda run: run[0]):
+            segments.append((belt, start - x))
+            segments.append((data, end - start + 1))
+            x = end + 1
+        segments.append((belt, width - x))
+        case.line(segments)
+
+    # Empty lines ahead of the body move the limit closes into a stall of about 1,900 cycles
+    # in the backpressure run. With 152 of them the first limit result waits at the port and
+    # the second one in the scorer.
+    for _ in range(152):
+        line([])
+
+    # A body of class 0, 65,532 pixels up to its last run [42, 44], which sits right of a
+    # dot at x = 40. One-pixel ticks at x = 2 and 0 on alternate lines close at every line
+    # end from the body's last full line on.
+    body = fg(0)
+    rows, first = divmod(65532 - 3 - (width - 44), width - 4)
+    line([(4, 3 + first, body)])
+    for _ in range(rows):
+        line([(4, width - 1, body)])
+    line([(2, 2, fg(6)), (44, width - 1, body)])
+    pieces = [0, 3, 5, 6, 1, 2, 4, 0]
+    dot = 40
+    line([(0, 0, fg(5)), (dot, dot, fg(pieces[0])), (42, 44, body)])
+
+    # Each line's run of 3 touches the dot of the previous line, then the body. It is added to
+    # the dot, and the body's fold passes the limit, so the dot's 4 pixels close as they stand
+    # and the dot's label takes the body. A new dot two pixels to the left waits for the next
+    # line.
+    for index, top in enumerate(pieces):
+        tick = 2 - 2 * (index % 2)
+        following = pieces[index + 1] if index + 1 < len(pieces) else 0
+        line([(tick, tick, fg(4 - index % 4)), (dot - 2, dot - 2, fg(following)), (dot, dot + 2, fg(top))])
+        dot -= 2
+
+    # The last dot and a run of 2 fold the body to exactly 65,535, graded 0, and leave the
+    # label empty. The frame end closes the last tick.
+    line([(2, 2, fg(6)), (dot, dot + 1, fg(1))])
+    case.end()
+    return case
+
+
 def case_overflow():
     case = Case("overflow", 105)
     case.setup("full_range", 2048, 0, seed=15)
@@ -835,10 +896,10 @@
 
 CASES = [case_workload, case_peak, case_shapes, case_limit, case_overflow, case_config,
          case_backpressure, case_reset, case_random1, case_random2,
-         case_pending]
+         case_pending, case_limit_grade, case_empty_limit]
 
 # Cases that only --only writes, which the set in tests/cases leaves out
-ON_REQUEST = [case_empty_limit]
+ON_REQUEST = []
 
 
 # Files
@@ -908,8 +969,9 @@
         return
 
     print(f"total beats {total_beats}, grade wins {grade_wins}, tied results {ties}")
-    if total_beats > 400_000:
-        raise SystemExit("more than 400,000 beats in all")
+    # An exact limit needs 65,535 pixels in one object, so limit_0 alone adds 66,351 beats
+    if total_beats > 520_000:
+        raise SystemExit("more than 520,000 beats in all")
     if min(grade_wins) == 0 or ties == 0:
         raise SystemExit("some grade never wins, or no result ties")
     if stale:
