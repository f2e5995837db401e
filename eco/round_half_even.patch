diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-20 19:55:51.883374223 +0000
+++ b/model/gen_cases.py	2026-12-20 19:56:19.323446051 +0000
@@ -436,7 +436,8 @@
     extreme = [model.pack_coef(-2048, 2047, 15), model.pack_coef(-2048, -2048, 0), model.pack_coef(2047, -2048, 7),
                model.pack_coef(-1, -1, 1), model.pack_coef(-2048, 0, 14), model.pack_coef(3, -5, 2)]
     bank1 = pair + mixed + extreme + [model.pack_coef(1025, 0, 0)]
-    setup_banks(case, bank1, [model.pack_coef(1024, 0, s) for s in range(16)], final_active=1)
+    halves = [model.pack_coef(3, 0, 0), model.pack_coef(2047, 0, 0)]
+    setup_banks(case, bank1, [model.pack_coef(1024, 0, s) for s in range(16)] + halves, final_active=1)
 
     # two taps of 1024, scales 0 and 3, on a constant 1000
     first, _ = case.send_op(model.KIND_SUM, 2, 0, 3, 1 << 5, 0x11, samples=constant_samples(3, 1000))
@@ -468,6 +469,29 @@
     for scale in range(16):
         case.send_op(model.KIND_SUM, 1, scale, 1, 0x0001, 0x20 + scale, samples=constant_samples(1, -32768 + 77 * scale, 31999))
     case.send_op(model.KIND_FIR, 16, 0, 2, 0xFFFF, 0x30, samples=random_samples(rng, 2))
+
+    # exact halves round to even
+    # One tap of 3 on 21845 gives 65535, so the block exponent is 23 and every lane keeps one bit below
+    # the result: odd products are exact halves, 32767.5 saturates and -32767.5 rounds to -32768.
+    values = [(21845, -21845), (1, -1), (3, -3), (5, -5), (7, -7), (2, 0), (21843, -21841), (-21841, 21843),
+              (11, 13), (-13, -11), (4097, -4097), (-4095, 4095), (9, 0), (0, 15), (-9, -15), (1365, -1365)]
+    first, _ = case.send_op(model.KIND_FIR, 1, 16, 1, 0xFFFF, 0x31, samples=lane_samples(1, values))
+    assert case.results[first] & 0x3F == 23, hex(case.results[first])
+    lanes = [pair for word in case.results[first + 1:first + 5] for pair in model.unpack_samples(word)]
+    assert lanes[:4] == [(32767, -32768), (2, -2), (4, -4), (8, -8)], lanes[:4]
+    assert lanes[6:8] == [(32764, -32762), (-32762, 32764)], lanes[6:8]
+
+    # One tap of 2047 on 32767 sets the exponent to 13, so 11 bits fall below the result. Samples of
+    # 1024 modulo 2048 give exact halves, and their neighbours land a least significant bit above or
+    # below a half, which the sticky bit decides.
+    values = [(32767, -32767), (1024, -1024), (3072, -3072), (5120, -5120), (1023, 1025), (-1023, -1025),
+              (3071, 3073), (-3071, -3073), (5119, -5119), (5121, -5121), (7168, -7168), (9216, 11264),
+              (-9216, -11264), (1, -1), (2048, -2048), (0, 0)]
+    first, _ = case.send_op(model.KIND_FIR, 1, 17, 1, 0xFFFF, 0x32, samples=lane_samples(1, values))
+    assert case.results[first] & 0x3F == 13, hex(case.results[first])
+    lanes = [pair for word in case.results[first + 1:first + 5] for pair in model.unpack_samples(word)]
+    assert lanes[1:4] == [(1024, -1024), (3070, -3070), (5118, -5118)], lanes[1:4]
+    assert lanes[8] == (5117, -5117), lanes[8]
     case.finish()
     return case
 
diff -ru a/model/pvpu_model.py b/model/pvpu_model.py
--- a/model/pvpu_model.py	2026-12-20 19:55:51.883335781 +0000
+++ b/model/pvpu_model.py	2026-12-20 19:56:05.620210781 +0000
@@ -120,9 +120,14 @@
     return exponent
 
 
-# the scaler's rounding rule: half up
+# the scaler's rounding rule: half to even
 def round_scaled(value, shift):
