--- a/model/pgc_model.py
+++ b/model/pgc_model.py
@@ -102,6 +102,7 @@
 REG_THERM_RELEASE = 0x38
 REG_THERM_CODE = 0x3C
 REG_THERM_INTERVAL = 0x40
+REG_THERM_PEAK = 0x44
 ID_VALUE = 0x5047_4301
 THERM_INTERVAL_MIN = 32
 
@@ -535,6 +536,7 @@
         self.therm_alarm = 0x3FF
         self.therm_release = 0
         self.therm_interval = 1024
+        self.therm_peak = 0
         self.groups = [GroupConfig(timing_sets) for _ in range(GROUPS)]
         self.fail_log = [None] * FAIL_LOG_ENTRIES
         self.result = RunResult(state=STATE_IDLE)
@@ -587,6 +589,14 @@
                 config.period = period
             return True
         if offset == REG_THERM_CTRL:
+            if data & 0x1 and not self.therm_ctrl & 0x1:
+                self.therm_peak = 0
+
+            # Clear the arrival bit and the alarm on a disable, keeping the last code
+            if self.therm_ctrl & 0x1 and not data & 0x1:
+                if self.result.therm_code is not None:
+                    self.result.therm_code &= 0x3FF
+                self.result.thermal_alarm = 0
             self.therm_ctrl = data & 0x3
             return True
         if offset == REG_THERM_ALARM:
@@ -674,6 +684,10 @@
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
@@ -729,8 +743,8 @@
         result = RunResult(state=STATE_DONE)
         result.groups = [GroupResult([MISR_SEED] * SOCKETS, [0] * SOCKETS, [None] * SOCKETS)
                          for _ in range(GROUPS)]
-        self.result = result
         self._thermal(result, thermal)
+        self.result = result
 
         # check the timing sets
         failing = [config.check() for config in self.groups]
@@ -770,12 +784,19 @@
         return result
 
     def _thermal(self, result, thermal):
+        # Keep THERM_CODE of the previous run while disabled
         if not self.therm_ctrl & 0x1:
-            result.therm_code = 0
+            result.therm_code = self.result.therm_code
             return
         if thermal is None:
             result.therm_code = None
+            result.thermal_alarm = None
+            self.therm_peak = None
             return
+        # Refuse a run that may start with the alarm set
+        # The results between two runs are not given, so the alarm at the raise would be unknown.
+        if self.result.thermal_alarm != 0:
+            raise ModelError("the run may start with the thermal alarm of the previous run set")
         raised, lowered = thermal
         alarm = 0
         for code in (raised, lowered):
@@ -787,6 +808,17 @@
         result.thermal_alarm = alarm
         result.therm_code = lowered | 1 << 16 | alarm << 17
 
+        # Take the highest code since the enable
+        # The codes before the raise are not given, and the model takes them to be below
+        # THERM_ALARM. The peak is known only when a known code reaches THERM_ALARM.
+        if self.therm_peak is None:
+            return
+        highest = max(self.therm_peak & 0x3FF, raised, lowered)
+        if highest >= self.therm_alarm:
+            self.therm_peak = highest | 1 << 16
+        else:
+            self.therm_peak = None
+
     def _samples(self, result, compare, period):
         offsets_cache = {}
         log_records = 0
--- a/model/test_pgc_model.py
+++ b/model/test_pgc_model.py
@@ -241,6 +241,173 @@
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
+    assert chip.read(m.REG_THERM_CODE) == 0x080
+
+    # A run while disabled takes no result
+    chip.run()
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+    assert chip.read(m.REG_THERM_CODE) == 0x080
+
+    # Enabling clears the peak, bit 16 included, and keeps the code
+    assert chip.write(m.REG_THERM_CTRL, 0x3)
+    assert chip.read(m.REG_THERM_PEAK) == 0
+    assert chip.read(m.REG_THERM_CODE) == 0x080
+
+
+def test_therm_code_alarm_cleared_by_disable():
+    chip = thermal_chip()
+    chip.run(thermal=(0x380, 0x200))
+    assert chip.read(m.REG_THERM_CODE) == 0x3_0200
+    assert chip.read(m.REG_STATUS) >> 6 & 1 == 1
+    assert chip.write(m.REG_THERM_CTRL, 0x0)
+    assert chip.read(m.REG_THERM_CODE) == 0x0200
+    assert chip.read(m.REG_STATUS) >> 6 & 1 == 0
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+
+
+def test_therm_peak_second_run():
+    chip = thermal_chip()
+    chip.run(thermal=(0x3F0, 0x080))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_03F0
+
+    # A lower raise leaves the peak, a higher one replaces it
+    chip.run(thermal=(0x310, 0x080))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_03F0
+    assert chip.read(m.REG_THERM_CODE) == 0x1_0080
+    chip.run(thermal=(0x3F8, 0x080))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_03F8
+
+    # A peak at or above THERM_ALARM is above the codes that the run does not give
+    chip.run(thermal=(0x2A0, 0x080))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_03F8
+
+    # Otherwise those codes may be higher
+    assert chip.write(m.REG_THERM_ALARM, 0x3FF)
+    chip.run(thermal=(0x2A0, 0x080))
+    try:
+        chip.read(m.REG_THERM_PEAK)
+    except m.ModelError:
+        pass
+    else:
+        raise AssertionError("THERM_PEAK has a value although earlier codes may be higher")
+
+    # An unknown peak stays unknown until the next enable
+    assert chip.write(m.REG_THERM_ALARM, 0x300)
+    chip.run(thermal=(0x3FF, 0x080))
+    try:
+        chip.read(m.REG_THERM_PEAK)
+    except m.ModelError:
+        pass
+    else:
+        raise AssertionError("THERM_PEAK has a value although an earlier run left it unknown")
+
+
+def test_therm_peak_equal_result():
+    # The first result equal to the cleared peak sets bit 16 only
+    chip = thermal_chip(alarm=0, release=0)
+    assert chip.read(m.REG_THERM_PEAK) == 0
+    chip.run(thermal=(0, 0))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0000
+
+    # An equal result later leaves bits 9:0
+    chip = thermal_chip()
+    chip.run(thermal=(0x380, 0x080))
+    chip.run(thermal=(0x380, 0x080))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+
+
+def test_therm_run_with_alarm_set():
+    chip = thermal_chip()
+    chip.run(thermal=(0x380, 0x200))
+    try:
+        chip.run(thermal=(0x380, 0x080))
+    except m.ModelError:
+        pass
+    else:
+        raise AssertionError("a run that may start with the alarm set has a result")
+
+    # The disable clears the alarm
+    assert chip.write(m.REG_THERM_CTRL, 0x0)
+    assert chip.write(m.REG_THERM_CTRL, 0x1)
+    chip.run(thermal=(0x3A0, 0x080))
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_03A0
+
+
+def test_therm_peak_write_refused():
+    chip = thermal_chip()
+    chip.run(thermal=(0x380, 0x080))
+    offsets = [offset for offset in range(0, 0x48, 4) if offset != 0x2C]
+    addresses = offsets + [m.group_address(group, m.GADDR_PERIOD) for group in range(m.GROUPS)]
+    before = {address: chip.read(address) for address in addresses}
+    for data in (0xFFFF_FFFF, 0x5A5B_0C35, 0):
+        assert not chip.write(m.REG_THERM_PEAK, data)
+        assert {address: chip.read(address) for address in addresses} == before
+    assert chip.read(m.REG_THERM_PEAK) == 0x1_0380
+
+
 def main():
     tests = [value for name, value in globals().items() if name.startswith("test_")]
     passed = failed = 0
