diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -437,7 +437,8 @@
                model.pack_coef(-1, -1, 1), model.pack_coef(-2048, 0, 14), model.pack_coef(3, -5, 2)]
     bank1 = pair + mixed + extreme + [model.pack_coef(1025, 0, 0)]
     halves = [model.pack_coef(3, 0, 0), model.pack_coef(2047, 0, 0)]
-    setup_banks(case, bank1, [model.pack_coef(1024, 0, s) for s in range(16)] + halves, final_active=1)
+    limits = [model.pack_coef(1024, 1, 0)]
+    setup_banks(case, bank1, [model.pack_coef(1024, 0, s) for s in range(16)] + halves + limits, final_active=1)
 
     # two taps of 1024, scales 0 and 3, on a constant 1000
     first, _ = case.send_op(model.KIND_SUM, 2, 0, 3, 1 << 5, 0x11, samples=constant_samples(3, 1000))
@@ -458,10 +459,12 @@
     case.send_op(model.KIND_FIR, 6, 42, 2, 0xFFFF, 0x17, samples=extremes)
     case.send_op(model.KIND_SUM, 6, 42, 1, 0xFFFF, 0x18, samples=extremes[:4])
 
-    # 1023 x 1025 = 2^20 - 1 normalises to 2^39 - 2^19 and rounds up to 32768, which saturates
+    # 1023 x 1025 = 2^20 - 1 normalises to 2^39 - 2^19 and rounds up to 32768, which saturates. Its
+    # negative rounds down to -32768, which saturates to -32767.
     values = [(1023, 0), (0, 1023), (-1023, 0), (0, -1023), (1023, 1023), (-1, 1), (512, -1), (0, 0)] * 2
     first, _ = case.send_op(model.KIND_FIR, 1, len(bank1) - 1, 2, 0xFFFF, 0x19, samples=lane_samples(2, values))
-    assert model.unpack_samples(case.results[first + 1])[0] == (32767, 0), case.results[first + 1]
+    assert model.unpack_samples(case.results[first + 1]) == [(32767, 0), (0, 32767), (-32767, 0), (0, -32767)], \
+        case.results[first + 1]
     case.wait_results()
 
     # one tap of 1024 at each scale of the other bank
@@ -472,13 +475,14 @@
 
     # exact halves round to even
     # One tap of 3 on 21845 gives 65535, so the block exponent is 23 and every lane keeps one bit below
-    # the result: odd products are exact halves, 32767.5 saturates and -32767.5 rounds to -32768.
+    # the result: odd products are exact halves, 32767.5 saturates and -32767.5 rounds to -32768, which
+    # saturates to -32767.
     values = [(21845, -21845), (1, -1), (3, -3), (5, -5), (7, -7), (2, 0), (21843, -21841), (-21841, 21843),
               (11, 13), (-13, -11), (4097, -4097), (-4095, 4095), (9, 0), (0, 15), (-9, -15), (1365, -1365)]
     first, _ = case.send_op(model.KIND_FIR, 1, 16, 1, 0xFFFF, 0x31, samples=lane_samples(1, values))
     assert case.results[first] & 0x3F == 23, hex(case.results[first])
     lanes = [pair for word in case.results[first + 1:first + 5] for pair in model.unpack_samples(word)]
-    assert lanes[:4] == [(32767, -32768), (2, -2), (4, -4), (8, -8)], lanes[:4]
+    assert lanes[:4] == [(32767, -32767), (2, -2), (4, -4), (8, -8)], lanes[:4]
     assert lanes[6:8] == [(32764, -32762), (-32762, 32764)], lanes[6:8]
 
     # One tap of 2047 on 32767 sets the exponent to 13, so 11 bits fall below the result. Samples of
@@ -492,6 +496,48 @@
     lanes = [pair for word in case.results[first + 1:first + 5] for pair in model.unpack_samples(word)]
     assert lanes[1:4] == [(1024, -1024), (3070, -3070), (5118, -5118)], lanes[1:4]
     assert lanes[8] == (5117, -5117), lanes[8]
