--- a/model/sched_model.py	2026-12-26 11:58:15.109478492 +0000
+++ b/model/sched_model.py	2026-12-26 11:58:19.356562446 +0000
@@ -184,6 +184,7 @@
         self.armed = None
         self.captured_high = 0
         self.refunds = []
+        self.pending = None
 
     def core_reset(self):
         for s in self.slices:
@@ -191,11 +192,27 @@
             s.bad_words.clear()
             s.bad_links.clear()
             s.leaked = 0
+            s.corrected = 0
+            s.uncorrectable = 0
+            s.link_errors = 0
         self.workers = [0] * WORKERS
         self.counters = [0] * COUNTERS
+        self.worker_parity_errors = 0
+        self.inject = 0
+        self.armed = None
         self.captured_high = 0
         self.refunds = []
 
+    # register access waiting on the management side of the port
+    def hold(self, address, data, write):
+        self.pending = (address, data, write)
+
+    # Release 1.1 drops an access that is pending when both resets are
+    # applied together, so it never reaches the registers or the tables.
+    def both_resets(self):
+        self.core_reset()
+        self.pending = None
+
     # error injection
 
     def arm(self, data):
--- a/model/gen_cases.py	2026-12-26 11:58:15.109364158 +0000
+++ b/model/gen_cases.py	2026-12-26 11:58:26.161180855 +0000
@@ -25,6 +25,7 @@
 OP_CASE = 0x08
 OP_CORE_RESET = 0x09
 OP_AGE = 0x0A
+OP_PIN = 0x0B
 OP_END = 0xFF
 
 MASK_ALL = 0xFFFF_FFFF
@@ -660,6 +661,62 @@
     f.save(ARGS.out)
 
 
+# request states pinned by the probe of the power-up order: name, address, write data, write flag
+POWERUP_PINS = [
+    ("inject_worker_one", 0x0002, 0x8000_000C, 1),
+    ("inject_worker_two", 0x0002, 0x8001_081C, 1),
+    ("inject_worker_early", 0x0002, 0x8000_000C, 1),
+    ("inject_worker_sweep", 0x0002, 0x8000_000C, 1),
+    ("inject_bucket", 0x0002, 0x8000_0005, 1),
+    ("inject_link", 0x0002, 0x8000_0009, 1),
+    ("inject_fields", 0x0002, 0x0001_ABC0, 1),
+    ("config_other", 0x2005, 0x0000_002B, 1),
+    ("config_pool", 0x2045, 0x3ABC_DE4B, 1),
+    ("config_pool_sweep", 0x2045, 0x3ABC_DE4B, 1),
+    ("credit_pool", 0x3050, 0x0000_00A5, 1),
+    ("credit_other", 0x3005, 0x0000_00A5, 1),
+    ("credit_pool_2020", 0x3050, 0x0000_00A5, 1),
+    ("credit_pool_2060", 0x3050, 0x0000_00A5, 1),
+    ("counter_read", 0x1010, 0x0000_0000, 0),
+    ("entry_read", 0x2045, 0x0000_0000, 0),
+]
+
+
+# The state after both resets, as the power-up run reads it: the local
+# registers, then the worker and counter that the pinned address names.
+def powerup_reads(f, address=None):
+    f.read(0x0001)
+    f.read(0x0002)
+    f.read(0x0003)
+    for register in range(0x0010, 0x0020):
+        f.read(register)
+    if address is None:
+        return
+    worker = address & 0x7FF
+    f.read(0x2000 + worker, MASK_CONFIG)
+    f.read(0x3000 + worker, MASK_CREDIT)
+    if 0x1000 <= address < 0x1200:
+        f.read(address & ~1)
+        f.read(address | 1)
+
+
+# The pin record holds the name as ASCII in bits 159:0, so names are at
+# most 20 characters.
+def powerup(seed):
+    f = CaseFile("powerup.mem", 0, seed)
+    f.comment("start state")
+    f.model.both_resets()
+    powerup_reads(f)
+    for name, address, data, write in POWERUP_PINS:
+        text = int.from_bytes(name.encode(), "big")
+        f.comment(name)
+        f.record(OP_PIN, a=text & (1 << 128) - 1, b=text >> 128, c=address, d=data, e=write)
+        f.model.hold(address, data, write)
+        f.model.both_resets()
+        powerup_reads(f, address)
+    f.save(ARGS.out)
+
+
 def summary_age(seed):
     f = CaseFile("summary_age.mem", 0, seed)
     for offset in range(-8, 11):
@@ -677,6 +734,7 @@
     errors(ARGS.seed)
     after_reset(ARGS.seed)
     first_cycle(ARGS.seed)
+    powerup(ARGS.seed)
     summary_age(ARGS.seed)
     counts(ARGS.seed)
     clears(ARGS.seed)
