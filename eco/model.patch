--- a/model/sched_model.py	2026-12-25 22:15:55.998450840 +0000
+++ b/model/sched_model.py	2026-12-25 22:15:56.005796676 +0000
@@ -10,6 +10,9 @@
 COUNTERS = 256
 SUMMARY_AGE = 6
 
+# a request that enters its queue in the slot that grants the queue's last entry
+LATE_CHANGE_AGE = 4
+
 IDENTIFICATION = 0x5253_0001
 
 REASON_NO_REQUEST = 0
@@ -367,11 +370,11 @@
     # summary age
 
     @staticmethod
-    def visibility(offset):
+    def visibility(offset, age=SUMMARY_AGE):
         # a pull transferred offset cycles after a request that met an empty
         # input buffer: 0 must not be granted it, 2 must, 1 either
         if offset <= 0:
             return 0
-        if offset >= SUMMARY_AGE:
+        if offset >= age:
             return 2
         return 1
--- a/model/gen_cases.py	2026-12-25 22:15:55.998550697 +0000
+++ b/model/gen_cases.py	2026-12-25 22:15:58.372743951 +0000
@@ -6,6 +6,7 @@
 
 from sched_model import (
     AmbiguousCase,
+    LATE_CHANGE_AGE,
     Scheduler,
     TARGET_BUCKET,
     TARGET_LINK,
@@ -667,6 +668,13 @@
     f.save(ARGS.out)
 
 
+def late_change(seed):
+    f = CaseFile("late_change.mem", 0, seed)
+    for offset in range(-2, 11):
+        f.record(OP_AGE, b=offset & 0xFFFF_FFFF, c=Scheduler.visibility(offset, LATE_CHANGE_AGE))
+    f.save(ARGS.out)
+
+
 if __name__ == "__main__":
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
@@ -680,3 +688,4 @@
     summary_age(ARGS.seed)
     counts(ARGS.seed)
     clears(ARGS.seed)
+    late_change(ARGS.seed)
