diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -36,7 +36,11 @@
 columns, the whitened steering vectors with their norms, and for each cell x', nx,
 y_b and the fields (e1, m1, e2, m2). ``factor_words`` and ``white_words`` give the
 contents of the factor and white memories for a segment. Loading and threshold can
-be given per global segment number as a sequence or a function.
+be given per global segment number as a sequence or a function, and so can the
+optional ``bin_mask`` (release 1.2, Linden-ANMF Interface, section 5.4): bit b of a
+segment's mask drops the reports of bin b, while the trace still records every
+detection. The mask is 0 unless given, so the generated cases are those of release
+1.1.
 
 A segment is processed only when its training cells and its own 32 cells are all in
 the stream, and no segment after one that is not. Run and stop, resets, the register
diff -ru a/model/anmf_model.py b/model/anmf_model.py
--- a/model/anmf_model.py
+++ b/model/anmf_model.py
@@ -461,6 +461,7 @@
     number: int
     loading: int
     threshold: int
+    bin_mask: int
     training: list
     covariance: list
     shift: int
@@ -484,13 +485,15 @@
     return covariance, normalized, shift, cholesky(normalized)
 
 
-def run(segments, loading, threshold, steering, words, trace=None):
+def run(segments, loading, threshold, steering, words, trace=None, bin_mask=0):
     """Reports, in order, for a stream of (first, I, Q) words.
 
-    loading and threshold are integers or per-segment sequences or functions of the
-    global segment number. steering holds 64 (I, Q) pairs, index = bin * 8 + element.
-    A segment is processed only when its training cells and all of its own cells are
-    in the stream, and no segment after one that is not.
+    loading, threshold and bin_mask are integers or per-segment sequences or functions
+    of the global segment number. Bit b of a segment's bin_mask stops the reports of
+    bin b (Linden-ANMF Interface, section 5.4); the trace still records every
+    detection. steering holds 64 (I, Q) pairs, index = bin * 8 + element. A segment is
+    processed only when its training cells and all of its own cells are in the stream,
+    and no segment after one that is not.
     """
     assert SEGMENTS_MIN <= segments <= SEGMENTS_MAX
     assert len(steering) == BINS * ELEMENTS
@@ -510,7 +513,9 @@
 
         segment_loading = per_segment(loading, number)
         segment_threshold = per_segment(threshold, number)
+        segment_mask = per_segment(bin_mask, number)
         assert 0 <= segment_threshold <= THRESHOLD_MAX
+        assert 0 <= segment_mask < 1 << BINS
 
         # Factor and whitened steering
         covariance, normalized, shift, factor = factor_segment(
@@ -520,7 +525,7 @@
         record = None
         if trace is not None:
             record = SegmentTrace(sweep, segment, number, segment_loading, segment_threshold,
-                                  training, covariance, shift, normalized, factor,
+                                  segment_mask, training, covariance, shift, normalized, factor,
                                   whitened_steering)
             trace.append(record)
 
@@ -534,7 +539,7 @@
                 inner = inner_product(whitened_steering[b].values, whitened.values)
                 cell_fields = statistic(inner, whitened_steering[b].norm, whitened.norm)
                 hit = detects(cell_fields, segment_threshold)
-                if hit:
+                if hit and not segment_mask >> b & 1:
                     reports.append(pack_report(cell, b, cell_fields))
                 inners.append(inner)
                 fields.append(cell_fields)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -281,6 +281,26 @@
     assert [(r >> 45) for r in low] == [(r >> 45) for r in high]
 
 
+def test_bin_mask():
+    # A masked bin is dropped from the reports of its segment and nothing else
+    # changes (Linden-ANMF Interface, section 5.4)
+    case, reports, trace = run_case("reset_traffic")
+    arguments = (case["segments"], case["loading"], case["threshold"], case["steering"], case["words"])
+    masks = [random.Random(record.number).randrange(256) for record in trace]
+    masked_trace = []
+    masked = model.run(*arguments, masked_trace, bin_mask=masks)
+    kept = [model.pack_report(cell.cell_range, b, cell.fields[b])
+            for record in trace for cell in record.cells for b in range(model.BINS)
+            if cell.detected[b] and not masks[record.number] >> b & 1]
+    assert masked == kept and len(kept) < len(reports)
+    assert [record.bin_mask for record in masked_trace] == masks
+    assert [cell.detected for record in masked_trace for cell in record.cells] == \
+        [cell.detected for record in trace for cell in record.cells]
+    assert model.run(*arguments, bin_mask=lambda number: masks[number]) == masked
+    assert model.run(*arguments, bin_mask=0) == reports
+    assert model.run(*arguments, bin_mask=0xFF) == []
+
+
 def test_generated_cases():
     names = sorted(name[:-len(".param.hex")] for name in os.listdir(CASES) if name.endswith(".param.hex"))
     assert len(names) == 17