+
+    # symmetric saturation
+    # A tap of 1024 on -32768 gives -2^25, which sets the exponent to 14 and normalises to -2^39, so the
+    # result is -32768 before saturation. Lanes of 32767 and -32767 have the same count and keep their value.
+    values = [(-32768, -32768), (-32768, 32767), (32767, -32768), (-32768, -32768),
+              (-32767, -32768), (-32768, -32767), (-32768, -32768), (-32766, 16384),
+              (-32768, 0), (0, -32768), (-32768, -32768), (-16384, -32768),
+              (-32768, -32768), (32767, 32767), (-32767, -32767), (-32768, -1)]
+    first, _ = case.send_op(model.KIND_FIR, 1, 0, 1, 0xFFFF, 0x33, samples=lane_samples(1, values))
+    assert case.results[first] & 0x3F == 14, hex(case.results[first])
+    lanes = [pair for word in case.results[first + 1:first + 5] for pair in model.unpack_samples(word)]
+    assert lanes == [tuple(max(-32767, x) for x in pair) for pair in values], lanes
+    first, _ = case.send_op(model.KIND_SUM, 1, 0, 1, 0xFFFF, 0x34, samples=lane_samples(1, values))
+    assert sum_totals(case.results[first + 1]) == (1024 * sum(i for i, _ in values), 1024 * sum(q for _, q in values))
+
+    # A tap of 1024 + 1j adds a small part of the other half, so -32768 is also reached from just above
+    # -2^25. Down to -32767.5 it rounds to -32768, and above that to -32767. Lanes at 32767, and at
+    # 32767.5 or more, which saturate, have the same count.
+    values = [(-32768, -512), (512, -32768), (-32768, -513), (32767, -1),
+              (-32768, -1), (1, -32768), (-32768, -300), (300, -32768),
+              (32767, -1023), (1023, 32767), (-32768, -257), (257, -32768),
+              (-32768, 0), (0, -32768), (-32768, -600), (-32767, 1)]
+    first, _ = case.send_op(model.KIND_FIR, 1, 18, 1, 0xFFFF, 0x35, samples=lane_samples(1, values))
+    assert case.results[first] & 0x3F == 14, hex(case.results[first])
+    lanes = [pair for word in case.results[first + 1:first + 5] for pair in model.unpack_samples(word)]
+    assert lanes == [(-32767, -544), (544, -32767), (-32767, -545), (32767, 31),
+                     (-32767, -33), (33, -32767), (-32767, -332), (332, -32767),
+                     (32767, -991), (991, 32767), (-32767, -289), (289, -32767),
+                     (-32767, -32), (32, -32767), (-32767, -632), (-32767, -31)], lanes
+
+    # A tap of 1024 at scale 15 leaves -1 or 0 in every enabled lane, so the exponent is 39 and -1
+    # normalises to -2^39. The disabled lanes hold -32768 and write zero.
+    mask = 0x6DB6
+    values = [(-32768, -32768), (-1, -32), (0, -5), (-32768, -32768),
+              (-17, 31), (5, 0), (-32768, -32768), (-32, -32),
+              (-2, 3), (-32768, -32768), (31, -31), (-9, -9),
+              (-32768, -32768), (16, -1), (-3, 7), (-32768, -32768)]
+    first, _ = case.send_op(model.KIND_FIR, 1, 15, 1, mask, 0x36, samples=lane_samples(1, values))
+    assert case.results[first] & 0x3F == 39, hex(case.results[first])
+    lanes = [pair for word in case.results[first + 1:first + 5] for pair in model.unpack_samples(word)]
+    assert lanes == [tuple(-32767 if x < 0 else 0 for x in pair) if (mask >> lane) & 1 else (0, 0)
+                     for lane, pair in enumerate(values)], lanes
     case.finish()
     return case
 
@@ -559,10 +605,10 @@
                   for lane in range(16)]
         case.send_op(model.KIND_SUM, 2, 0, 2, mask, 0x80 + index, samples=lane_samples(2, values))
 
-    # enabled lanes at 0 and at -1 both give the exponent 39, and -1 scales to -32768
+    # enabled lanes at 0 and at -1 both give the exponent 39, and -1 scales to -32768, written as -32767
     case.send_op(model.KIND_FIR, 1, 2, 1, 0xFFFF, 0x88, samples=constant_samples(1, 0))
     case.send_op(model.KIND_FIR, 1, 2, 1, 0x0FF0, 0x89, samples=constant_samples(1, -1))
-    assert case.results[-5] & 0x3F == 39 and model.unpack_samples(case.results[-3])[0] == (-32768, 0)
+    assert case.results[-5] & 0x3F == 39 and model.unpack_samples(case.results[-3])[0] == (-32767, 0)
     for index in range(4):
         mask = int(rng.integers(0, 1 << 16))
         case.send_op(model.KIND_FIR, 42, 0, 2, mask, 0x90 + index, samples=random_samples(rng, 2))
diff -ru a/model/pvpu_model.py b/model/pvpu_model.py
--- a/model/pvpu_model.py
+++ b/model/pvpu_model.py
@@ -130,10 +130,10 @@
     return floor
 
 
+# the scaler's saturation: symmetric, so that every result can be negated
 def saturate(value, bits):
     high = (1 << (bits - 1)) - 1
