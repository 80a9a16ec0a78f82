diff --git a/model/efc_model.py b/model/efc_model.py
index c266d5b..07e9448 100644
--- a/model/efc_model.py
+++ b/model/efc_model.py
@@ -18,12 +18,19 @@ ADDRESS_BUDGET = 0x008
 ADDRESS_GRACE = 0x00C
 ADDRESS_INJECT = 0x010
 ADDRESS_STATE = 0x014
+ADDRESS_CLEAR = 0x018
+
+BLOCK_ID = 0xEFC00002
 
 DEFAULT_CODE = 0x00004321
 DEFAULT_BUDGET = 0x00000400
 DEFAULT_GRACE = 0x00000040
 
-WRITABLE = (ADDRESS_CODE, ADDRESS_BUDGET, ADDRESS_GRACE, ADDRESS_INJECT)
+WRITABLE = (ADDRESS_CODE, ADDRESS_BUDGET, ADDRESS_GRACE, ADDRESS_INJECT, ADDRESS_CLEAR)
+
+# Status counters of each pair in CLEAR, low half first, in bit order from FRAMES
+CLEAR_PAIRS = (("frames_sent", "strobes_skipped"), ("corrected", "uncorrectable"), ("dropped", "truncated"),
+               ("forced_closes", "early_markers"), ("order_errors", "overflow"), ("discarded",))
 
 # Bench record timing in clk_core cycles
 STROBE_CYCLES = 33
@@ -297,6 +304,13 @@ class Status:
     overflow: int = 0
     discarded: int = 0
 
+    # The records give no cycle, so a clear acts between the counts before its write and those after it
+    def clear(self, data):
+        for pair, names in enumerate(CLEAR_PAIRS):
+            if data >> pair & 1:
+                for name in names:
+                    setattr(self, name, 0)
+
 
 def saturate(value, limit):
     return min(value, limit)
@@ -324,7 +338,9 @@ class EfcModel:
         if address not in WRITABLE:
             raise BusError(f"write to 0x{address:03x}")
         grace = self.configuration.grace
-        if self.configuration.write(address, data):
+        if address == ADDRESS_CLEAR:
+            self.status.clear(data)
+        elif self.configuration.write(address, data):
             self.inject_armed = True
         self.configuration_pending = True
         if self.configuration.grace != grace and any(state.grace is not None for state in self.lanes):
@@ -347,12 +363,13 @@ class EfcModel:
             low, high = counters[address]
             return (saturate(high, 0xFFFF) << 16) | saturate(low, 0xFFFF)
         registers = {
-            ADDRESS_ID: 0xEFC00001,
+            ADDRESS_ID: BLOCK_ID,
             ADDRESS_CODE: self.configuration.code,
             ADDRESS_BUDGET: self.configuration.budget,
             ADDRESS_GRACE: self.configuration.grace,
             ADDRESS_INJECT: self.configuration.inject,
             ADDRESS_STATE: 0x2 | int(self.configuration_pending),
+            ADDRESS_CLEAR: 0,
         }
         if address not in registers:
             raise BusError(f"read of 0x{address:03x}")
diff --git a/model/test_model.py b/model/test_model.py
index c9f7977..8989f9d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,8 +2,8 @@
 
 import pytest
 
