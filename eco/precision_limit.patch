diff -ruN a/model/pcg_model.py b/model/pcg_model.py
--- a/model/pcg_model.py
+++ b/model/pcg_model.py
@@ -14,6 +14,7 @@
 NOT_FINITE = 3
 ZERO_CURVATURE = 4
 BREAKDOWN = 5
+PRECISION_LIMIT = 6
 
 STATUS_NAMES = {
     CONVERGED: "CONVERGED",
@@ -22,6 +23,7 @@
     NOT_FINITE: "NOT_FINITE",
     ZERO_CURVATURE: "ZERO_CURVATURE",
     BREAKDOWN: "BREAKDOWN",
+    PRECISION_LIMIT: "PRECISION_LIMIT",
 }
 
 
@@ -302,11 +304,11 @@
                 q_camera[r] = fsub(q_camera[r], w)
 
 
-def check_curvature(pq):
+def check_curvature(pq, n):
     if not is_finite(pq):
         return NOT_FINITE
     if is_zero(pq):
-        return ZERO_CURVATURE
+        return PRECISION_LIMIT if n > 0 else ZERO_CURVATURE
     if is_negative(pq):
         return BREAKDOWN
     return None
@@ -351,7 +353,7 @@
 
         # curvature
         pq = dot(p, q)
-        status = check_curvature(pq)
+        status = check_curvature(pq, n)
         if status is not None:
             break
         alpha = fdiv(delta, pq)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -333,11 +333,17 @@
 
 def test_zero_tolerance_ends_on_underflow():
     # at unit scale the recursive residual decays until p . q flushes to zero
-    result = m.solve(changed(make_window(), tol=m.POSITIVE_ZERO, cap=50))
-    assert result.status == m.ZERO_CURVATURE
-    assert result.iterations < 50
+    window = changed(make_window(), tol=m.POSITIVE_ZERO, cap=50)
+    result = m.solve(window)
+    assert result.status == m.PRECISION_LIMIT
+    assert 1 <= result.iterations < 50
     assert m.to_float(result.delta) < 1e-30
 
+    # x and delta are those of the last completed update
+    capped = m.solve(changed(window, cap=result.iterations))
+    assert capped.status == m.ITERATION_CAP
+    assert (capped.x, capped.delta) == (result.x, result.delta)
+
 
 def test_cap_zero_returns_zero_solution():
     result = m.solve(changed(make_window(), cap=0))
@@ -369,6 +375,7 @@
     zero = changed(window, camera_blocks=[[m.POSITIVE_ZERO] * 21] * 2, couplings=no_coupling)
     result = m.solve(zero)
     assert (result.status, result.iterations) == (m.ZERO_CURVATURE, 0)
+    assert all(v == m.POSITIVE_ZERO for row in result.x for v in row)
 
     negative = changed(window, camera_blocks=[upper(-np.eye(6))] * 2, camera_inverses=[identity] * 2,
                        couplings=no_coupling)
@@ -377,6 +384,28 @@
     assert not m.is_negative(result.delta)
 
 
+def test_zero_curvature_code_follows_iteration_count():
+    for pq in (m.POSITIVE_ZERO, m.NEGATIVE_ZERO, 0x00400000, 0x80000001):
+        assert m.check_curvature(pq, 0) == m.ZERO_CURVATURE
+        assert m.check_curvature(pq, 1) == m.PRECISION_LIMIT
+        assert m.check_curvature(pq, 700) == m.PRECISION_LIMIT
+    assert m.check_curvature(bits(-1.0), 5) == m.BREAKDOWN
+    assert m.check_curvature(m.CANONICAL_NAN, 5) == m.NOT_FINITE
+    assert m.check_curvature(bits(1.0), 5) is None
+    assert m.STATUS_NAMES[m.PRECISION_LIMIT] == "PRECISION_LIMIT"
+
+
+def test_flushed_curvature_after_first_iteration():
+    # one update leaves only r[1], just below 2^-60, so p . q of the second direction flushes
+    window = decoupled(np.diag([1.0, 2.0 ** -20, 1, 1, 1, 1]), np.eye(6), [1.0, 2.0 ** -60, 0, 0, 0, 0])
+    result = m.solve(changed(window, tol=m.POSITIVE_ZERO))
+    assert (result.status, result.iterations) == (m.PRECISION_LIMIT, 1)
+    assert result.x == m.solve(changed(window, tol=m.POSITIVE_ZERO, cap=1)).x
+    assert result.x[0][0] == bits(1.0)
+    status = m.result_beats(result)[-1][1]
+    assert field(status, 3, 0) == 6 and field(status, 31, 16) == 1
+
+
 def test_overflowing_delta_is_not_finite():
     window = make_window()
     result = m.solve(changed(window, rhs=scaled(window, 2.0 ** 100)))
