--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -54,6 +54,12 @@
 APB_ZERO_WAIT = 0x40
 APB_ONE_WAIT = 0x80
 
+# delay before each round of accesses near a swap, in core cycles, and the wait after the fourth block
+# of the running operation. In the RTL they place the accesses from three cycles before the swap to
+# three cycles after it, which the bench itself cannot see.
+SWAP_SHIFTS = range(11, 18)
+SWAP_AIM = 1
+
 PCLK_REGISTERS = (model.ADDR_ID, model.ADDR_STATUS, model.ADDR_SCRATCH)
 CORE_REGISTERS = (model.ADDR_CTRL, model.ADDR_BEXP, model.ADDR_ERROR)
 FULL = 0xFFFFFFFF
@@ -386,6 +392,12 @@
     return model.random_coefficients(rng, count, max_scale)
 
 
+def refuse_active(case, index, write=False, data=0):
+    # a refused read or write of the active bank, which sets ERROR.COEF_ACTIVE
+    slverr, _ = case.apb(coef_address(case.cluster.active, index), write=write, data=data)
+    assert slverr, "the bank is not active"
+
+
 def block_exponents(case, first, count, per_block):
     return [case.results[first + per_block * b] & 0x3F for b in range(count)]
 
@@ -662,6 +674,7 @@
     for address in (0x00C, 0x01C, 0x020, 0x3FC, 0x400, 0x7FC):
         case.read(address)
         case.write(address, 0xFFFFFFFF)
+    case.read(model.ADDR_ERROR)
     case.write(model.ADDR_ID, 0x12345678)
     case.read(model.ADDR_ID)
     case.write(model.ADDR_BEXP, 0xFFFFFFFF)
@@ -706,6 +719,27 @@
     case.read(model.ADDR_ERROR)
     case.write(model.ADDR_ERROR, 1)
     case.read(model.ADDR_ERROR)
+
+    # both flags set, then a write of 1 to neither bit, to bit 0 alone, to bit 1 alone and to both
+    case.send_op_word(model.pack_op(3, 1, 0, 1, 0, 0xB2))
+    case.send_op(model.KIND_FIR, 10, 5, 1, 0xFFFF, 0xB3, samples=random_samples(rng, 1))
+    case.wait_results()
+    refuse_active(case, 3)
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 0xFFFFFFFC)
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 1)
+    case.read(model.ADDR_ERROR)
+    case.send_op_word(model.pack_op(0, 1, 0, 1, 0, 0xB4))
+    case.send_op(model.KIND_FIR, 10, 5, 1, 0xFFFF, 0xB5, samples=random_samples(rng, 1))
+    case.wait_results()
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 2)
+    case.read(model.ADDR_ERROR)
+    refuse_active(case, 4, write=True, data=0x00ABCDEF)
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 3)
+    case.read(model.ADDR_ERROR)
     case.finish()
     return case
 
@@ -720,14 +754,25 @@
     case.swap()
     case.load(0, 0, set_b)
 
-    # the active bank answers pslverr and keeps its contents
-    for index in (0, 5, 99):
+    # the active bank answers pslverr and keeps its contents, and each refusal sets ERROR.COEF_ACTIVE
+    case.read(model.ADDR_ERROR)
+    case.read(coef_address(1, 0))
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 2)
+    case.read(model.ADDR_ERROR)
+    case.write(coef_address(1, 0), 0x00123456)
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 2)
+    for index in (5, 99):
         case.read(coef_address(1, index))
         case.write(coef_address(1, index), 0x00123456)
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 2)
     case.read(coef_address(0, 5))
     case.read(coef_address(0, 99))
     case.write(coef_address(0, 200), model.pack_coef(-5, 9, 2))
     case.read(coef_address(0, 200))
+    case.read(model.ADDR_ERROR)
 
     # a swap requested while an operation runs waits for the next operation
     case.send_op(model.KIND_FIR, 96, 0, 8, 0xFFFF, 0xC0, samples=random_samples(case.rng, 8))
@@ -759,6 +804,44 @@
     case.send_op(model.KIND_FIR, 32, 0, 2, 0xFFFF, 0xC5, samples=random_samples(case.rng, 2))
     case.wait_results()
     case.read(model.ADDR_CTRL)