-    return (value + (1 << (shift - 1))) >> shift
+    floor = value >> shift
+    remainder = value - (floor << shift)
+    half = 1 << (shift - 1)
+    if remainder > half or (remainder == half and floor & 1):
+        return floor + 1
+    return floor
 
 
 def saturate(value, bits):
@@ -481,13 +486,21 @@
     expect("rsb(2^38)", redundant_sign_bits(1 << 38), 0)
     expect("rsb(-2^39)", redundant_sign_bits(-(1 << 39)), 0)
     expect("rsb(-2^38)", redundant_sign_bits(-(1 << 38)), 1)
-    expect("round half up", scale_output(1 << 23, 0), 1)
-    expect("round half up below", scale_output((1 << 23) - 1, 0), 0)
+    expect("round half to even", scale_output(1 << 23, 0), 0)
+    expect("round half to even up", scale_output(3 << 23, 0), 2)
+    expect("round above half", scale_output((1 << 23) + 1, 0), 1)
+    expect("round below half", scale_output((1 << 23) - 1, 0), 0)
     expect("round negative half", scale_output(-(1 << 23), 0), 0)
+    expect("round negative half to even", scale_output(-(3 << 23), 0), -2)
+    expect("round negative odd half", scale_output(-(5 << 23), 0), -2)
     expect("round negative", scale_output(-(1 << 23) - 1, 0), -1)
+    expect("round half after shift", scale_output(245, 23), 122)
+    expect("round odd half after shift", scale_output(247, 23), 124)
     expect("saturate", scale_output((1 << 39) - 1, 0), 32767)
+    expect("saturate half", scale_output(65535, 23), 32767)
+    expect("negative half at the limit", scale_output(-65535, 23), -32768)
     expect("most negative", scale_output(-(1 << 39), 0), -32768)
-    expect("exponent shift", scale_output(1000, 20), 63)
+    expect("exponent shift", scale_output(1000, 20), 62)
     expect("arithmetic shift", product(-3, 0, 1, 1, 1), (-2, -2))
 
     # two taps of 1024 with scales 0 and 3 on a constant input of 1000
diff -ru a/rtl/pvpu_scaler.sv b/rtl/pvpu_scaler.sv
--- a/rtl/pvpu_scaler.sv	2026-12-20 19:55:51.883236643 +0000
+++ b/rtl/pvpu_scaler.sv	2026-12-20 20:07:22.094066751 +0000
@@ -40,19 +40,26 @@
     return count;
   endfunction
 
-  // normalise, round half up, saturate
+  // normalise, round half to even, saturate
   // The block exponent is the minimum count over the enabled lanes and a disabled lane holds zero, so
-  // the shift never loses a significant bit and only 32767 plus a half can overflow.
-  function automatic logic [DATA_W-1:0] round_half_up(
+  // the shift never loses a significant bit and only 32767 plus a half or more can overflow.
+  // The sticky bit masks the unshifted accumulator, so that it is ready before the shifter's output.
+  function automatic logic [DATA_W-1:0] round_half_even(
     input logic [ACC_W-1:0] value,
     input logic [EXP_W-1:0] shift
   );
     logic [ACC_W-1:0] normal;
+    logic [ACC_W-DATA_W-2:0] below;
     logic [DATA_W-1:0] upper;
+    logic half;
+    logic sticky;
     logic increment;
     normal = value << shift;
     upper = normal[ACC_W-1:ACC_W-DATA_W];
-    increment = normal[ACC_W-DATA_W-1] & (upper != {1'b0, {(DATA_W-1){1'b1}}});
+    half = normal[ACC_W-DATA_W-1];
+    below = {(ACC_W-DATA_W-1){1'b1}} >> shift;
+    sticky = |(value[ACC_W-DATA_W-2:0] & below);
+    increment = half & (sticky | upper[0]) & (upper != {1'b0, {(DATA_W-1){1'b1}}});
     return upper + DATA_W'(increment);
   endfunction
 
@@ -87,7 +94,7 @@
 
   // output register, P+1 of the writeback
   always_ff @(posedge scaler_clk) begin
-    result <= {round_half_up(dump_q, block_exp), round_half_up(dump_i, block_exp)};
+    result <= {round_half_even(dump_q, block_exp), round_half_even(dump_i, block_exp)};
   end
 
 endmodule
