diff --git a/Makefile b/Makefile
index ec1d247..45f6b2a 100644
--- a/Makefile
+++ b/Makefile
@@ -254,10 +254,11 @@ model-check:
 
 # The generator must refuse each of these overlaps of two EEWs, which the standard reserves or the unit does
 # not carry over: a narrow source in the lower half or at fractional LMUL, a widening multiply-add, a narrow
-# destination in the upper half, a mask in the second register of its source, and sources at two EEWs
+# destination in the upper half, a mask in the second register of its source, and sources at two EEWs (the
+# last one v0 as both mask and vs2 of a reduction into v0)
 REFUSED_OVERLAPS := 'e8 m1|vwadd.vv v4, v4, v8' 'e8 mf2|vwadd.vv v4, v4, v8' 'e8 m1|vwmacc.vv v4, v8, v5' \
 	'e8 m1|vnsrl.wi v5, v4, 3' 'e16 m2|vmseq.vi v7, v6, 0' 'e8 m1|vwredsum.vs v7, v7, v7' \
-	'e32 m1|vadd.vv v1, v0, v2, v0.t'
+	'e32 m1|vadd.vv v1, v0, v2, v0.t' 'e8 m1|vredsum.vs v0, v0, v4, v0.t'
 
 test-model-overlaps:
 	@rm -rf build/overlap-test && mkdir -p build/overlap-test