+
+    # accesses near a pending swap, which takes effect as the next operation word is taken
+    # An access in the cycle of the swap is judged against the bank that was active before it. The
+    # bench accepts either answer, and ERROR.COEF_ACTIVE must then agree with it. Each round starts one
+    # core cycle later against pclk, so the accesses land in successive core cycles around the swap.
+    extra = np.random.default_rng(seed + 100)
+    case.read(model.ADDR_ERROR)
+    case.write(model.ADDR_ERROR, 2)
+    tag = 0xD0
+    for shift in SWAP_SHIFTS:
+        for access in ("read old", "write old", "read new"):
+            old = case.cluster.active
+            index = 80 + tag % 20
+            bank = old ^ 1 if access == "read new" else old
+            old_word = case.coef_value(bank, index)
+            new_word = model.pack_coef(-tag, tag, 1)
+            case.wait(WAIT_CLK, shift)
+            first, _ = case.send_op(model.KIND_FIR, 48, 0, 5, 0xFFFF, tag, samples=random_samples(extra, 5))
+            case.wait_results(first + 5)
+            case.apb(model.ADDR_CTRL, write=True, data=1, response=RESPONSE_OKAY, expected=1)
+            for cluster in case.models:
+                cluster.request_swap(running=True)
+            case.send_op(model.KIND_FIR, 16, 64, 1, 0xFFFF, tag + 1, samples=random_samples(extra, 1))
+            case.wait_results(first + 20)
+            case.wait(WAIT_CLK, SWAP_AIM)
+            if access == "write old":
+                case.apb(coef_address(bank, index), write=True, response=RESPONSE_EITHER, flag=2, expected=new_word)
+            else:
+                case.apb(coef_address(bank, index), response=RESPONSE_EITHER, flag=2, expected=old_word)
+            case.apb(model.ADDR_ERROR, read_check=READ_BY_FLAG, flag=2, expected=0, alternate=2)
+            case.wait_results()
+            case.write(model.ADDR_ERROR, 2)
+            if access == "write old":
+                case.mark_unknown(bank, index)
+                case.apb(coef_address(bank, index), read_check=READ_BY_FLAG, flag=2, expected=new_word,
+                         alternate=old_word)
+                case.write(coef_address(bank, index), old_word)
+            tag += 2
     case.finish()
     return case
 
@@ -795,6 +878,8 @@
     case.write(model.ADDR_SCRATCH, 0xC0DE0001)
     case.send_op(model.KIND_FIR, 64, 0, 20, 0xFFFF, 0xE0, samples=random_samples(rng, 20))
     case.wait_results(case.block_header[3])
+    refuse_active(case, 2)
+    case.read(model.ADDR_ERROR)
 
     # reset with a coefficient write in flight, then a control write during the reset
     new_word = model.pack_coef(-1000, 999, 1)
@@ -811,6 +896,9 @@
     case.read(model.ADDR_SCRATCH)
     case.write(coef_address(1, 6), model.pack_coef(1, 2, 3))
     case.read(coef_address(1, 6))
+    case.read(coef_address(0, 6))
+    case.write(coef_address(0, 6), model.pack_coef(3, 2, 1))
+    case.read(model.ADDR_ERROR)
     case.wait(WAIT_CLK, 40)
     case.core_reset_release()
 
@@ -823,6 +911,7 @@
     case.read(coef_address(1, 6))
     case.read(model.ADDR_CTRL)
     case.read(model.ADDR_SCRATCH)
+    case.read(model.ADDR_ERROR)
     case.wait(WAIT_CLK, 400)
     case.read(model.ADDR_STATUS)
     case.write(model.ADDR_STATUS, 1)
@@ -868,6 +957,45 @@
     case.test_mode(False)
     case.read(model.ADDR_STATUS)
     case.read(model.ADDR_BEXP)
