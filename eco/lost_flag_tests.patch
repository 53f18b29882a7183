Report word 0 bit 33: model, bench and cases for lost_since_last

diff -ruN a/model/aosta_model.py b/model/aosta_model.py
--- a/model/aosta_model.py
+++ b/model/aosta_model.py
@@ -86,6 +86,7 @@
 REPORT_SLOTS = 5
 
 OVERRUN_SINCE_LAST = 1 << 32
+LOST_SINCE_LAST = 1 << 33
 
 
 class ModelError(Exception):
@@ -567,15 +568,23 @@
     identity: int = 0
     flags: int = 0
     detail: dict = field(default_factory=dict)
-    # Word 0 bit 32, set by the engine; None where timing decides it
+    # Word 0 bits 32 and 33, set by the engine; None where timing decides them
     overrun: int = 0
+    lost: int = 0
 
     def expect(self):
         """Word 0, word 1 and the bits of word 0 that are left open."""
         word0, word1 = self.words
+        unknown = 0
         if self.overrun is None:
-            return word0, word1, OVERRUN_SINCE_LAST
-        return word0 | (self.overrun << 32), word1, 0
+            unknown |= OVERRUN_SINCE_LAST
+        else:
+            word0 |= self.overrun << 32
+        if self.lost is None:
+            unknown |= LOST_SINCE_LAST
+        else:
+            word0 |= self.lost << 33
+        return word0, word1, unknown
 
 
 # ----------------------------------------------------------------------------
@@ -605,6 +614,10 @@
         self.value = 0
 
 
+class LostFlag(OverrunFlag):
+    """lost_since_last between two report writes; None when unknown."""
+
+
 # A report not yet known to be in the FIFO. It is waiting while a held port
 # keeps it in the engine, and loose once it may have been written already.
 @dataclass
@@ -612,6 +625,8 @@
     result: JobResult
     waiting: bool = False
     loose: bool = False
+    # t0 in cycles after the last stored window opened, 0 for earlier replies
+    t0: int = 0
 
 
 def process(job, calibration, steering, track, plant_track):
@@ -688,7 +703,8 @@
 
     Counters and the overrun bit may become unknown (None) where a case lets
     the outcome depend on timing; reading them then is a case error. The