diff --git a/model/gen.py b/model/gen.py
index 7fdaea9..a94d642 100644
--- a/model/gen.py
+++ b/model/gen.py
@@ -207,7 +207,8 @@ def reserved_overlap(ins, sew, lmul):
 
 def standard_overlap(ins, lmul):
     """Every source group that shares a register with the destination does so as section 5.2
-    allows (section 14 for a widening reduction, whose vd may lie anywhere in vs2)."""
+    allows (section 14 for a widening reduction, whose vd may lie anywhere in vs2, and section 5.3
+    for a masked reduction, whose vd may be v0)."""
     size = max(1, int(lmul))
     wide = max(1, int(2 * lmul))
     vector = ins.form == 'V'
@@ -223,7 +224,7 @@ def standard_overlap(ins, lmul):
             if ins.vd // size == source // size and ins.vd != source:
                 return False
         return True
-    return ins.cls == 'wreduce'
+    return ins.cls in ('reduce', 'wreduce')
 
 
 def expand_repeats(lines):
diff --git a/model/isa.py b/model/isa.py
index c839cdc..8576b96 100644
--- a/model/isa.py
+++ b/model/isa.py
@@ -278,7 +278,8 @@ def check(ins, vtype, vl):
     for reg, emul in groups:
         if not _aligned(reg, emul):
             return 'illegal'
-    if ins.vm == 0 and ins.vd == 0 and writes_vector(ins) and cls != 'compare':
+    # a masked instruction may write v0 with a mask or with a reduction's scalar result
+    if ins.vm == 0 and ins.vd == 0 and writes_vector(ins) and cls not in ('compare', 'reduce', 'wreduce'):
         return 'illegal'
     return 'ok'
 
diff --git a/model/vls_model.py b/model/vls_model.py
index d362ed2..76cb148 100644
--- a/model/vls_model.py
+++ b/model/vls_model.py
@@ -29,10 +29,10 @@ class Sequence:
         self.sew = self.lmul = self.vl = None
         self.register = self.source = self.target = None    # registers to reshuffle, layouts
         self.count = 1
-        self.group = None                                   # overlap group of a widening reduction
+        self.group = None                                   # overlap group of a reduction
         self.written = ()
         self.pushed = 0                                     # keep sequence: instruction, keep write
-        self.held = None                                    # widening reduction result held back
+        self.held = None                                    # reduction result held back
         self.stage = 'drain'
         self.started = None                                 # cycle the first phase is pushed
         self.timer = 0
@@ -141,9 +141,13 @@ def overlap_group(ins, sew, lmul):
         for source in (ins.vs2, ins.vs1) if vector else (ins.vs2,):
             if inside(ins.vd, 1, source, size):
                 return ins.vd, 1, L.of_bytes(sew)
-    elif ins.cls == 'wreduce':
-        if inside(ins.vd, 1, ins.vs2, size):
+    elif ins.cls in ('reduce', 'wreduce'):
+        in_vs2 = inside(ins.vd, 1, ins.vs2, size)
+        if ins.cls == 'wreduce' and in_vs2:
             return ins.vd, 1, L.of_bytes(sew)
+        # a masked reduction into v0, its own mask
+        if ins.vm == 0 and ins.vd == 0 and not in_vs2:
+            return 0, 1, L.MASK
     return None
 
 
@@ -708,7 +712,7 @@ class Model:
         packet = self.packets[seq.packet]
         ins = seq.ins
         if seq.kind in ('reduce', 'wreduce'):
-            width = seq.sew * (2 if seq.kind == 'wreduce' else 1)
+            width = self.result_width(seq)
             value = self.tree(ins, seq, width)
             if seq.group is not None:
                 seq.held = value
@@ -731,6 +735,9 @@ class Model:
         self.sequence = None
         self.pop_instruction()
 
+    def result_width(self, seq):
+        return seq.sew * (2 if seq.kind == 'wreduce' else 1)
+
     def tree(self, ins, seq, width):
         kind = U.REDUCE_KINDS[ins.name]
         bits = 8 * width
@@ -741,15 +748,14 @@ class Model:
         level2 = isa.reduce_step(name, level1[0], level1[1], bits)
         return isa.reduce_step(name, level2, seq.values[0][0], bits)
 
-    # WIDENING REDUCTION OVER ITS OWN SOURCE
+    # REDUCTION WITH AN OVERLAP GROUP
     def held_reshuffle(self, t, s, seq):
         if any(s.fifo_len) or not all(s.seq_empty):
             return
-        vd = seq.ins.vd
         for l in range(LANES):
-            self.fifos[l].append(U.perm_out_uops(vd, 1))
-        seq.register, seq.count = vd, 1
-        seq.source, seq.target = L.of_bytes(seq.sew), L.of_bytes(2 * seq.sew)
+            self.fifos[l].append(U.perm_out_uops(seq.ins.vd, 1))
+        seq.register, seq.count, seq.source = seq.group
+        seq.target = L.of_bytes(self.result_width(seq))
         seq.first_words = 16
         seq.last_arrival = -1
         seq.finish = None
@@ -759,7 +765,7 @@ class Model:
     def held_write(self, s, seq):
         if s.fifo_len[0] >= LANE_FIFO:
             return
-        width = 2 * seq.sew
+        width = self.result_width(seq)
         self.fifos[0].append(U.write_elem_uops(seq.ins.vd, width, seq.held))
         self.layouts[seq.ins.vd] = L.of_bytes(width)
         self.sequence = None
diff --git a/rtl/vls_decode.sv b/rtl/vls_decode.sv
index 705d081..b9eace7 100644
--- a/rtl/vls_decode.sv
+++ b/rtl/vls_decode.sv
@@ -592,7 +592,7 @@ module vls_decode
   assign misaligned = (vs2_used && ((vs2_reg & ((5'd1 << vs2_size) - 5'd1)) != 5'd0))
       || (vs1_used && ((vs1_reg & ((5'd1 << vs1_size) - 5'd1)) != 5'd0))
       || (vd_used && ((vd_reg & ((5'd1 << vd_size) - 5'd1)) != 5'd0));
-  assign writes_v0 = !vm && vd_written && !mask_dest && (vd == 5'd0);
+  assign writes_v0 = !vm && vd_written && !mask_dest && !reduction && (vd == 5'd0);
 
   assign fail = !supported || !vtype_ok || !vl_ok || reserved_width || misaligned || writes_v0
       || ((class_code == CL_READ_ELEM) && !vm);
@@ -782,6 +782,12 @@ module vls_decode
   assign vd_in_vs2 = group_within(vd, vs2, vs2_size);
   assign vd_in_vs1 = vector_form && group_within(vd, vs1, vs1_size);
 
+  // A masked reduction into v0 keeps v0, read as its mask. With v0 also in vs2, which the standard
+  // reserves, decode holds v0 at SEW and a single-width reduction needs no copy.
+  logic reduce_into_v0;
+
+  assign reduce_into_v0 = !vm && (vd == 5'd0) && !vd_in_vs2;
+
   always_comb begin
     keep = 1'b0;
     keep_reg = vd;
@@ -798,7 +804,14 @@ module vls_decode
         keep_from = double_layout;
       end
       CL_COMPARE: keep = vd_in_vs2 || vd_in_vs1;
-      CL_WIDE_REDUCE: keep = vd_in_vs2;
+      CL_REDUCE: begin
+        keep = reduce_into_v0;
+        keep_from = LAYOUT_MASK;
+      end
+      CL_WIDE_REDUCE: begin
+        keep = vd_in_vs2 || reduce_into_v0;
+        keep_from = reduce_into_v0 ? LAYOUT_MASK : single_layout;
+      end
       default: ;
     endcase
   end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 000565b..a19ac56 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -41,7 +41,12 @@ Runs
      - every reduction including the widening ones, masked, at partial vl and with no active element, and
        ``vmv.x.s`` and ``vmv.s.x``; a ``vredmaxu.vs`` whose largest element is in lane 0 and not the first of its
        word; a ``vredminu.vs`` at SEW 8 whose two pair minima in lane 0 (0x13 and 0x05) compare the wrong way
-       without bit 4
+       without bit 4; masked reductions whose result goes into v0, their own mask (the ``v0_*`` kernels):
+       single-width ones at SEW 8, 16 and 32 and LMUL 1 to 8 with vl below VLMAX, with every element inactive, at
+       vl = 0 with v0 in the mask layout and in a SEW layout, with v0 never written before (layout unknown), and
+       widening ones; the new v0 read as the next mask and as data right behind its writers; a credit limit of 1 in
+       every lane, lanes at unequal limits (lane 0 at 3, then lanes 0 and 1 at 2), and lane 0 at 2 with lane 1 at 24,
+       where the copy of v0 goes through the spill register; each followed by a store of v0
    * - ``permute``
      - slides by small, large and out-of-range offsets, gathers with indices in and out of range, reshuffles
        between every pair of layouts, and writes that leave bytes undisturbed in registers held at another layout;
@@ -119,7 +124,9 @@ random bytes. The bytes of the last beat beyond the access are random in every c
 
 The generator refuses a source whose kernel would depend on register contents lost at a reset, whose kernel spans a
 reset, or whose instruction reads one register at two EEWs or overlaps its destination with a source of another EEW
-in a way that the standard reserves or the unit does not carry over (``doc/model.rst``).
+in a way that the standard reserves or the unit does not carry over (``doc/model.rst``). A masked reduction into v0,
+which reads v0 as its mask and writes element 0 at the result's width, is let through since release 1.1, unless its
+vs2 group also holds v0.
 
 The last pulse of ``reset.vk`` is placed by its ``after`` value alone (251), which is the number of cycles between
 the transfer of the packet before the line and the next pop of the queue. The generator does not check that the two
diff --git a/tests/cases/reduce.vk b/tests/cases/reduce.vk
index 45174b3..072ae35 100644
--- a/tests/cases/reduce.vk
+++ b/tests/cases/reduce.vk
@@ -174,3 +174,296 @@ vredminu.vs v2, v26, v1
 vmv.x.s x5, v2
 read STATUS
 end
+
+# Masked reductions whose scalar result goes into v0, the register of their own mask, from the same data
+kernel v0_setup
+vtype e8 m8
+vl max
+vle8.v v24, (a0)
+vtype e16 m8
+vl max
+vle16.v v16, (a0)
+vtype e32 m8
+vl max
+vle32.v v8, (a0)
+vtype e32 m1
+vl max
+vle32.v v1, (a0)
+vle32.v v2, (a0)
+vle32.v v3, (a0)
+vle32.v v4, (a0)
+vle32.v v5, (a0)
+vle32.v v6, (a0)
+vle32.v v7, (a0)
+read STATUS
+end
+
+# v0 has never been written, so its layout is unknown: no reshuffle before the reduction, and v0 is
+# copied from the mask layout after it
+kernel v0_unknown_layout
+vtype e16 m2
+vl 100
+vredsum.vs v0, v16, v1, v0.t
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+read STATUS
+end
+
+# SEW 8 at LMUL 1 to 8, each result read back as the next mask
+kernel v0_e8
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+vtype e8 m1
+vl 100
+vredsum.vs v0, v24, v1, v0.t
+vl max
+vse8.v v0, (a0)
+vtype e8 m2
+vl 300
+vredmaxu.vs v0, v24, v2, v0.t
+vtype e8 m1
+vl max
+vse8.v v0, (a0)
+vtype e8 m4
+vl 1000
+vredxor.vs v0, v24, v3, v0.t
+vtype e8 m1
+vl max
+vse8.v v0, (a0)
+vtype e8 m8
+vl 4000
+vredmin.vs v0, v24, v4, v0.t
+vtype e8 m1
+vl max
+vse8.v v0, (a0)
+read STATUS
+end
+
+kernel v0_e16
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+vtype e16 m1
+vl 200
+vredsum.vs v0, v16, v1, v0.t
+vl max
+vse16.v v0, (a0)
+vtype e16 m2
+vl 333
+vredminu.vs v0, v16, v2, v0.t
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+vtype e16 m4
+vl 1000
+vredand.vs v0, v16, v3, v0.t
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+vtype e16 m8
+vl 2047
+vredmax.vs v0, v16, v4, v0.t
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+read STATUS
+end
+
+kernel v0_e32
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+vtype e32 m1
+vl 97
+vredsum.vs v0, v8, v5, v0.t
+vl max
+vse32.v v0, (a0)
+vtype e32 m2
+vl 255
+vredor.vs v0, v8, v6, v0.t
+vtype e32 m1
+vl max
+vse32.v v0, (a0)
+vtype e32 m4
+vl 500
+vredmaxu.vs v0, v8, v7, v0.t
+vtype e32 m1
+vl max
+vse32.v v0, (a0)
+vtype e32 m8
+vl 1023
+vredminu.vs v0, v8, v1, v0.t
+vtype e32 m1
+vl max
+vse32.v v0, (a0)
+read STATUS
+end
+
+# No active element: v0[0] takes vs1[0]
+kernel v0_inactive
+vtype e8 m8
+vl max
+vlm.v v0, (a0) data=zero
+vtype e32 m4
+vl 400
+vredsum.vs v0, v8, v5, v0.t
+vtype e32 m1
+vl max
+vse32.v v0, (a0)
+vmv.x.s x5, v0
+read STATUS
+end
+
+# vl = 0 leaves v0 as it is, in the mask layout and in a SEW layout
+kernel v0_vl_zero
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+vtype e16 m2
+vl 0
+vredsum.vs v0, v16, v1, v0.t
+vtype e8 m8
+vl max
+vsm.v v0, (a0)
+vtype e16 m2
+vl 100
+vredsum.vs v0, v16, v1, v0.t
+vl 0
+vredxor.vs v0, v18, v2, v0.t
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+read STATUS
+end
+
+# Widening sums into v0
+kernel v0_widening
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+vtype e8 m4
+vl 777
+vwredsum.vs v0, v24, v1, v0.t
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+vtype e16 m8
+vl 1500
+vwredsumu.vs v0, v16, v2, v0.t
+vtype e32 m1
+vl max
+vse32.v v0, (a0)
+read STATUS
+end
+
+# The new v0 read as the next mask, and read as data at SEW right behind its writers
+kernel v0_next_use
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+vtype e32 m2
+vl 200
+vredsum.vs v0, v8, v3, v0.t
+vadd.vv v10, v12, v14, v0.t
+vredmaxu.vs v0, v8, v4, v0.t
+vtype e32 m1
+vl 50
+vadd.vv v9, v0, v1
+vmv.x.s x5, v0
+vtype e32 m2
+vl max
+vse32.v v10, (a0)
+vtype e32 m1
+vl max
+vse32.v v9, (a0)
+vse32.v v0, (a0)
+read STATUS
+end
+
+# Credit limit 1 in every lane
+kernel v0_single_credit
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+write CREDIT_LIMIT0 1
+write CREDIT_LIMIT1 1
+write CREDIT_LIMIT2 1
+write CREDIT_LIMIT3 1
+vtype e16 m4
+vl 900
+vredsum.vs v0, v16, v1, v0.t
+vtype e8 m2
+vl 60
+vwredsumu.vs v0, v24, v2, v0.t
+vadd.vv v26, v28, v30, v0.t
+read STATUS
+write CREDIT_LIMIT0 24
+write CREDIT_LIMIT1 24
+write CREDIT_LIMIT2 24
+write CREDIT_LIMIT3 24
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+vtype e8 m2
+vl max
+vse8.v v26, (a0)
+read CREDITS
+end
+
+# Lanes out of step: lane 0 at 3 and the others at 24, then lanes 0 and 1 at 2
+kernel v0_unequal_credit
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+write CREDIT_LIMIT0 3
+vtype e32 m4
+vl 333
+vredmaxu.vs v0, v8, v1, v0.t
+vtype e16 m2
+vl 400
+vwredsum.vs v0, v16, v2, v0.t
+read STATUS
+write CREDIT_LIMIT0 24
+vtype e32 m1
+vl max
+vse32.v v0, (a0)
+write CREDIT_LIMIT0 2
+write CREDIT_LIMIT1 2
+vtype e8 m1
+vl 300
+vredxor.vs v0, v24, v3, v0.t
+vadd.vv v25, v26, v27, v0.t
+read STATUS
+write CREDIT_LIMIT0 24
+write CREDIT_LIMIT1 24
+vtype e8 m1
+vl max
+vse8.v v0, (a0)
+vse8.v v25, (a0)
+read CREDITS
+end
+
+# Lane 0 at a credit limit of 2 and lane 1 at 24, so that the copy of v0 goes through the spill register
+kernel v0_spill_credit
+vtype e8 m8
+vl max
+vlm.v v0, (a0)
+write CREDIT_LIMIT0 2
+vtype e16 m4
+vl 500
+vredsum.vs v0, v16, v1, v0.t
+vtype e8 m2
+vl 200
+vwredsumu.vs v0, v24, v2, v0.t
+read STATUS
+write CREDIT_LIMIT0 24
+vtype e16 m1
+vl max
+vse16.v v0, (a0)
+read CREDITS
+end
