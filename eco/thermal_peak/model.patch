--- a/model/pgc_model.py
+++ b/model/pgc_model.py
@@ -102,6 +102,7 @@ REG_THERM_ALARM = 0x34
 REG_THERM_RELEASE = 0x38
 REG_THERM_CODE = 0x3C
 REG_THERM_INTERVAL = 0x40
+REG_THERM_PEAK = 0x44
 ID_VALUE = 0x5047_4301
 THERM_INTERVAL_MIN = 32
 
@@ -535,6 +536,7 @@ class Chip:
         self.therm_alarm = 0x3FF
         self.therm_release = 0
         self.therm_interval = 1024
+        self.therm_peak = 0
         self.groups = [GroupConfig(timing_sets) for _ in range(GROUPS)]
         self.fail_log = [None] * FAIL_LOG_ENTRIES
         self.result = RunResult(state=STATE_IDLE)
@@ -587,6 +589,8 @@ class Chip:
                 config.period = period
             return True
         if offset == REG_THERM_CTRL:
+            if data & 0x1 and not self.therm_ctrl & 0x1:
+                self.therm_peak = 0
             self.therm_ctrl = data & 0x3
             return True
         if offset == REG_THERM_ALARM:
@@ -674,6 +678,10 @@ class Chip:
             if result.therm_code is None:
                 raise ModelError("THERM_CODE depends on the sensor, and the case sets no code")
             return result.therm_code
+        if offset == REG_THERM_PEAK:
+            if self.therm_peak is None:
+                raise ModelError("THERM_PEAK depends on sensor codes that the case does not give")
+            return self.therm_peak
         if offset not in values:
             raise ModelError(f"top register {offset:02X} is not readable")
         return values[offset]
@@ -775,6 +783,7 @@ class Chip:
             return
         if thermal is None:
             result.therm_code = None
+            self.therm_peak = None
             return
         raised, lowered = thermal
         alarm = 0
@@ -787,6 +796,13 @@ class Chip:
         result.thermal_alarm = alarm
         result.therm_code = lowered | 1 << 16 | alarm << 17
 
+        # The codes before the raise are below THERM_ALARM, so a raise that sets the
+        # alarm is above all of them. Without an alarm they may be the highest.
+        if raised >= self.therm_alarm:
+            self.therm_peak = max(raised, lowered) | 1 << 16
+        else:
+            self.therm_peak = None
+
     def _samples(self, result, compare, period):
         offsets_cache = {}
         log_records = 0
--- a/model/test_pgc_model.py
+++ b/model/test_pgc_model.py
@@ -241,6 +241,91 @@ def test_refused_writes():
     assert chip.read(m.group_address(1, m.GADDR_FORMAT)) == 0
 
 
+# thermal peak
+
+def thermal_chip(alarm=0x300, release=0x100):
+    chip = chip_with(period=8)
+    load(chip, [m.literal(drive=0x1), m.repeat(40), m.end()])
+    assert chip.write(m.REG_THERM_ALARM, alarm)
+    assert chip.write(m.REG_THERM_RELEASE, release)
+    assert chip.write(m.REG_THERM_INTERVAL, 32)
+    assert chip.write(m.REG_THERM_CTRL, 0x3)
+    return chip
+
+
+def test_therm_peak_through_pause():
+    chip = thermal_chip()
+    assert chip.read(m.REG_THERM_PEAK) == 0
+    chip.run(thermal=(0x380, 0x080))
+    assert chip.read(m.REG_THERM_CODE) == 0x1_0080
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+
+    # A lowered code above the raised one is the peak
+    chip = thermal_chip()
+    chip.run(thermal=(0x300, 0x3FF))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_03FF
+
+
+def test_therm_peak_zero_and_full_codes():
+    chip = thermal_chip(alarm=0, release=0)
+    chip.run(thermal=(0, 0))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0000
+    chip = thermal_chip(alarm=0x3FF, release=0)
+    chip.run(thermal=(0x3FF, 0x3FF))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_03FF
+    assert chip.read(m.REG_THERM_CODE) == 0x3_03FF
+
+
+def test_therm_peak_unknown():
+    # Without an alarm the codes before the raise may be the highest
+    chip = thermal_chip()
+    chip.run(thermal=(0x2FF, 0x080))
+    try:
+        chip.read(m.REG_THERM_PEAK)
+    except m.ModelError:
+        pass
+    else:
+        raise AssertionError("THERM_PEAK has a value although the codes before the raise are unknown")
+
+    # Clearing by the enable makes it known again
+    assert chip.write(m.REG_THERM_CTRL, 0x0)
+    assert chip.write(m.REG_THERM_CTRL, 0x1)
+    assert chip.read(m.REG_THERM_PEAK) == 0
+
+
+def test_therm_peak_enable_and_disable():
+    chip = thermal_chip()
+    chip.run(thermal=(0x380, 0x080))
+
+    # A write that keeps enable at 1 and the disable keep the peak
+    assert chip.write(m.REG_THERM_CTRL, 0x1)
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+    assert chip.write(m.REG_THERM_CTRL, 0x2)
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+    assert chip.write(m.REG_THERM_CTRL, 0x0)
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+
+    # A run while disabled takes no result
+    chip.run()
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+    assert chip.read(m.REG_THERM_CODE) == 0
+
+    # Enabling clears it, bit 16 included
+    assert chip.write(m.REG_THERM_CTRL, 0x3)
+    assert chip.read(m.REG_THERM_PEAK) == 0
+
+
+def test_therm_peak_write_refused():
+    chip = thermal_chip()
+    chip.run(thermal=(0x380, 0x080))
+    before = {offset: chip.read(offset) for offset in range(0, 0x48, 4) if offset != 0x2C}
+    assert not chip.write(m.REG_THERM_PEAK, 0xFFFF_FFFF)
+    assert not chip.write(m.REG_THERM_PEAK, 0)
+    after = {offset: chip.read(offset) for offset in before}
+    assert after == before
+    assert after[m.REG_THERM_PEAK] == 0x1_0380
+
+
 def main():
     tests = [value for name, value in globals().items() if name.startswith("test_")]
     passed = failed = 0