-    low = -(1 << (bits - 1))
-    return max(low, min(high, value))
+    return max(-high, min(high, value))
 
 
 def scale_output(acc, exponent):
@@ -498,8 +498,17 @@
     expect("round odd half after shift", scale_output(247, 23), 124)
     expect("saturate", scale_output((1 << 39) - 1, 0), 32767)
     expect("saturate half", scale_output(65535, 23), 32767)
-    expect("negative half at the limit", scale_output(-65535, 23), -32768)
-    expect("most negative", scale_output(-(1 << 39), 0), -32768)
+    expect("positive overflow", scale_output(1 << 39, 0), 32767)
+    expect("negative half at the limit", scale_output(-65535, 23), -32767)
+    expect("most negative", scale_output(-(1 << 39), 0), -32767)
+    expect("most negative after shift", scale_output(-(1 << 25), 14), -32767)
+    expect("most negative at exponent 39", scale_output(-1, 39), -32767)
+    expect("rounds down to the limit", scale_output(-(1 << 39) + 1, 0), -32767)
+    expect("negative overflow", scale_output(-(1 << 40), 0), -32767)
+    expect("negative overflow by one", scale_output(-(1 << 39) - (1 << 24), 0), -32767)
+    expect("one above the limit", scale_output(-(32767 << 24), 0), -32767)
+    expect("rounds up from the limit", scale_output(-(1 << 39) + (1 << 23) + 1, 0), -32767)
+    expect("two above the limit", scale_output(-(32766 << 24), 0), -32766)
     expect("exponent shift", scale_output(1000, 20), 62)
     expect("arithmetic shift", product(-3, 0, 1, 1, 1), (-2, -2))
 
@@ -510,6 +519,16 @@
     words = cluster.issue(pack_op(KIND_SUM, 2, 0, 2, 1 << 5, 0))
     expect("mixed scale sum", signed(words[3], 64), 1152000)
 
+    # a tap of 1024 on -32768 gives -2^25 in every lane, which FIR results saturate and sums keep
+    cluster = Cluster("schedule")
+    load_bank(cluster, 0, [pack_coef(1024, 0, 0)])
+    cluster.push_samples([pack_samples([(-32768, -32768)] * 4)] * 8)
+    words = cluster.issue(pack_op(KIND_FIR, 1, 0, 1, 0xFFFF, 0))
+    expect("most negative block exponent", words[0] & 0x3F, 14)
+    expect("most negative results", [pair for word in words[1:] for pair in unpack_samples(word)], [(-32767, -32767)] * 16)
+    words = cluster.issue(pack_op(KIND_SUM, 1, 0, 1, 0xFFFF, 0))
+    expect("most negative sum", (signed(words[1], 64), signed(words[1] >> 64, 64)), (-(1 << 29), -(1 << 29)))
+
 
 def self_test(perturb_tap):
     failures = []
diff -ru a/rtl/pvpu_lane.sv b/rtl/pvpu_lane.sv
--- a/rtl/pvpu_lane.sv
+++ b/rtl/pvpu_lane.sv
@@ -72,7 +72,7 @@
     .dump_i,
     .dump_q,
     .lane_exp,
-    .result
+    .writeback(result)
   );
 
 endmodule
diff -ru a/rtl/pvpu_scaler.sv b/rtl/pvpu_scaler.sv
--- a/rtl/pvpu_scaler.sv
+++ b/rtl/pvpu_scaler.sv
@@ -12,7 +12,7 @@
   output logic [ACC_W-1:0] dump_i,
   output logic [ACC_W-1:0] dump_q,
   output logic [EXP_W-1:0] lane_exp,
-  output logic [ELEM_W-1:0] result
+  output logic [ELEM_W-1:0] writeback
 );
 
   // redundant sign bits
@@ -93,8 +93,19 @@
   end
 
   // output register, P+1 of the writeback
+  logic [ELEM_W-1:0] result;
+
   always_ff @(posedge scaler_clk) begin
     result <= {round_half_even(dump_q, block_exp), round_half_even(dump_i, block_exp)};
   end
 
+  // symmetric saturation
+  // -32768 is written back as -32767 by setting bit 0 behind the output register, where the path to
+  // the register file has the slack for the detection.
+  function automatic logic [DATA_W-1:0] symmetric(input logic [DATA_W-1:0] value);
+    return {value[DATA_W-1:1], value[0] | (value[DATA_W-1:1] == {1'b1, {(DATA_W-2){1'b0}}})};
+  endfunction
+
+  assign writeback = {symmetric(result[ELEM_W-1:DATA_W]), symmetric(result[DATA_W-1:0])};
+
 endmodule