diff -ruN a/rtl/pcg_sequencer.v b/rtl/pcg_sequencer.v
--- a/rtl/pcg_sequencer.v
+++ b/rtl/pcg_sequencer.v
@@ -627,6 +627,14 @@
     reg [31:0] solve_cycles;
     reg        solve_counting;
 
+    // A zero p . q after at least one completed iteration ends the solve with
+    // PRECISION_LIMIT (6) in place of ZERO_CURVATURE (4). first_iteration is set with
+    // the go of iteration 0 and cleared with the go of every later one, so it tells the
+    // two apart when the stop comes. Codes 3 and 5 have bit 0 set and pass unchanged.
+    // The same form serves both stop arms, since a delta stop never carries code 4.
+    wire       precision_limit = stop_code[2] & ~stop_code[0] & ~first_iteration;
+    wire [3:0] stop_status = {stop_code[3:2], stop_code[1] | precision_limit, stop_code[0]};
+
     wire output_transfer = beat_valid & beat_ready;
 
     always @(*) begin
@@ -749,7 +757,7 @@
                 PH_WAIT_DELTA, PH_WAIT_BETA: begin
                     if (stop_valid) begin
                         phase <= PH_FINISH;
-                        status_code <= stop_code;
+                        status_code <= stop_status;
                     end else if (go_valid) begin
                         phase <= PH_DIRECTION;
                         first_iteration <= (phase == PH_WAIT_DELTA);
@@ -800,7 +808,7 @@
                 PH_WAIT_ALPHA: begin
                     if (stop_valid) begin
                         phase <= PH_FINISH;
-                        status_code <= stop_code;
+                        status_code <= stop_status;
                     end else if (go_valid) begin
                         phase <= PH_RESIDUAL;
                         camera <= 6'd0;
diff -ruN a/tb/khojak_pcg_tb.sv b/tb/khojak_pcg_tb.sv
--- a/tb/khojak_pcg_tb.sv
+++ b/tb/khojak_pcg_tb.sv
@@ -154,6 +154,7 @@
             3: status_name = "NOT_FINITE";
             4: status_name = "ZERO_CURVATURE";
             5: status_name = "BREAKDOWN";
+            6: status_name = "PRECISION_LIMIT";
             default: status_name = "UNDEFINED";
         endcase
     endfunction
@@ -384,6 +385,11 @@
                 if (res_data[3:0] !== 4'd2 && res_data[12:4] !== 9'd0)
                     fail($sformatf("status %0d of %s carries check field %03h", res_data[3:0], where_now(),
                                    res_data[12:4]));
+                if (res_data[3:0] === 4'd4 && res_data[31:16] !== 16'd0)
+                    fail($sformatf("ZERO_CURVATURE status of %s after %0d iterations", where_now(),
+                                   res_data[31:16]));
+                if (res_data[3:0] === 4'd6 && res_data[31:16] === 16'd0)
+                    fail($sformatf("PRECISION_LIMIT status of %s after zero iterations", where_now()));
             end
 
             mask = expected[255:248] == 8'h02 ? STATUS_MASK : {256{1'b1}};
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -105,7 +105,7 @@
 ``negative_curvature``   ``three_landmarks`` with B = -I, M^-1 = I and E = 0, so
                          p . q < 0 ends the first iteration with ``BREAKDOWN``
 ``tol_zero_unit_scale``  ``medium`` with tol = 0 and a cap of 50 at unit scale,
-                         which ends with ``ZERO_CURVATURE`` after 43 iterations
+                         which ends with ``PRECISION_LIMIT`` after 43 iterations
 ``tol_flushed_small``    ``three_landmarks`` with tol = 2^-64 and a cap of 50, whose
                          tol x tol flushes, so it ends like ``tol_zero_unit_scale``
                          after 35 iterations
@@ -161,11 +161,12 @@
 
 In ``tol_zero_cap50`` b is also scaled by 2^32. At the scale of ``medium`` the
 recursive residual falls by about a decade per iteration, p . q flushes to zero
