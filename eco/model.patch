--- a/model/batten_mrc_model.py
+++ b/model/batten_mrc_model.py
@@ -51,6 +51,13 @@
 COUNT_BITS = 16
 CLOSING_BEAT = (1, 0x00FF00)
 
+# STATUS
+ADDR_CONTROL = 0x01
+ADDR_STATUS = 0x02
+ERR_CONFIG = 1 << 20
+ERR_ADDR = 1 << 21
+STICKY = 0x3 << 8 | 0x3F << 16
+
 
 def reset_config(n_reads=4):
     return {
@@ -115,6 +122,23 @@
     return -128 if value < -128 else 127 if value > 127 else value
 
 
+def write_status(address, busy):
+    # STATUS bits that a register write sets, leaving out ERR_START, which depends on the data
+    if not 0 <= address <= 0xFF:
+        raise ValueError("address 0x%x outside the register map" % address)
+    if address in CONFIG_ADDRESSES:
+        return ERR_CONFIG if busy else 0
+    if address in (ADDR_CONTROL, ADDR_STATUS):
+        return 0
+    return ERR_ADDR
+
+
+def sticky_after_write(sticky, address, data, busy):
+    if address == ADDR_STATUS:
+        sticky &= ~(data & STICKY)
+    return sticky | write_status(address, busy)
+
+
 # defect scan
 
 def scan_read(samples, ta_thr, drop_thr):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -317,6 +317,37 @@
     assert model.weight_register(dict(reset, WSHIFT=7, REL_SHIFT=15), 15) == 0x0000FF07
 
 
+def test_write_status():
+    # every write to a register that cannot be written sets ERR_ADDR, whatever BUSY is
+    refused = [0x00, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F, 0x10, 0x11, 0x12, 0x13, 0x14, 0x20, 0x80, 0xFF]
+    for address in refused:
+        assert model.write_status(address, 0) == 0x00200000, hex(address)
+        assert model.write_status(address, 1) == 0x00200000, hex(address)
+    for address in (0x01, 0x02):
+        assert model.write_status(address, 0) == 0 and model.write_status(address, 1) == 0
+    for address in range(0x03, 0x0B):
+        assert model.write_status(address, 0) == 0
+        assert model.write_status(address, 1) == 0x00100000
+    assert sum(model.write_status(address, 0) != 0 for address in range(256)) == 246
+    for address in (-1, 0x100):
+        try:
+            model.write_status(address, 0)
+        except ValueError:
+            continue
+        raise AssertionError("write_status took address %d" % address)
+
+
+def test_status_write_one_to_clear():
+    sticky = 0x00300300
+    assert model.sticky_after_write(sticky, 0x02, 0x00000000, 0) == sticky
+    assert model.sticky_after_write(sticky, 0x02, 0x00200000, 0) == 0x00100300
+    assert model.sticky_after_write(sticky, 0x02, 0xFFDFFFFF, 0) == 0x00200000
+    assert model.sticky_after_write(sticky, 0x02, 0xFFFFFFFF, 1) == 0
+    assert model.sticky_after_write(0, 0xFF, 0x00200000, 0) == 0x00200000
+    assert model.sticky_after_write(0x00200000, 0x01, 0x00000001, 1) == 0x00200000
+    assert model.sticky_after_write(0x00200000, 0x05, 0x00000502, 1) == 0x00300000
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     failed = 0
--- a/model/README.rst
+++ b/model/README.rst
@@ -93,7 +93,18 @@
 beats.
 
 The self-tests in ``test_model.py`` cover the rounding, saturation, guard,
-modulo compare, adaptation latency and quality count rules with
+modulo compare, adaptation latency, quality count and status rules with
 hand-computed values::
 
     python3 model/test_model.py
+
+Status bits of a register write
+-------------------------------
+
+``write_status(address, busy)`` gives the STATUS bits that a register write
+sets from its address and BUSY: ERR_CONFIG for a configuration register while
+BUSY is 1, and ERR_ADDR for every address that holds no writable register.
+ERR_START depends on the data and the configuration as well and is left out.
+``sticky_after_write(sticky, address, data, busy)`` gives the sticky bits
+after the write, with those written 1 at STATUS cleared. ERR_ADDR is new in
+release 1.3.
