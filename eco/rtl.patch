--- a/rtl/ocu_scorer.sv
+++ b/rtl/ocu_scorer.sv
@@ -607,6 +607,12 @@
   assign final_push = (score_valid && score_grade == 3'(GRADES - 1)) || final_waiting;
   assign winner = (score > best) ? score_grade : best_grade;
 
+  // A limit piece holds only part of its object, so its result carries grade 7
+  // whatever the discriminant gave, and the scheduler diverts it on the grade alone.
+  logic [2:0] result_grade;
+
+  assign result_grade = context_limit ? 3'd7 : winner;
+
   // Result beats
   logic [15:0] object_count;
 
@@ -631,7 +637,7 @@
     if (state == SUMMARY) begin
       result_data = {1'b1, 7'd0, frame_flags, frame_lines, frame_dropped, object_count};
     end else begin
-      result_data = {1'b0, 5'd0, context_line, x_max, x_min, pixels, context_limit, winner};
+      result_data = {1'b0, 5'd0, context_line, x_max, x_min, pixels, context_limit, result_grade};
     end
   end
 