-    overrun flag of a report may be unknown as well, and is then left open.
+    overrun and lost flags of a report may be unknown as well, and are then
+    left open.
     """
 
     def __init__(self):
@@ -705,6 +721,7 @@
         self.overrun_unknown = False
         self.counters = {name: 0 for name in COUNTERS.values()}
         self.flag = OverrunFlag()
+        self.lost_flag = LostFlag()
         self.open = []
         self.disabled_by_reset = True
         self.quiet = True
@@ -829,6 +846,26 @@
             doubtful = True
         self.flag.event(certain and not doubtful)
 
+    # Lost flag. A loss goes to the first report written into the FIFO after
+    # it. at is the loss time in cycles after the last stored window opened,
+    # or None where it is not known. A report is written by t0 plus the report
+    # bound, and a held one only after the release.
+    def lost(self, at=None, happened=True):
+        doubtful = not happened
+        for report in self.open:
+            if report.waiting or (at is not None and at < report.t0):
+                report.result.lost = merge_overrun(report.result.lost, not doubtful)
+                return
+            if at is not None and at >= report.t0 + REPORT_BOUND + TIMING_MARGIN:
+                continue
+            report.result.lost = merge_overrun(report.result.lost, False)
+            doubtful = True
+        self.lost_flag.event(not doubtful)
+
+    def window_stored(self):
+        for report in self.open:
+            report.t0 = 0
+
     def window_passed(self, reply):
         # A window that waited for smp_ready opened after the t0 of every open
         # report, so a long one outlasts their report bound.
@@ -838,13 +875,14 @@
         for report in self.open:
             report.loose = not report.waiting
 
-    def report_written(self, result):
+    def report_written(self, result, t0):
         result.overrun = self.flag.store()
+        result.lost = self.lost_flag.store()
         waiting = False
         if self.slots is not None:
             waiting = self.slots == 0
             self.slots = max(0, self.slots - 1)
-        self.open.append(OpenReport(result, waiting))
+        self.open.append(OpenReport(result, waiting, t0=t0))
 
     def reset(self, domain, length_ns, when, reply=None):
         """Apply a Z command; returns the reports of reply, which is cut or not."""
@@ -886,6 +924,7 @@
                 self.overrun_unknown = True
                 self.overrun(certain=False)
                 self.window_passed(reply)
+                self.lost(happened=False)
                 self.counters["error"] = None
                 self.counters["discarded"] = None
                 self.discarded_tags.append([reply.dtag, 2])
@@ -896,6 +935,7 @@
             if not self.enabled:
                 raise ModelError("a window that waits for smp_ready while the engine is disabled")
             stored = True
+            self.window_stored()
         self.window_passed(reply)
 
         # The window may still be open when the reset ends, and then overruns
@@ -905,11 +945,19 @@
             self.quiet = False
             self.overrun_unknown = True
             self.overrun(certain=False)
+            self.lost()
             self.count("discarded")
             self.discarded_tags.append([reply.dtag, 2])
             return []
 
+        # The forced window's reply follows the previous one on the decoder port
         if not stored:
+            if reply.forced == "busy":
+                before = previous[1]
+                self.lost(max(before.window_cycles + reply.gap + reply.last_beat,
+                              before.last_beat + 1))
+            else:
+                self.lost()
             self.count("discarded")
             self.discarded_tags.append([reply.dtag, 2])
             return []
@@ -926,11 +974,15 @@
 
         # pairing
         if reply.dtag != reply.tag:
+            for at in sorted((reply.last_beat, reply.window_cycles + timeout)):
+                self.lost(at)
             self.count("discarded")
             self.count("timeout")
             self.discarded_tags.append([reply.dtag, 2])
             return []
         if not self.reply_in_time(reply, timeout, previous):
+            for at in sorted((reply.last_beat, reply.window_cycles + timeout)):
+                self.lost(at)
             self.count("discarded")
             self.count("timeout")
             self.discarded_tags.append([reply.dtag, 2])
@@ -962,7 +1014,7 @@
             self.count("dropped")
             return []
         self.count("reports")
-        self.report_written(result)
+        self.report_written(result, reply.last_beat)
         self.delivered = False
         return [result]
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -39,6 +39,17 @@
 
 STATUS_CLEAR = 0x7E
 
+# Lost-reply cases: time-out, the last beat of each empty slot after it, and
+# the sweep's slow first reply and the slot's beat after that reply's t0.
+# The middle slot's last beat comes 12 cycles after TIMEOUT has passed from
+# its window's close, which puts its discard in the cycle of the time-out in
+# the RTL. The flag does not depend on it.
+LOST_TIMEOUT = 400
+LOST_OFFSETS = (11, 12, 13)
+LOST_FIRST_WAIT = 400
+LOST_BEAT_AFTER = 200
+LOST_GROUPS = 10
+
 
 def intake(shift, period=0, code=0):
     return shift | (period << 3) | (code << 13)
@@ -142,6 +153,29 @@
                 raise ModelError("an overrun sweep group must give two reports whose flag the "
                                  "model leaves open")
 
+    def lost_sweep(self, groups, lead, replies):
+        """Groups of replies whose discarded reply the bench moves (K line)."""
+        forced = [reply for reply in replies if reply.force]
+        if len(forced) != 1 or replies[0].force:
+            raise ModelError("a lost sweep group needs one forced window after its first reply")
+        if groups < 3 or lead < groups - 1:
+            raise ModelError("a lost sweep needs a reference group, and every later reply "
+                             "must end before the first report")
+        self.lines.append("K %d %d" % (groups, lead))
+        for _ in range(groups):
+            results = []
+            for reply in replies:
+                results += self.t(reply)
+            self.d()
+            if len(results) != 2 or any(result.lost is not None for result in results):
+                raise ModelError("a lost sweep group must give two reports whose lost flag "
+                                 "the model leaves open")
+
+    def stale(self, channel, **options):
+        """An error reply whose tag matches no window, so its window times out."""
+        dtag = (self.replies.next_tag + 8) % 16
+        return self.reply(None, channel, error=1, dtag=dtag, **options)
+
     def hold(self, ns=0):
         if ns == 0:
             if not self.engine.delivered:
@@ -519,6 +553,34 @@
     case.overrun_sweep(13, 12, [first, empty, forced, case.reply(after, 20, rounds=2)])
     case.r(ADDR_COUNT_DISCARDED)
     case.r(ADDR_COUNT_ERROR)
+
+    # Each empty slot answers its window with another tag, so the window
+    # times out and the slot is discarded. The middle one is discarded in
+    # the cycle of the time-out.
+    case.comment("time-out and discard in one cycle")
+    case.setting(ADDR_TIMEOUT, LOST_TIMEOUT)
+    for offset in LOST_OFFSETS:
+        stale = case.stale(20, rounds=2)
+        stale.delay = stale.window_cycles - stale.end_cycles + LOST_TIMEOUT + offset
+        case.t(stale)
+    case.setting(ADDR_TIMEOUT, 0x10000)
+
+    # The first reply is slow, so the forced window overruns before its t0,
+    # and the forced window's empty slot is discarded after the first
+    # report's correlation. The bench moves the slot's last beat across the
+    # write of that report.
+    case.comment("reply lost in the cycle of a report write")
+    swept = case.tag(8, used, level=800.0)
+    after = case.tag(8, used, level=800.0)
+    first = case.reply(swept, 8, rounds=2)
+    first.delay = (first.window - first.length) * first.rounds * ELEMENTS + LOST_FIRST_WAIT
+    forced = case.reply(None, 20, rounds=2, window=4, error=1, force=1, forced="busy")
+    forced.delay = LOST_FIRST_WAIT + LOST_BEAT_AFTER - forced.end_cycles
+    case.t(first)
+    case.d()
+    case.lost_sweep(LOST_GROUPS, LOST_GROUPS - 1, [first, forced, case.reply(after, 20, rounds=2)])
+    case.r(ADDR_COUNT_DISCARDED)
+    case.r(ADDR_COUNT_TIMEOUT)
     return case
 
 
@@ -760,6 +822,14 @@
     case.configure(intake(1))
     case.w(ADDR_CONTROL, CONTROL_ENABLE)
 
+    # The empty slot answers with another tag, so a reply is lost before the
+    # dropped report and its flag passes to the next report written.
+    case.comment("reply lost before the clk_host reset")
+    case.setting(ADDR_TIMEOUT, LOST_TIMEOUT)
+    case.t(case.stale(11, rounds=4))
+    case.quiet()
+    case.setting(ADDR_TIMEOUT, 0x10000)
+
     # The dropped reply comes late, so the window after it overruns before
     # its report is due, and the flag passes to the next report written.
     case.comment("long clk_host reset over a whole reply and an overrun")
@@ -990,11 +1060,16 @@
         with open(path, "w") as handle:
             handle.write(case.text())
         if not args.quiet:
-            reports = [line.split() for line in case.lines if line.startswith("E ")]
-            flagged = sum(1 for words in reports if len(words) == 3 and int(words[1], 16) >> 32 & 1)
-            unknown = sum(1 for words in reports if len(words) == 4)
-            print("%-14s %6d cycles  %3d reports  %d overrun flags  %d open"
-                  % (case.name, case.cycles, len(reports), flagged, unknown))
+            reports = []
+            for line in case.lines:
+                if line.startswith("E "):
+                    words = line.split()
+                    reports.append((int(words[1], 16), int(words[3], 16) if len(words) == 4 else 0))
+            flagged = sum(1 for word, open_bits in reports if (word & ~open_bits) >> 32 & 1)
+            lost = sum(1 for word, open_bits in reports if (word & ~open_bits) >> 33 & 1)
+            unknown = sum(1 for _, open_bits in reports if open_bits)
+            print("%-14s %6d cycles  %3d reports  %d overrun flags  %d lost flags  %d open"
+                  % (case.name, case.cycles, len(reports), flagged, lost, unknown))
 
 
 if __name__ == "__main__":
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -418,7 +418,7 @@
     assert [result.overrun for result in results] == [0] * m.REPORT_SLOTS + [None]
     lines = report_lines(case)
     assert all(len(line.split()) == 3 for line in lines[:-1])
-    assert lines[-1].split()[3] == "%016x" % m.OVERRUN_SINCE_LAST
+    assert lines[-1].split()[3] == "%016x" % (m.OVERRUN_SINCE_LAST | m.LOST_SINCE_LAST)
     after, = case.t(case.reply(tag, 3, rounds=4))
     assert after.overrun == 0
 
@@ -453,6 +453,154 @@
 
 
 # ----------------------------------------------------------------------------
+# Replies lost since the last report
+# ----------------------------------------------------------------------------
+
+def test_lost_flag_register():
+    flag = m.LostFlag()
+    flag.event()
+    assert flag.store(event=True) == 1
+    assert flag.store() == 1
+    assert flag.store() == 0
+    flag.event(certain=False)
+    flag.reset()
+    assert flag.value == 0
+
+
+def test_lost_time_and_discard_go_to_the_next_report():
+    case, used = overrun_case()
+    tag = case.tag(32, used)
+    before, = case.t(case.reply(tag, 3, rounds=4))
+    case.d()
+    case.setting(m.ADDR_TIMEOUT, 400)
+    assert case.t(case.stale(3, rounds=2)) == []
+    case.setting(m.ADDR_TIMEOUT, 0x10000)
+    after, = case.t(case.reply(tag, 3, rounds=4))
+    following, = case.t(case.reply(tag, 3, rounds=4))
+    assert (before.lost, after.lost, following.lost) == (0, 1, 0)
+    assert case.engine.counters["timeout"] == 1 and case.engine.counters["discarded"] == 1
+    word0 = int(report_lines(case)[1].split()[1], 16)
+    assert word0 & m.LOST_SINCE_LAST
+
+
+def test_lost_doubt_within_the_report_bound():
+    engine = m.Engine()
+    first, second = m.JobResult(8), m.JobResult(8)
+    engine.open = [m.OpenReport(first, t0=1000)]
+    engine.lost(at=1000 + m.REPORT_BOUND)
+    assert first.lost is None and engine.lost_flag.value is None
+    engine.report_written(second, 0)
+    assert second.lost is None
+
+    # Before t0, or after the bound with margin, the order is certain
+    first, second = m.JobResult(8), m.JobResult(8)
+    engine = m.Engine()
+    engine.open = [m.OpenReport(first, t0=1000), m.OpenReport(second, t0=3000)]
+    engine.lost(at=1000 + m.REPORT_BOUND + m.TIMING_MARGIN)
+    assert first.lost == 0 and second.lost == 1 and engine.lost_flag.value == 0
+
+
+def test_lost_forced_discard_after_a_slow_reply():
+    case, used = overrun_case()
+    tag = case.tag(32, used)
+    slow, = case.t(late(case.reply(tag, 3, rounds=4)))
+    case.t(forced(case, tag, "busy"))
+    after, = case.t(case.reply(tag, 3, rounds=4))
+    assert slow.overrun == 1 and slow.lost is None and after.lost is None
+    first, second = report_lines(case)
+    assert int(first.split()[3], 16) == m.LOST_SINCE_LAST
+    assert int(second.split()[3], 16) == m.LOST_SINCE_LAST
+
+
+def test_lost_passes_a_dropped_report():
+    case, used = overrun_case()
+    tag = case.tag(32, used)
+    case.setting(m.ADDR_TIMEOUT, 400)
+    case.t(case.stale(3, rounds=4))
+    case.quiet()
+    case.setting(m.ADDR_TIMEOUT, 0x10000)
+    dropped = late(case.reply(tag, 3, rounds=4))
+    length = int((dropped.last_beat + 3000) * m.CLK_SMP_NS)
+    assert case.t(dropped, ("host", length, 100), wait=False) == []
+    case.end_host_reset()
+    after, = case.t(case.reply(tag, 3, rounds=4))
+    assert after.lost == 1
+
+
+def test_lost_cleared_by_reset_and_kept_by_track_clear():
+    case, used = overrun_case()
+    tag = case.tag(32, used)
+    case.t(late(case.reply(None, 3, rounds=4, error=1)))
+    case.t(forced(case, tag, "busy"))
+    case.d()
+    assert case.engine.lost_flag.value == 1
+    case.z("smp")
+    assert case.engine.lost_flag.value == 0
+    case.configure(gen_cases.intake(1))
+    case.w(m.ADDR_CONTROL, m.CONTROL_ENABLE)
+    after, = case.t(case.reply(tag, 3, rounds=4))
+    assert after.lost == 0
+    case.d()
+
+    case.z("smp", wait=40)
+    case.t(forced(case, tag, "disabled"))
+    case.d()
+    case.configure(gen_cases.intake(1))
+    case.w(m.ADDR_CONTROL, m.CONTROL_ENABLE)
+    after, = case.t(case.reply(tag, 3, rounds=4))
+    assert after.lost == 1
+
+
+def test_lost_unknown_behind_held_port():
+    case, used = overrun_case()
+    tag = case.tag(32, used)
+    case.hold()
+    results = []
+    for _ in range(m.REPORT_SLOTS + 1):
+        results += case.t(case.reply(tag, 3, rounds=4))
+    case.t(case.reply(None, 3, rounds=4, window=24, error=1, force=1, forced="either"))
+    case.d()
+    assert [result.lost for result in results] == [0] * m.REPORT_SLOTS + [None]
+    after, = case.t(case.reply(tag, 3, rounds=4))
+    assert after.lost == 0
+
+
+def test_overrun_sweep_fixes_the_lost_flag():
+    case, used = overrun_case()
+    case.overrun_sweep(3, 2, sweep_group(case, used))
+    words = [int(line.split()[1], 16) for line in report_lines(case)]
+    assert [(word >> 33) & 1 for word in words] == [0, 1] * 3
+
+
+def lost_group(case, used):
+    first = case.reply(case.tag(8, used), 3, rounds=2)
+    first.delay = (first.window - first.length) * first.rounds * m.ELEMENTS + 400
+    slot = case.reply(None, 3, rounds=2, window=4, error=1, force=1, forced="busy")
+    slot.delay = 400 + 200 - slot.end_cycles
+    return [first, slot, case.reply(case.tag(8, used), 3, rounds=2)]
+
+
+def test_lost_sweep_leaves_both_reports_open():
+    case, used = overrun_case()
+    case.lost_sweep(3, 2, lost_group(case, used))
+    assert case.lines.count("K 3 2") == 1
+    lines = report_lines(case)
+    assert len(lines) == 6
+    assert all(line.split()[3] == "%016x" % m.LOST_SINCE_LAST for line in lines)
+    assert [(int(line.split()[1], 16) >> 32) & 1 for line in lines] == [1, 0] * 3
+
+
+def test_lost_sweep_needs_one_forced_window():
+    case, used = overrun_case()
+    group = lost_group(case, used)
+    try:
+        case.lost_sweep(3, 2, group[:1] + group[2:])
+    except m.ModelError:
+        return
+    raise AssertionError("a lost sweep without a forced window was written")
+
+
+# ----------------------------------------------------------------------------
 # Case files
 # ----------------------------------------------------------------------------
 
diff -ruN a/tb/aosta_tle_tb.sv b/tb/aosta_tle_tb.sv
--- a/tb/aosta_tle_tb.sv
+++ b/tb/aosta_tle_tb.sv
@@ -36,6 +36,7 @@
   localparam bit [63:0] FULL_MASK   = 64'hFFFF_FFFF_FFFF_FFFF;
   localparam bit [63:0] SWEEP_MASK  = 64'h0000_0000_FFFF_FF70;
   localparam bit [63:0] OVERRUN_BIT = 64'h0000_0001_0000_0000;
+  localparam bit [63:0] LOST_BIT    = 64'h0000_0002_0000_0000;
 
   typedef enum int {READY_RANDOM, READY_HIGH, READY_HALF} ready_mode_t;
 
@@ -326,6 +327,19 @@
   int          overrun_first_to  = -1;
   int          overrun_next_from = -1;
 
+  // Lost sweep
+  int          lost_groups       = 0;
+  int          lost_group        = 0;
+  int          lost_lead         = 0;
+  int          lost_forced       = 0;
+  longint      lost_shift        = 0;
+  longint      lost_beat         = 0;
+  longint      lost_wait         = 0;
+  bit          lost_flags[$];
+  longint      lost_rises[$];
+  int          lost_first_to     = -1;
+  int          lost_next_from    = -1;
+
   // ==========================================================================
   // Run control
   // ==========================================================================
@@ -752,6 +766,10 @@
     end
 
     if (!job.error && job.stored && job.dtag == job.tag) t0_queue.push_back(smp_cycle - 1);
+    if (lost_groups > 0 && job.force_open) begin
+      lost_beat = smp_cycle - 1;
+      lost_wait = lost_beat - last;
+    end
     dec_valid = 1'b0;
     dec_bit   = 1'b0;
     dec_last  = 1'b0;
@@ -854,6 +872,10 @@
           overrun_flags.push_back(r.word0[32]);
           overrun_rises.push_back(r.rise_cycle);
         end
+        if (lost_groups > 0) begin
+          lost_flags.push_back(r.word0[33]);
+          lost_rises.push_back(r.rise_cycle);
+        end
         if (trace) $display("%s: report %016h %016h presented at %0.1f ns", now_text(), r.word0, r.word1, r.rise);
       end else if (i == expect_q.size()) begin
         break;
@@ -1278,6 +1300,7 @@
     end else if (words[0] == "T") begin
       if (!read_reply(words, line, reply)) bad_line(line, "T");
       if (overrun_groups > 0 && reply.force_open) reply.gap = forced_window_gap(reply.gap, line);
+      if (lost_groups > 0 && reply.force_open) reply.delay = lost_reply_delay(reply.delay, line);
       set_deadline(longint'(reply.window) * reply.rounds * 8 + longint'(reply.gap), text);
       run_reply(reply);
       if (overrun_groups > 0 && reply.force_open) overrun_open = last_open_cycle;
@@ -1293,6 +1316,7 @@
       set_deadline(0, text);
       drain();
       if (overrun_groups > 0) judge_overrun_group(line);
+      if (lost_groups > 0) judge_lost_group(line);
     end else if (words[0] == "H") begin
       if (words.size() != 2 || !parse_dec(words[1], n) || n < 0) bad_line(line, "H");
       hold_report_port(real'(n));
@@ -1321,6 +1345,12 @@
           lead < n - 1 || overrun_groups > 0)
         bad_line(line, "O");
       start_overrun_sweep(int'(n), int'(lead));
+    end else if (words[0] == "K") begin
+      longint lead;
+      if (words.size() != 3 || !parse_dec(words[1], n) || n < 3 || !parse_dec(words[2], lead) ||
+          lead < n - 1 || lost_groups > 0 || overrun_groups > 0)
+        bad_line(line, "K");
+      start_lost_sweep(int'(n), int'(lead));
     end else if (words[0] == "Z") begin
       if (words.size() != 4 || !domain_valid(words[1]) || !parse_dec(words[2], n) || n < 1)
         bad_line(line, "Z");
@@ -1380,8 +1410,9 @@
   // reset of clk_smp, its reads check the ring, and its shortest reply with a
   // report after it checks the engine. Word 1 is compared only in the fields
   // that do not depend on the track record, since earlier points leave the
-  // record in different states. No sweep window overruns, so word 0 is
-  // expected with overrun_since_last low, whatever the case line says.
+  // record in different states. No sweep window overruns and no sweep reply
+  // is lost, so word 0 is expected with overrun_since_last and
+  // lost_since_last low, whatever the case line says.
   function automatic void collect_sweep_traffic();
     string  commands[$];
     int     lines[$];
@@ -1415,7 +1446,7 @@
           shortest          = longint'(reply.window) * reply.rounds;
           sweep_reply       = commands[i];
           sweep_reply_line  = lines[i];
-          sweep_expect      = $sformatf("E %016h %016h", v[0] & ~OVERRUN_BIT, v[1]);
+          sweep_expect      = $sformatf("E %016h %016h", v[0] & ~(OVERRUN_BIT | LOST_BIT), v[1]);
           sweep_expect_line = lines[i + 1];
         end
       end
@@ -1622,6 +1653,93 @@
   endfunction
 
   // ==========================================================================
+  // Lost sweep
+  // ==========================================================================
+
+  // The groups after a K line, each ending in a D line, move the last beat
+  // of one discarded reply, that of the forced window, across the write of
+  // the group's first report. The first group keeps the case's delay and
+  // times that report's presentation from the beat. In the k-th later group
+  // the beat is accepted lead - k + 1 cycles before the presentation so
+  // timed. Exactly one of the group's two reports must carry the loss, the
+  // first while it is taken before the write and the next from the write
+  // cycle on.
+  function automatic void start_lost_sweep(int groups, int lead);
+    lost_groups    = groups;
+    lost_group     = 0;
+    lost_lead      = lead;
+    lost_forced    = 0;
+    lost_first_to  = -1;
+    lost_next_from = -1;
+    lost_flags.delete();
+    lost_rises.delete();
+  endfunction
+
+  function automatic int lost_reply_delay(int delay, int line);
+    longint moved;
+    lost_forced++;
+    if (lost_group == 0) return delay;
+    moved = longint'(delay) + lost_shift - longint'(lost_lead - lost_group + 1);
+    if (moved < 0) begin
+      fail($sformatf("line %0d: lost sweep cannot end the discarded reply %0d cycles before the first report",
+                     line, lost_lead - lost_group + 1));
+      return delay;
+    end
+    return int'(moved);
+  endfunction
+
+  // A beat held back by dec_ready would not move with the delay, so every
+  // later group must have its beat accepted in the cycle of its offer.
+  function automatic void judge_lost_group(int line);
+    int    lead = lost_lead - lost_group + 1;
+    string where;
+
+    if (lost_group == 0) where = "reference group";
+    else where = $sformatf("last beat %0d cycles before the first report", lead);
+
+    if (lost_forced != 1 || lost_flags.size() != 2) begin
+      fail($sformatf("line %0d: lost sweep, %s: %0d forced windows and %0d reports, expected 1 and 2",
+                     line, where, lost_forced, lost_flags.size()));
+    end else if (lost_group > 0 && lost_wait != 0) begin
+      fail($sformatf("line %0d: lost sweep, %s: the beat was accepted %0d cycles after its offer",
+                     line, where, lost_wait));
+    end else if (lost_flags[0] == lost_flags[1]) begin
+      fail($sformatf("line %0d: lost sweep, %s: word 0 bit 33 is %0b in both reports, expected 1 in exactly one",
+                     line, where, lost_flags[0]));
+    end else if (lost_group == 0) begin
+      if (!lost_flags[0])
+        fail($sformatf("line %0d: lost sweep, reference group: the reply was lost after the first report's write",
+                       line));
+      lost_shift = lost_rises[0] - (lost_beat - lost_wait);
+    end else if (lost_flags[0]) begin
+      if (lost_next_from >= 0)
+        fail($sformatf("line %0d: lost sweep, %s: the first report carries the loss after the next one did",
+                       line, where));
+      lost_first_to = lead;
+    end else if (lost_next_from < 0) begin
+      lost_next_from = lead;
+    end
+    if (trace && lost_flags.size() == 2)
+      $display("%s: lost sweep, %s: first report presented %0d cycles after the last beat, bit 33 %0b then %0b",
+               now_text(), where, lost_rises[0] - lost_beat, lost_flags[0], lost_flags[1]);
+
+    lost_group++;
+    lost_forced = 0;
+    lost_flags.delete();
+    lost_rises.delete();
+    if (lost_group < lost_groups) return;
+
+    lost_groups = 0;
+    if (lost_next_from < 0)
+      fail("lost sweep: the first report carried every loss, so no beat reached its write");
+    else if (lost_first_to < 0)
+      fail("lost sweep: the next report carried every loss, so every beat came after the write");
+    else
+      $display("lost sweep: %0d groups, the first report carries the loss of a last beat %0d or more cycles before it, the next report %0d or fewer",
+               lost_group, lost_first_to, lost_next_from);
+  endfunction
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -1655,6 +1773,9 @@
     if (overrun_groups > 0)
       fail($sformatf("overrun sweep: the case ended after %0d of its %0d groups", overrun_group,
                      overrun_groups));
+    if (lost_groups > 0)
+      fail($sformatf("lost sweep: the case ended after %0d of its %0d groups", lost_group,
+                     lost_groups));
     if (test_name == "reset_sweep") reset_sweep();
 
     set_deadline(QUIET_CYCLES, "final drain");
diff -ruN a/tests/cases/backpressure.txt b/tests/cases/backpressure.txt
--- a/tests/cases/backpressure.txt
+++ b/tests/cases/backpressure.txt
@@ -554,7 +554,7 @@
 T 4 4 34 0 0 4 82 32 c1428fcc 77 0 0 0 5 2713777318 681 415 -502 -662 897 -145 -836 -19 334 -686 862 -136 -63 787 -743 -626
 E b5c10988851a0008 0000395a395a2700
 T 5 5 38 0 0 4 82 32 ba4af106 67 0 0 0 5 1557228447 -484 165 -284 451 583 -3 343 -412 -488 -32 560 -16 -380 -335 -177 598
-E e89ff2988adcfff8 00000e9b0e9c2700 0000000100000000
+E e89ff2988adcfff8 00000e9b0e9c2700 0000000300000000
 
 # forced empty slots while the FIFO is full
 T 6 6 30 0 0 4 24 0 - 72 1 0 1 6 847219541 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
diff -ruN a/tests/cases/errors.txt b/tests/cases/errors.txt
--- a/tests/cases/errors.txt
+++ b/tests/cases/errors.txt
@@ -543,10 +543,10 @@
 
 # forced window while the buffer waits for a slow reply
 T 3 3 8 0 0 4 82 32 024122fb 1628 0 0 0 6 1596588844 189 584 652 193 294 518 408 460 533 484 -491 448 -494 465 561 254
-E 38b715211d76fffe 0000232723272701
+E 38b715211d76fffe 0000232723272701 0000000200000000
 T 4 4 20 0 0 4 20 32 c0ab9b33 79 0 0 1 6 4207189177 169 498 -115 -572 -508 -56 284 444 258 -561 36 -569 -530 239 148 -507
 T 5 5 20 0 0 4 82 32 c0ab9b33 75 0 0 0 6 1748248279 169 498 -115 -572 -508 -56 284 444 258 -561 36 -569 -530 239 148 -507
-E 0f3e4650fa4a0008 01c40e680e68270c
+E 0f3e4650fa4a0008 01c40e680e68270c 0000000200000000
 
 # reply long after its window timed out
 W 0003 00000190
@@ -555,7 +555,7 @@
 W 0003 00010000
 C 100
 T 7 7 8 0 0 4 82 32 024122fb 69 0 0 0 6 2668223312 189 584 652 193 294 518 408 460 533 484 -491 448 -494 465 561 254
-E 38b715201d7c0008 0000232723272700
+E 38b715221d7c0008 0000232723272700
 
 # reply with a stale tag
 W 0003 00000190
@@ -566,7 +566,7 @@
 
 # 128-bit reply, longer than the buffer
 T 9 9 20 0 0 4 272 128 635a0619484fd2dcf33811d9a1f9d084 69 0 0 0 5 2993034423 206 -284 -329 207 0 340 320 -145 -278 -303 -287 -249 -179 343 -45 -349
-E 034f0a50c55afff4 0000110011008001
+E 034f0a52c55afff4 0000110011008001
 
 # window shorter than its reply
 T 10 10 8 0 0 4 50 32 c0ab9b33 78 0 0 0 6 696526273 -378 365 470 -345 -166 -483 -282 445 617 -5 529 -211 -441 -379 522 -77
@@ -612,91 +612,168 @@
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081701 0000000100000000
+E 8577f95201640008 0000320832081701 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 T 14 14 8 0 0 2 50 16 1a24 42 0 0 0 3 2088367331 -696 81 -644 436 -536 -420 -410 -570 -195 -800 715 258 527 568 562 -425
 E 82e1e020abac0008 0000282928291700 0000000100000000
 T 15 15 20 0 0 2 8 0 - 1704 1 0 0 6 2790486219 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 0 0 20 0 0 2 4 0 - 41 1 0 1 5 3734274808 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 T 1 1 20 0 0 2 50 16 3ef5 45 0 0 0 6 2361049114 -121 690 -475 615 -168 -660 590 -381 583 581 -545 -530 464 -621 94 -698
-E 8577f95001640008 0000320832081700 0000000100000000
+E 8577f95201640008 0000320832081700 0000000100000000
 D
 R 000a 0000000d
 R 000b 0000000d
+
+# time-out and discard in one cycle
+W 0003 00000190
+C 100
+T 2 10 20 0 0 2 18 0 - 475 1 0 0 5 607953973 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 3 11 20 0 0 2 18 0 - 476 1 0 0 5 2029757655 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 4 12 20 0 0 2 18 0 - 477 1 0 0 4 3664319399 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+W 0003 00010000
+C 100
+
+# reply lost in the cycle of a report write
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2251befff8 00002e8b2e8b0f01
+D
+K 10 9
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f01 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+T 5 5 8 0 0 2 34 8 2a 464 0 0 0 4 1031994607 141 -687 265 -731 537 419 1 702 -696 439 459 -606 763 138 554 -435
+E 0e46ec2151befff8 00002e8b2e8b0f00 0000000200000000
+T 6 6 20 0 0 2 4 0 - 376 1 0 1 5 4183466087 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+T 7 7 20 0 0 2 34 8 be 37 0 0 0 3 3926753272 -299 -634 499 -596 -293 614 -502 -492 772 -287 -729 -215 562 -534 576 -405
+E c2230350c5b00008 000038b438b40f00 0000000200000000
+D
+R 000a 0000001a
+R 000e 00000003
diff -ruN a/tests/cases/reset_host.txt b/tests/cases/reset_host.txt
--- a/tests/cases/reset_host.txt
+++ b/tests/cases/reset_host.txt
@@ -557,18 +557,26 @@
 W 0002 00000001
 W 0001 00000001
 
+# reply lost before the clk_host reset
+W 0003 00000190
+C 100
+T 2 10 11 0 0 4 18 0 - 79 1 0 0 5 620329538 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+C 2312
+W 0003 00010000
+C 100
+
 # long clk_host reset over a whole reply and an overrun
 Z host 86962 100
-T 2 2 11 0 0 4 82 32 375edb08 1628 0 0 0 5 620329538 853 199 -477 -826 973 -43 711 -546 -651 802 -407 -736 -814 -313 367 832
-T 3 3 11 0 0 4 20 32 bbbf56bf 75 0 0 1 3 3631468265 -306 226 278 307 -390 -164 -352 -166 292 341 -346 -118 -364 -106 -61 390
+T 3 3 11 0 0 4 82 32 375edb08 1628 0 0 0 3 3631468265 853 199 -477 -826 973 -43 711 -546 -651 802 -407 -736 -814 -313 367 832
+T 4 4 11 0 0 4 20 32 bbbf56bf 69 0 0 1 6 3972901071 -306 226 278 307 -390 -164 -352 -166 292 341 -346 -118 -364 -106 -61 390
 C 4699
-T 4 4 6 0 0 4 82 32 bbbf56bf 69 0 0 0 6 3972901071 -378 -42 -3 415 -176 -385 -146 -361 -15 449 -174 -321 -194 -325 -309 246
-E d74711190f8afff8 000037b437b42701
+T 5 5 6 0 0 4 82 32 bbbf56bf 67 0 0 0 4 239176455 -378 -42 -3 415 -176 -385 -146 -361 -15 449 -174 -321 -194 -325 -309 246
+E d747111b0f88fff8 000037b437b42701
 D
 R 000c 00000001
 R 000d 00000001
 
 # the dropped reply still updated its track
-T 5 5 1 0 0 4 82 32 375edb08 67 0 0 0 4 239176455 232 845 491 -818 508 830 821 361 -1017 -179 450 -711 -113 -865 -548 726
-E ec92080462acfffe 01fd31093109270c
+T 6 6 1 0 0 4 82 32 375edb08 67 0 0 0 5 784160040 232 845 491 -818 508 830 821 361 -1017 -179 450 -711 -113 -865 -548 726
+E ec92080462aafff8 01fe31093109270c
 D
diff -ruN a/tests/cases/reset_smp.txt b/tests/cases/reset_smp.txt
--- a/tests/cases/reset_smp.txt
+++ b/tests/cases/reset_smp.txt
@@ -570,7 +570,7 @@
 W 0004 00001860
 W 0001 00000001
 T 5 5 7 0 0 4 82 32 830b8c89 75 0 0 0 5 2629329507 172 -457 -526 -276 162 -518 -273 -550 109 554 158 -459 -591 239 -51 574
-E 05faf91d6b140008 0000080108012701
+E 05faf91f6b140008 0000080108012701
 D
 
 # reset in mid-reply
@@ -585,7 +585,7 @@
 W 0004 00001860
 W 0001 00000001
 T 7 7 7 0 0 4 82 32 fb79df2a 65 0 0 0 3 2650185182 781 428 -813 714 618 772 -1047 -394 -677 -776 30 -885 1043 -511 -253 1018
-E af9d0e1c911c0008 00002a4f2a4f2701 0000000100000000
+E af9d0e1e911c0008 00002a4f2a4f2701 0000000100000000
 T 8 8 7 0 0 4 82 32 830b8c89 66 0 0 0 3 66398038 172 -457 -526 -276 162 -518 -273 -550 109 554 158 -459 -591 239 -51 574
 E 05faf91c6b16fff8 0000080108012701
 D
diff -ruN a/tests/cases/reset_sweep.txt b/tests/cases/reset_sweep.txt
--- a/tests/cases/reset_sweep.txt
+++ b/tests/cases/reset_sweep.txt
@@ -584,5 +584,5 @@
 W 0004 00002070
 W 0001 00000001
 T 6 6 23 0 0 4 50 16 a70d 75 0 0 0 6 154632831 -278 -218 -224 297 -17 -310 287 -64 -329 -20 188 -237 313 -103 -203 -296
-E ae980a5c2b18ff66 000038f738f71701 0000000100000000
+E ae980a5e2b18ff66 000038f738f71701 0000000100000000
 D