+
+    # ERROR.COEF_ACTIVE is set while an operation runs and cleared by a core reset
+    # One access is posted while the core clock is stopped in the reset, so it reaches the core as the
+    # reset ends, and the reset is released 0, 1 or 2 core edges after the clock restarts. Whether the
+    # access falls in the last cycle of the reset or the first one after it is not specified, so a shadow
+    # read at the same point tells which, and a refusal of the active bank there must set the flag only
+    # when that read was carried out.
+    extra = np.random.default_rng(seed + 200)
+
+    def reset_with_access(edges, tag, address, **access):
+        case.send_op(model.KIND_FIR, 64, 0, 6, 0xFFFF, tag, samples=random_samples(extra, 6))
+        case.wait_results(case.block_header[-6] + 5)
+        refuse_active(case, 9)
+        case.read(model.ADDR_ERROR)
+        case.core_reset_assert()
+        case.wait(WAIT_CLK, 12)
+        case.clock(stopped=True)
+        case.apb(address, post=True, **access)
+        case.wait(WAIT_PCLK, 3)
+        if edges == 0:
+            case.core_reset_release(asynchronous=True)
+            case.clock(stopped=False)
+        else:
+            case.clock(stopped=False)
+            case.wait(WAIT_CLK, edges)
+            case.core_reset_release()
+        case.apb_sync()
+
+    reset_with_access(0, 0xE8, model.ADDR_ERROR, response=RESPONSE_EITHER, expected=0)
+    for edges in (0, 1, 2):
+        flag = 2 + edges
+        index = 20 + edges
+        reset_with_access(edges, 0xE9 + 2 * edges, coef_address(1, index), response=RESPONSE_EITHER, flag=flag,
+                          expected=case.coef_value(1, index))
+        case.read(model.ADDR_ERROR)
+        reset_with_access(edges, 0xEA + 2 * edges, coef_address(0, index), write=edges == 1,
+                          response=RESPONSE_ERROR, expected=0)
+        case.apb(model.ADDR_ERROR, read_check=READ_BY_FLAG, flag=flag, expected=2, alternate=0)
+        case.write(model.ADDR_ERROR, 2)
     case.finish()
     return case
 
@@ -885,10 +1013,13 @@
     case.send_op(model.KIND_FIR, 96, 0, 30, 0xFFFF, 0xF0, samples=random_samples(rng, 30))
     case.wait_results(case.block_header[2])
     case.read(model.ADDR_ERROR)
+    refuse_active(case, 3)
+    case.read(model.ADDR_ERROR)
 
     def check_after_reset():
         case.read(model.ADDR_SCRATCH)
         case.read(model.ADDR_STATUS)
+        case.read(model.ADDR_ERROR)
         case.read(coef_address(0, 0))
         case.read(coef_address(0, 1))
         case.read(coef_address(1, 0))
@@ -982,6 +1113,8 @@
     case.write(model.ADDR_SCRATCH, 0xB0B0B0B0)
     case.send_op(model.KIND_FIR, 64, 0, 12, 0xFFFF, 0x10, samples=random_samples(rng, 12))
     case.wait_results(case.block_header[2])
+    refuse_active(case, 2)
+    case.read(model.ADDR_ERROR)
 
     # both resets together in mid-traffic
     case.wait(WAIT_PS, int(rng.integers(0, 10000)))
@@ -994,6 +1127,7 @@
     case.core_in_reset = False
     case.read(model.ADDR_SCRATCH)
     case.read(model.ADDR_CTRL)
+    case.read(model.ADDR_ERROR)
     case.wait(WAIT_CLK, 400)
     case.read(model.ADDR_STATUS)
     case.write(model.ADDR_STATUS, 1)
@@ -1106,6 +1240,8 @@
     setup_banks(case, random_coefs(rng, depth), random_coefs(rng, depth), final_active=int(rng.integers(0, 2)))
     for port in (PORT_SAMPLES, PORT_OPS, PORT_RESULTS, PORT_APB):
         case.stall(port, int(rng.integers(10, 120)), 1, int(rng.integers(2, 40)))
+    # refusals of the active bank draw from a generator of their own, so the rest of the case is as before
+    refusals = np.random.default_rng(2000 + seed)
     resets = 0
     for episode in range(30):
         if rng.random() < 0.08:
@@ -1122,9 +1258,12 @@
         event = rng.random()
         if event < 0.25:
             case.wait_results()
+            if refusals.random() < 0.6:
+                refuse_active(case, int(refusals.integers(0, depth)), write=bool(refusals.integers(0, 2)),
+                              data=int(refusals.integers(0, 1 << 32)))
             case.read(model.ADDR_BEXP)
             case.read(model.ADDR_ERROR)
-            case.write(model.ADDR_ERROR, 1)
+            case.write(model.ADDR_ERROR, int(refusals.integers(0, 4)))
             bank = case.cluster.active ^ 1
             index = int(rng.integers(0, depth))
             word = model.random_coefficients(rng, 1)[0]
--- a/model/pvpu_model.py
+++ b/model/pvpu_model.py
@@ -28,7 +28,7 @@
 ADDR_ERROR = 0x018
 ADDR_COEF0 = 0x800
 ADDR_COEF1 = 0xC00
-ID_VALUE = 0x50560001
+ID_VALUE = 0x50560002
 
 # window operations
 WIN_HOLD = 0
@@ -298,6 +298,7 @@
         self.swap_pending = False
         self.bexp_exponent = 0
         self.results = []
+        self.error_coef_active = False
         if alone:
             self.status_core_reset = True
 