-from efc_model import (ADDRESS_BUDGET, ADDRESS_CODE, ADDRESS_GRACE, ADDRESS_ID, ADDRESS_INJECT,
-                       ADDRESS_STATE, BusError, CodeParameters, EfcModel, TimingDependent,
+from efc_model import (ADDRESS_BUDGET, ADDRESS_CLEAR, ADDRESS_CODE, ADDRESS_GRACE, ADDRESS_ID, ADDRESS_INJECT,
+                       ADDRESS_STATE, BLOCK_ID, BusError, CodeParameters, EfcModel, TimingDependent,
                        crc16_ccitt_false, decode_frame, event_code, exp_golomb, exp_golomb_length,
                        length_bound, rice, rice_length)
 
@@ -308,7 +308,7 @@ def test_budget_snapshot_at_strobe():
 
 def test_register_read_after_write():
     model = EfcModel()
-    assert model.read(ADDRESS_ID) == 0xEFC00001
+    assert model.read(ADDRESS_ID) == BLOCK_ID == 0xEFC00002
     assert model.read(ADDRESS_STATE) == 0x2
     model.write(ADDRESS_CODE, 0xFFFF_FF77)
     assert model.read(ADDRESS_CODE) == 0xBB77
@@ -323,15 +323,125 @@ def test_register_read_after_write():
     assert model.read(ADDRESS_STATE) == 0x2
 
 
-@pytest.mark.parametrize("address", [0x018, 0x03C, 0x05C, 0xFFC, 0x002, 0x041])
+@pytest.mark.parametrize("address", [0x01C, 0x03C, 0x05C, 0xFFC, 0x002, 0x041])
 def test_unmapped_read_is_an_error(address):
     with pytest.raises(BusError):
         EfcModel().read(address)
 
 
-@pytest.mark.parametrize("address", [ADDRESS_ID, ADDRESS_STATE, 0x040, 0x058, 0x018, 0x006])
+@pytest.mark.parametrize("address", [ADDRESS_ID, ADDRESS_STATE, 0x040, 0x058, 0x01C, 0x006])
 def test_bad_write_is_an_error(address):
     model = EfcModel()
     with pytest.raises(BusError):
         model.write(address, 0x1234)
     assert model.read(ADDRESS_STATE) == 0x2
+
+
+# Counter clear
+
+STATUS = (0x040, 0x044, 0x048, 0x04C, 0x050, 0x054)
+
+
+def counted_model():
+    # Count in every status counter but the truncation count
+    model = EfcModel()
+    model.write(ADDRESS_BUDGET, 4)
+    model.write(ADDRESS_GRACE, 0)
+    model.write(ADDRESS_INJECT, (1 << 31) | (9 << 8) | 0)
+    model.strobe(0)
+    for column in range(6):
+        send(model, 0, 1, column)
+    model.write(ADDRESS_INJECT, (1 << 31) | (1 << 24) | (30 << 16) | (2 << 8) | 1)
+    send(model, 1, 2)
+    send(model, 2, 3)
+    send(model, 2, 3)
+    for index in range(257):
+        send(model, 3, 4 + index // 64, index % 64)
+    for lane in range(3):
+        mark(model, lane)
+
+    # Close lane 3 by force, then give lane 1 an early marker and a discarded event
+    model.strobe(1)
+    mark(model, 1)
+    mark(model, 1)
+    send(model, 1, 9)
+
+    # Hold lane 0 open until a strobe finds four frames waiting
+    model.write(ADDRESS_GRACE, 0xFFFF)
+    for time_code in range(2, 6):
+        model.strobe(time_code)
+    return model
+
+
+def test_counted_model_fills_the_status_pairs():
+    model = counted_model()
+    values = [model.read(address) for address in STATUS]
+    assert all(value & 0xFFFF for value in values)
+    assert all(value >> 16 for pair, value in enumerate(values) if pair not in (2, 5))
+
+
+@pytest.mark.parametrize("pair", range(6))
+def test_clear_of_one_pair(pair):
+    model = counted_model()
+    kept = [model.read(address) for address in STATUS + (0x058,)]
+    assert model.write(ADDRESS_CLEAR, 0xFFFF_FFC0 | (1 << pair)) == []
+    assert model.read(ADDRESS_STATE) == 0x3
+    for index, address in enumerate(STATUS + (0x058,)):
+        assert model.read(address) == (0 if index == pair else kept[index])
+    model.wait(0)
+    assert model.read(ADDRESS_STATE) == 0x2
+
+
+def test_clear_of_every_pair_and_high_bits_alone():
+    model = counted_model()
+    kept = [model.read(address) for address in STATUS + (0x058,)]
+    model.write(ADDRESS_CLEAR, 0xFFFF_FFC0)
+    assert [model.read(address) for address in STATUS + (0x058,)] == kept
+    model.write(ADDRESS_CLEAR, 0x3F)
+    assert [model.read(address) for address in STATUS] == [0] * 6
+    assert model.read(0x058) == kept[-1]
+
+
+def test_clear_reads_zero():
+    model = EfcModel()
+    model.write(ADDRESS_CLEAR, 0xFFFF_FFFF)
+    assert model.read(ADDRESS_CLEAR) == 0
+
+
+def test_counts_after_a_clear():
+    model = EfcModel()
+    run_frame(model, {0: 0, 1: 1})
+    mark(model, 2)
+    model.write(ADDRESS_CLEAR, 0x09)
+    assert model.read(0x040) == 0 and model.read(0x04C) == 0
+    results = run_frame(model, {0: 5})
+    mark(model, 3)
+    send(model, 1, 9)
+    assert [result.number for result in results] == [1]
+    assert model.read(0x040) == 1 and model.read(0x04C) == 1 << 16 and model.read(0x054) == 1
+    assert model.read(0x058) == (2 << 16) | 1
+
+
+def test_clear_leaves_configuration_and_armed_injection():
+    model = EfcModel()
+    model.write(ADDRESS_CODE, 0x0000_5302)
+    model.write(ADDRESS_INJECT, (1 << 31) | (7 << 8) | 1)
+    model.write(ADDRESS_CLEAR, 0x3F)
+    assert model.read(ADDRESS_CODE) == 0x5302 and model.read(ADDRESS_INJECT) == (7 << 8) | 1
+    results = run_frame(model, {1: 3})
+    assert results[0].parameters == CodeParameters(k_row=2, k_col=0, k_rice=3, bin_shift=5)
+    assert results[0].corrected == 1 and model.read(0x044) == 1
+
+    # Check that a later clear arms no second injection
+    model.write(ADDRESS_CLEAR, 0x02)
+    results = run_frame(model, {1: 4})
+    assert results[0].corrected == 0 and model.read(0x044) == 0
+
+
+def test_saturated_counter_restarts():
+    model = EfcModel()
+    model.status.discarded = 0x1_0005
+    assert model.read(0x054) == 0xFFFF
+    model.write(ADDRESS_CLEAR, 0x20)
+    send(model, 2, 1)
+    assert model.read(0x054) == 1
