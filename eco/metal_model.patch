--- a/model/bpr_model.py
+++ b/model/bpr_model.py
@@ -17,8 +17,10 @@
 VECTOR_MAX = 2047
 STEP_SIZES = (4, 2, 1)
 PASS_LISTS = ((1, 0), (0, 1), (1, 0), (0, 1))
-REVISIONS = ("base", "eco")
-RESULT_SUFFIXES = {"base": ".results.hex", "eco": ".results_eco.hex"}
+REVISIONS = ("base", "eco", "metal")
+RESULT_SUFFIXES = {"base": ".results.hex", "eco": ".results_eco.hex",
+                   "metal": ".results_metal.hex"}
+LAST_MOVE_SHIFT = 66
 
 TAPS = (
     (0, 0, 0, 64, 0, 0, 0, 0),
@@ -162,7 +164,7 @@
     # the incumbent always holds a lower index than the candidate, so it keeps a full tie
     if index == 0 or cost_value < best_cost:
         return True
-    return revision == "eco" and cost_value == best_cost and length < best_length
+    return revision != "base" and cost_value == best_cost and length < best_length
 
 
 # Job
@@ -228,6 +230,7 @@
         current = list(job.vectors)
         best_cost = None
         best_length = None
+        last_move = 0
         for pass_number in range(1, job.pass_cap + 1):
             refined, fixed = PASS_LISTS[pass_number - 1]
             fixed_prediction = self.prediction(fixed, current[fixed])
@@ -256,14 +259,19 @@
                         best = vector
                         best_cost = candidate_cost
                         best_length = length
+                        if index > 0:
+                            last_move = pass_number
                     if self.trace:
                         self.trace({"event": "candidate", "pass": pass_number, "step": step,
                                     "index": index, "wanted": wanted, "vector": vector,
                                     "satd": satd_value, "raw": raw, "bits": bits,
                                     "length": length, "cost": candidate_cost,
                                     "incumbent": incumbent, "taken": taken, "best": best,
-                                    "best_cost": best_cost, "best_length": best_length})
+                                    "best_cost": best_cost, "best_length": best_length,
+                                    "last_move": last_move})
             current[refined] = best
+        if self.revision == "metal":
+            return current[0], current[1], best_cost, last_move
         return current[0], current[1], best_cost
 
 
@@ -298,8 +306,9 @@
                (word >> 96) & 0xFFFF, ((word >> 112) & 3) + 1)
 
 
-def result_word(vector0, vector1, cost_value):
-    return pack_fields(list(vector0) + list(vector1)) | (cost_value << 48)
+def result_word(vector0, vector1, cost_value, last_move=0):
+    return (pack_fields(list(vector0) + list(vector1)) | (cost_value << 48)
+            | (last_move << LAST_MOVE_SHIFT))
 
 
 def block_beats(window0, window1, original):
@@ -366,10 +375,10 @@
     clamped = "" if record["wanted"] == record["vector"] else "  clamped from %s" % (
         format_vector(record["wanted"]),)
     print("pass %d step %d index %d vector %s satd %6d bits %3d length %2d cost %6d  best %s %6d"
-          "  raw %s%s"
+          "  last move %d  raw %s%s"
           % (record["pass"], record["step"], record["index"], format_vector(record["vector"]),
              record["satd"], record["bits"], record["length"], record["cost"],
-             format_vector(record["best"]), record["best_cost"],
+             format_vector(record["best"]), record["best_cost"], record["last_move"],
              "/".join(str(s) for s in record["raw"]), clamped))
 
 
@@ -384,10 +393,11 @@
              format_vector(job.vectors[1]), format_vector(job.predictors[1]), job.lam,
              job.pass_cap))
     window0, window1, original = blocks[number]
-    vector0, vector1, cost_value = refine(window0, window1, original, job, print_record, revision)
-    word = result_word(vector0, vector1, cost_value)
-    print("%s result list 0 %s list 1 %s cost %d word %024x"
-          % (revision, format_vector(vector0), format_vector(vector1), cost_value, word))
+    result = refine(window0, window1, original, job, print_record, revision)
+    word = result_word(*result)
+    last_move = " last move %d" % result[3] if revision == "metal" else ""
+    print("%s result list 0 %s list 1 %s cost %d%s word %024x"
+          % (revision, format_vector(result[0]), format_vector(result[1]), result[2], last_move, word))
     if word != results[number]:
         print("MISMATCH: %s holds %024x" % (results_name, results[number]))
         return 1
@@ -497,6 +507,10 @@
     check("ECO takes a shorter code at the ceiling", replaces("eco", 8, COST_MAX, 2, COST_MAX, 4), True)
     check("ECO keeps a cheaper incumbent", replaces("eco", 1, 901, 2, 900, 50), False)
     check("centre starts the running best", replaces("eco", 0, COST_MAX, 50, 0, 2), True)
+    check("metal takes a tie with a shorter code", replaces("metal", 3, 900, 2, 900, 6), True)
+    check("metal keeps a tie with an equal code", replaces("metal", 3, 900, 6, 900, 6), False)
+    check("LAST_MOVE in bits 68:66", result_word((0, 0), (0, 0), 0, 4) >> 66, 4)
+    check("LAST_MOVE leaves bits 65:0", result_word((0, 0), (0, 0), 0, 4) & ((1 << 66) - 1), 0)
     check("clamp at +2047", clamp_component(2051, 2047), 2047)
     check("clamp at -2048", clamp_component(-2052, -2048), -2048)
     check("window clamp", clamp_component(4 * 20 + 60, 4 * 20 + 3), 4 * 20 + 51)
@@ -512,7 +526,8 @@
     parser.add_argument("--trace", nargs=2, metavar=("NAME", "JOB"),
                         help="print every candidate of job JOB (from 0) of case set NAME")
     parser.add_argument("--revision", choices=REVISIONS, default="base",
-                        help="base, or eco for the equal-cost tie-break on code length")
+                        help="base, eco for the equal-cost tie-break on code length, "
+                        "or metal for eco with LAST_MOVE")
     parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
     arguments = parser.parse_args()