@@ -374,6 +375,9 @@
         self.results += words
         return words
 
+    def error_value(self):
+        return int(self.error_opcode) | int(self.error_coef_active) << 1
+
     # APB registers; returns (pslverr, read data)
     def apb(self, address, write=False, data=0, core_in_reset=False):
         address &= 0xFFC
@@ -404,10 +408,13 @@
         if address == ADDR_ERROR:
             if write and data & 1:
                 self.error_opcode = False
-            return 0, 0 if write else int(self.error_opcode)
+            if write and data & 2:
+                self.error_coef_active = False
+            return 0, 0 if write else self.error_value()
         bank = 1 if address >= ADDR_COEF1 else 0
         index = (address >> 2) & 0xFF
         if bank == self.active:
+            self.error_coef_active = True
             return 1, 0
         if write:
             self.coef[bank][index] = data & 0xFFFFFFFF
@@ -530,9 +537,56 @@
     expect("most negative sum", (signed(words[1], 64), signed(words[1] >> 64, 64)), (-(1 << 29), -(1 << 29)))
 
 
+def check_registers(failures):
+    def expect(name, seen, wanted):
+        if seen != wanted:
+            failures.append(f"{name}: {seen} (expected {wanted})")
+
+    cluster = Cluster("schedule")
+    load_bank(cluster, 1, [pack_coef(1, 2, 3)])
+    expect("ID", cluster.apb(ADDR_ID), (0, ID_VALUE))
+    expect("ERROR after reset", cluster.apb(ADDR_ERROR), (0, 0))
+
+    # accesses that leave COEF_ACTIVE clear
+    expect("shadow read", cluster.apb(ADDR_COEF1), (0, pack_coef(1, 2, 3)))
+    expect("shadow write", cluster.apb(ADDR_COEF1 + 4, write=True, data=7), (0, 0))
+    expect("unmapped read", cluster.apb(0x00C), (1, 0))
+    expect("unmapped write", cluster.apb(0x7FC, write=True, data=3), (1, 0))
+    expect("read in reset", cluster.apb(ADDR_COEF0, core_in_reset=True), (1, 0))
+    expect("write in reset", cluster.apb(ADDR_COEF0, write=True, data=3, core_in_reset=True), (1, 0))
+    expect("ERROR after other refusals", cluster.apb(ADDR_ERROR), (0, 0))
+
+    # refusals of the active bank set it, and a write of 1 to a bit clears that bit alone
+    expect("active read", cluster.apb(ADDR_COEF0 + 8), (1, 0))
+    expect("ERROR after an active read", cluster.apb(ADDR_ERROR), (0, 2))
+    cluster.issue(pack_op(0, 1, 0, 1, 0, 0))
+    cluster.apb(ADDR_ERROR, write=True, data=0xFFFFFFFC)
+    expect("ERROR after a write of 0 to both bits", cluster.apb(ADDR_ERROR), (0, 3))
+    cluster.apb(ADDR_ERROR, write=True, data=1)
+    expect("ERROR after clearing bit 0", cluster.apb(ADDR_ERROR), (0, 2))
+    cluster.issue(pack_op(0, 1, 0, 1, 0, 0))
+    cluster.apb(ADDR_ERROR, write=True, data=2)
+    expect("ERROR after clearing bit 1", cluster.apb(ADDR_ERROR), (0, 1))
+    expect("active write", cluster.apb(ADDR_COEF0 + 8, write=True, data=5), (1, 0))
+    expect("ERROR after an active write", cluster.apb(ADDR_ERROR), (0, 3))
+    cluster.apb(ADDR_ERROR, write=True, data=3)
+    expect("ERROR after clearing both", cluster.apb(ADDR_ERROR), (0, 0))
+
+    # a core reset clears it and an APB reset keeps it
+    cluster.apb(ADDR_COEF0)
+    cluster.apb_reset()
+    expect("ERROR after an APB reset", cluster.apb(ADDR_ERROR), (0, 2))
+    cluster.core_reset()
+    expect("ERROR after a core reset", cluster.apb(ADDR_ERROR), (0, 0))
+    cluster.apb(ADDR_COEF0)
+    cluster.common_reset()
+    expect("ERROR after a common reset", cluster.apb(ADDR_ERROR), (0, 0))
+
+
 def self_test(perturb_tap):
     failures = []
     check_arithmetic(failures)
+    check_registers(failures)
     blocks = compare_engines(perturb_tap, failures)
     for failure in failures:
         print("mismatch:", failure)