-in iteration 44 and the solve ends with ``ZERO_CURVATURE`` instead of reaching
+in iteration 44 and the solve ends with ``PRECISION_LIMIT`` instead of reaching
 the cap. ``tol_zero_unit_scale`` keeps that outcome, which is finding R9b of the
 design review. The outcome is specified (the specification, section "Stop
 rule"), and x is that of the last completed update, which has not changed since
-iteration 23.
+iteration 23. A zero p . q in the first iteration ends with ``ZERO_CURVATURE``
+and x = 0, as in ``zero_curvature``.
 
 The windows of ``zero_curvature``, ``negative_curvature``, ``not_finite_step``,
 ``x_range`` and ``beta_underflow`` and the last window of ``not_finite_data``
diff -ruN a/tests/cases/tol_flushed_small/case.txt b/tests/cases/tol_flushed_small/case.txt
--- a/tests/cases/tol_flushed_small/case.txt
+++ b/tests/cases/tol_flushed_small/case.txt
@@ -9,5 +9,5 @@
 cap = 50
 load_beats = 44
 result_beats = 3
-status = ZERO_CURVATURE
+status = PRECISION_LIMIT
 iterations = 35
diff -ruN a/tests/cases/tol_flushed_small/expect.mem b/tests/cases/tol_flushed_small/expect.mem
--- a/tests/cases/tol_flushed_small/expect.mem
+++ b/tests/cases/tol_flushed_small/expect.mem
@@ -1,3 +1,3 @@
 0010000000000000040e5ec93407238524039f2a5bd24148cbfc33e0f40da5d0d
 10101000000000000c084b45d40e538594080f127c0768b21402456d5404b02b6
-10200000000000000000000000000000000000000009a502841b1f5f400230004
+10200000000000000000000000000000000000000009a502841b1f5f400230006
diff -ruN a/tests/cases/tol_zero_unit_scale/case.txt b/tests/cases/tol_zero_unit_scale/case.txt
--- a/tests/cases/tol_zero_unit_scale/case.txt
+++ b/tests/cases/tol_zero_unit_scale/case.txt
@@ -9,5 +9,5 @@
 cap = 50
 load_beats = 823
 result_beats = 17
-status = ZERO_CURVATURE
+status = PRECISION_LIMIT
 iterations = 43
diff -ruN a/tests/cases/tol_zero_unit_scale/expect.mem b/tests/cases/tol_zero_unit_scale/expect.mem
--- a/tests/cases/tol_zero_unit_scale/expect.mem
+++ b/tests/cases/tol_zero_unit_scale/expect.mem
@@ -14,4 +14,4 @@
 0010d0000000000003d6b3b95ba9204d33c429697bc140d09bd91416cbd6b225d
 0010e000000000000bbd5c5f43c9214f13d462cc9bd2555debd0065fabde2f1df
 1010f000000000000bd8676f83d9024423c6094063cc58725bda172fb3d9f8d6b
-1020000000000000000000000000000000000000001ecd8bc40bdd3f5002b0004
+1020000000000000000000000000000000000000001ecd8bc40bdd3f5002b0006
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -309,7 +309,7 @@
 
     # Without the scaling, the recursive residual decays by about a decade per
     # iteration, p . q flushes to zero in iteration 44 and the solve ends with
-    # ZERO_CURVATURE. Scaling b by 2^32 keeps all 50 iterations clear of underflow.
+    # PRECISION_LIMIT. Scaling b by 2^32 keeps all 50 iterations clear of underflow.
     medium_rhs_large = scaled_rhs(medium, 2.0 ** 32)
     unit_scale = with_changes(medium, tol=0, cap=50)
 
@@ -454,8 +454,8 @@
         "negative_delta": [("BREAKDOWN", [0])],
         "zero_curvature": [("ZERO_CURVATURE", [0])],
         "negative_curvature": [("BREAKDOWN", [0])],
-        "tol_zero_unit_scale": [("ZERO_CURVATURE", [43])],
-        "tol_flushed_small": [("ZERO_CURVATURE", [35])],
+        "tol_zero_unit_scale": [("PRECISION_LIMIT", [43])],
+        "tol_flushed_small": [("PRECISION_LIMIT", [35])],
         "not_finite_data": [("NOT_FINITE", [0])] * 5,
         "not_finite_step": [("NOT_FINITE", [0]), ("NOT_FINITE", [1])],
         "x_range": [("CONVERGED", [1])] * 2,
