diff -ruN -x cases -x __pycache__ eco1/design.json eco2/design.json
--- eco1/design.json	2026-12-26 16:19:35.905010086 +0000
+++ eco2/design.json	2026-12-26 16:52:06.660653627 +0000
@@ -65,16 +65,16 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=smoke,shared_tone +seed=1",
-      "+test=offsets +seed=1",
-      "+test=reuse +seed=1",
+      "+test=offsets,hold_equal +seed=1",
+      "+test=reuse,hold_reactivate +seed=1",
       "+test=saturated,zero_order +seed=1",
       "+test=absent,tone_chains +seed=1",
-      "+test=weak128 +seed=1",
-      "+test=nco375 +seed=1",
+      "+test=weak128,hold_freeze +seed=1",
+      "+test=nco375,hold_midway +seed=1",
       "+test=backpressure +seed=1",
       "+test=resets,reset_flush +seed=1",
       "+test=phases,cancel_race +seed=1",
-      "+test=registers +seed=1"
+      "+test=registers,hold_registers +seed=1"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN -x cases -x __pycache__ eco1/model/gen_cases.py eco2/model/gen_cases.py
--- eco1/model/gen_cases.py	2026-12-26 15:42:56.169317000 +0000
+++ eco2/model/gen_cases.py	2026-12-26 16:52:01.526600529 +0000
@@ -3,6 +3,7 @@
 # gen_cases.py : testbench stimulus and expected packets
 # ============================================================================
 import argparse
+import functools
 import math
 import os
 import sys
@@ -126,10 +127,13 @@
 # ----------------------------------------------------------------------------
 class Case:
     siso_count = 1
+    options = {}
 
     def __init__(self, name, **options):
         self.name = name
         options.setdefault("siso_count", Case.siso_count)
+        for key, value in Case.options.items():
+            options.setdefault(key, value)
         self.model = model.NpuschRx(**options)
         self.records = []
         self.allocations = []
@@ -187,14 +191,18 @@
                    expect=model.OKAY)
         self.allocations.append(allocation)
 
-    def play(self, allocations, first_slot=0, events=None, stale=()):
-        # Slots are interleaved symbol by symbol and aligned to end together
+    def play(self, allocations, first_slot=0, events=None, stale=(), actions=None):
+        # Slots are interleaved symbol by symbol and aligned to end together.
+        # Actions are keyed by (round from the first, position) and run ahead of that symbol.
         events = events or {}
+        actions = actions or {}
         rounds = max(a.total_slots for a in allocations)
         for r in range(rounds):
             if r - rounds in events:
                 events[r - rounds]()
             for position in range(7):
+                if (r, position) in actions:
+                    actions[r, position]()
                 for allocation in allocations:
                     s = r - (rounds - allocation.total_slots)
                     if s < 0:
@@ -615,6 +623,343 @@
     return case
 
 
+# ----------------------------------------------------------------------------
+# Integrator hold
+# ----------------------------------------------------------------------------
+# A loop update comes some tens of cycles after its DMRS RE is taken. Reads
+# of the loop state and threshold writes inside an allocation wait this long
+# first, so that no update falls between a write's data beat and its response.
+LOOP_SETTLE = 512
+
+
+def loop_control(threshold):
+    return model.RESET_LOOP_CONTROL | (threshold << 12)
+
+
+def stepping_a(case_function):
+    options = Case.options
+    Case.options = {"integrator_hold": False}
+    try:
+        return case_function()
+    finally:
+        Case.options = options
+
+
+def check_differs_from_stepping_a(case, case_function):
+    base = stepping_a(case_function)
+    if base.stimulus_text() == case.stimulus_text() and base.packets_text() == case.packets_text():
+        raise AssertionError(f"{case.name}: stepping A expects the same reads and packets")
+
+
+def holding():
+    return Case.options.get("integrator_hold", True)
+
+
+FREQUENCY_RAIL = 32767
+
+
+def check_judged_holds(name, trace, allocation):
+    # A held slot is judged where the status is read right after its DMRS.
+    # Only a slot whose integrator step is not zero, with F off its rails,
+    # reads differently when it updates instead of holding.
+    states = trace.states[allocation.index]
+    steps = trace.steps[allocation.index]
+    judged = []
+    for slot in sorted(trace.read_slots):
+        correlation, frequency = states[slot]
+        if slot == 0 or correlation >= trace.thresholds[slot]:
+            continue
+        if frequency != states[slot - 1][1]:
+            raise AssertionError(f"{name}: slot {slot} is below the threshold and not held")
+        if steps[slot] != 0 and abs(frequency) < FREQUENCY_RAIL:
+            judged.append(slot)
+    if not judged:
+        raise AssertionError(f"{name}: no judged slot of allocation {allocation.index} holds "
+                             f"with a non-zero integrator step and F off its rails")
+    return judged
+
+
+class LoopTrace:
+    # Loop state of each allocation after every DMRS, and settled status reads
+    def __init__(self, case, allocations, read_slots=(), before=None):
+        self.case = case
+        self.allocations = allocations
+        self.read_slots = set(read_slots)
+        self.before = before or {}
+        self.states = {allocation.index: {} for allocation in allocations}
+        self.steps = {allocation.index: {} for allocation in allocations}
+        self.thresholds = {}
+        self.reads = []
+
+    def after_dmrs(self, slot):
+        for allocation in self.allocations:
+            state = self.case.model.allocations[allocation.index]
+            self.states[allocation.index][slot] = (state.correlation, state.frequency)
+            self.steps[allocation.index][slot] = state.frequency_step
+        self.thresholds[slot] = self.case.model.hold_threshold
+        if slot in self.read_slots:
+            self.case.idle(LOOP_SETTLE)
+            self.reads.append([self.case.read(descriptor_address(allocation.index, model.DESC_STATUS))
+                               for allocation in self.allocations])
+
+    def actions(self):
+        first = self.allocations[0]
+        dmrs = 4 if first.scs else 3
+        actions = {(slot, dmrs + 1): functools.partial(self.after_dmrs, slot)
+                   for slot in range(first.total_slots)}
+        for slot, action in self.before.items():
+            actions[slot, dmrs] = action
+        return actions
+
+
+def fading_allocation(index, strong_slots, **options):
+    # Strong slots first, then the same transmission 14 dB weaker
+    strong = Allocation(index, amplitude=1400.0, **options)
+    weak = Allocation(index, amplitude=280.0, **options)
+    strong.received = strong.received[:strong_slots] + weak.received[strong_slots:]
+    return strong
+
+
+def case_hold_registers():
+    case = Case("hold_registers")
+    case.read(model.REG_LOOP_CONTROL)
+    for data, strobe in [(0x003FF253, 0xF), (0xFFFFFFFF, 0xF), (0x00000000, 0xF),
+                         (0xFFFFFFFF, 0x4), (0x0000A500, 0x2), (0x00000053, 0x1),
+                         (0xFF000000, 0x8), (0x00123400, 0x6), (0xFFC00000, 0xC),
+                         (0x00155253, 0xF), (0x003FF253, 0xF)]:
+        case.write(model.REG_LOOP_CONTROL, data, strobe, expect=model.OKAY)
+        case.read(model.REG_LOOP_CONTROL)
+    case.read(model.REG_CONTROL)
+    case.read(model.REG_ABSENT_MIN)
+    case.end()
+    return case
+
+
+HOLD_FREEZE_THRESHOLD = 64
+
+
+def case_hold_freeze():
+    case = Case("hold_freeze")
+    case.write(model.REG_LOOP_CONTROL, loop_control(HOLD_FREEZE_THRESHOLD), expect=model.OKAY)
+    strong_slots = 24
+    fading = fading_allocation(0, strong_slots, block_size=40, slots=12, repetitions=3, seed=1100,
+                               carrier=0, tone=9, frequency=70.0, noise=60.0, input_shift=8)
+    steady = Allocation(1, 40, 12, seed=1101, repetitions=3, carrier=2, tone=30, frequency=-50.0,
+                        noise=60.0)
+    for allocation in (fading, steady):
+        case.program(allocation)
+
+    # Status read along the fade while both allocations keep receiving
+    read_slots = [strong_slots + offset for offset in (0, 4, 10, 16, 23)]
+    trace = LoopTrace(case, [fading, steady], read_slots)
+    case.play([fading, steady], actions=trace.actions())
+    case.wait(2)
+    case.settle()
+    for allocation in (fading, steady):
+        case.read(descriptor_address(allocation.index, model.DESC_STATUS))
+        case.read(descriptor_address(allocation.index, model.DESC_COUNT))
+    case.final_checks()
+    case.end()
+    if not holding():
+        return case
+
+    states = trace.states[0]
+    strong = [states[slot][0] for slot in range(1, strong_slots)]
+    weak = [states[slot][0] for slot in range(strong_slots, fading.total_slots)]
+    if min(strong) < HOLD_FREEZE_THRESHOLD or max(weak) >= HOLD_FREEZE_THRESHOLD:
+        raise AssertionError("hold_freeze: the threshold does not separate the strong and weak slots")
+    frozen = states[strong_slots - 1][1] & 0xFFFF
+    if frozen == 0 or any(fading_status >> 16 != frozen for fading_status, _ in trace.reads):
+        raise AssertionError("hold_freeze: FREQUENCY of the fading allocation is not frozen")
+    if len({steady_status >> 16 for _, steady_status in trace.reads}) < 2:
+        raise AssertionError("hold_freeze: FREQUENCY of the steady allocation does not move")
+    check_judged_holds("hold_freeze", trace, fading)
+    check_differs_from_stepping_a(case, case_hold_freeze)
+    return case
+
+
+HOLD_MIDWAY_THRESHOLD = 512
+
+
+def case_hold_midway():
+    case = Case("hold_midway")
+    allocation = Allocation(0, 104, 32, seed=1200, carrier=3, tone=17, frequency=-80.0,
+                            amplitude=2000.0, gains=np.exp(1j * np.array([0.4, 2.0, 3.1, 4.7])),
+                            noise=100.0)
+    case.program(allocation)
+    write_slot = 12
+
+    # The write lands just ahead of a DMRS, whose update is the first one held
+    def write_threshold():
+        case.idle(LOOP_SETTLE)
+        case.read(descriptor_address(0, model.DESC_STATUS))
+        case.write(model.REG_LOOP_CONTROL, loop_control(HOLD_MIDWAY_THRESHOLD), expect=model.OKAY)
+
+    trace = LoopTrace(case, [allocation], [write_slot, write_slot + 3, write_slot + 8,
+                                           allocation.total_slots - 1], {write_slot: write_threshold})
+    case.trace = trace
+    case.play([allocation], actions=trace.actions())
+    case.wait(1)
+    case.settle()
+    case.read(descriptor_address(0, model.DESC_STATUS))
+    case.read(model.REG_LOOP_CONTROL)
+    case.write(model.REG_LOOP_CONTROL, model.RESET_LOOP_CONTROL, expect=model.OKAY)
+    case.final_checks()
+    case.end()
+    if not holding():
+        return case
+
+    states = trace.states[0]
+    before = [states[slot] for slot in range(1, write_slot)]
+    after = [states[slot] for slot in range(write_slot, allocation.total_slots)]
+    if max(correlation for correlation, _ in before + after) >= HOLD_MIDWAY_THRESHOLD:
+        raise AssertionError("hold_midway: a correlation reaches the threshold")
+    if len({frequency for _, frequency in before}) < 4:
+        raise AssertionError("hold_midway: the loop does not move before the write")
+    if {frequency for _, frequency in after} != {before[-1][1]}:
+        raise AssertionError("hold_midway: FREQUENCY moves after the write")
+    check_judged_holds("hold_midway", trace, allocation)
+
+    # Stepping A must read another FREQUENCY at every settled read after the write
+    free = stepping_a(case_hold_midway)
+    if any(status[0] >> 16 == before[-1][1] & 0xFFFF for status in free.trace.reads):
+        raise AssertionError("hold_midway: a read after the write cannot tell a held FREQUENCY")
+    check_differs_from_stepping_a(case, case_hold_midway)
+    return case
+
+
+def case_hold_equal():
+    allocation = Allocation(0, 104, 40, seed=1300, carrier=1, tone=40, frequency=40.0, noise=250.0)
+
+    # The equal slot is found on the loop's own course with no hold
+    probe = Case("hold_equal probe")
+    probe.program(allocation)
+    probe_trace = LoopTrace(probe, [allocation])
+    probe.play([allocation], actions=probe_trace.actions())
+    course = probe_trace.states[0]
+    last = allocation.total_slots - 1
+    steps = probe_trace.steps[0]
+    for equal_slot in range(12, last - 8):
+        threshold, frequency = course[equal_slot]
+        below = sum(course[slot][0] < threshold for slot in range(equal_slot + 1, last + 1))
+        if (frequency != course[equal_slot - 1][1] and below >= 4
+                and course[equal_slot + 1][0] < threshold and steps[equal_slot + 1] != 0):
+            break
+    else:
+        raise AssertionError("hold_equal: no slot whose correlation can serve as the threshold")
+
+    case = Case("hold_equal")
+    case.program(allocation)
+
+    def write_threshold():
+        case.idle(LOOP_SETTLE)
+        case.write(model.REG_LOOP_CONTROL, loop_control(threshold), expect=model.OKAY)
+
+    trace = LoopTrace(case, [allocation], [equal_slot, equal_slot + 1, last],
+                      {equal_slot: write_threshold})
+    case.play([allocation], actions=trace.actions())
+    case.read(model.REG_LOOP_CONTROL)
+    case.wait(1)
+    case.settle()
+    case.read(descriptor_address(0, model.DESC_STATUS))
+    case.write(model.REG_LOOP_CONTROL, model.RESET_LOOP_CONTROL, expect=model.OKAY)
+    case.final_checks()
+    case.end()
+    if not holding():
+        return case
+
+    states = trace.states[0]
+    if states[equal_slot] != course[equal_slot] or trace.reads[0][0] & 0x3FF != threshold:
+        raise AssertionError("hold_equal: the slot at the threshold is held")
+    if not any(states[slot][0] < threshold for slot in range(equal_slot + 1, last + 1)):
+        raise AssertionError("hold_equal: no later slot is held")
+    if trace.steps[0][equal_slot] == 0 or abs(states[equal_slot - 1][1]) >= FREQUENCY_RAIL:
+        raise AssertionError("hold_equal: the slot at the threshold would read the same if held")
+    check_judged_holds("hold_equal", trace, allocation)
+    check_differs_from_stepping_a(case, case_hold_equal)
+    return case
+
+
+HOLD_THRESHOLD_MAX = 1023
+STALE_FREQUENCY    = 100
+
+
+def case_hold_reactivate():
+    case = Case("hold_reactivate")
+    first = [Allocation(0, 40, 12, seed=1400, repetitions=1, carrier=0, tone=20, frequency=120.0,
+                        noise=60.0),
+             Allocation(1, 40, 12, seed=1401, repetitions=1, carrier=2, tone=21, frequency=-150.0,
+                        noise=60.0)]
+    for allocation in first:
+        case.program(allocation)
+
+    # Allocation 1 is cancelled once its loop has settled
+    cancelled = {}
+
+    def cancel():
+        case.idle(LOOP_SETTLE)
+        cancelled["status"] = case.read(descriptor_address(1, model.DESC_STATUS))
+        case.write(descriptor_address(1, model.DESC_CTRL), first[1].control() & ~1, expect=model.OKAY)
+        case.allocations.remove(first[1])
+        case.idle(16)
+
+    case.play(first, events={-6: cancel})
+    case.wait(1)
+    case.poll(model.REG_REGION_FREE, 0x3, 0x3)
+    case.settle()
+    completed = case.read(descriptor_address(0, model.DESC_STATUS))
+
+    # Both descriptors again, each left with a stale F, under the highest threshold
+    case.write(model.REG_LOOP_CONTROL, loop_control(HOLD_THRESHOLD_MAX), expect=model.OKAY)
+    case.read(model.REG_LOOP_CONTROL)
+    second = [Allocation(0, 40, 12, seed=1402, repetitions=1, carrier=0, tone=20, frequency=40.0,
+                         noise=60.0),
+              Allocation(1, 40, 12, seed=1403, repetitions=1, carrier=2, tone=21, frequency=-40.0,
+                         noise=60.0)]
+    for allocation in second:
+        case.program(allocation)
+        case.read(descriptor_address(allocation.index, model.DESC_STATUS))
+
+    last = second[0].total_slots - 1
+    trace = LoopTrace(case, second, [0, 1, 2, 9, last])
+    case.trace = trace
+    case.play(second, actions=trace.actions())
+    case.wait(3)
+    case.settle()
+    for allocation in second:
+        case.read(descriptor_address(allocation.index, model.DESC_STATUS))
+        case.read(descriptor_address(allocation.index, model.DESC_COUNT))
+    case.read(model.REG_DROP_COUNT)
+    case.write(model.REG_LOOP_CONTROL, model.RESET_LOOP_CONTROL, expect=model.OKAY)
+    case.final_checks()
+    case.end()
+    if not holding():
+        return case
+
+    for status in (completed, cancelled["status"]):
+        if abs(model.signed(status >> 16, 16)) < STALE_FREQUENCY:
+            raise AssertionError("hold_reactivate: a first allocation leaves FREQUENCY near zero")
+    for position, allocation in enumerate(second):
+        states = trace.states[allocation.index]
+        if states[0] != (0, 0) or trace.reads[0][position] >> 16 or trace.reads[0][position] & 0x3FF:
+            raise AssertionError("hold_reactivate: slot 0 of the second allocation leaves a status")
+        if any(states[slot][0] >= HOLD_THRESHOLD_MAX for slot in range(1, last + 1)):
+            raise AssertionError("hold_reactivate: a correlation reaches the threshold")
+        if any(states[slot][1] for slot in range(last + 1)):
+            raise AssertionError("hold_reactivate: FREQUENCY moves under the threshold")
+        if not trace.reads[1][position] & 0x3FF:
+            raise AssertionError("hold_reactivate: CORRELATION reads zero after the second DMRS")
+        check_judged_holds("hold_reactivate", trace, allocation)
+
+    # Stepping A would move both frequency words
+    free = stepping_a(case_hold_reactivate)
+    for position in range(len(second)):
+        if not any(status[position] >> 16 for status in free.trace.reads[1:]):
+            raise AssertionError("hold_reactivate: stepping A reads the same FREQUENCY")
+    check_differs_from_stepping_a(case, case_hold_reactivate)
+    return case
+
+
 CASES = {
     "smoke":        case_smoke,
     "workload":     case_workload,
@@ -626,6 +971,11 @@
     "nco375":       case_nco375,
     "backpressure": case_backpressure,
     "registers":    case_registers,
+    "hold_registers": case_hold_registers,
+    "hold_freeze":  case_hold_freeze,
+    "hold_midway":  case_hold_midway,
+    "hold_equal":   case_hold_equal,
+    "hold_reactivate": case_hold_reactivate,
 }
 
 
diff -ruN -x cases -x __pycache__ eco1/model/npusch_model.py eco2/model/npusch_model.py
--- eco1/model/npusch_model.py	2026-12-26 16:52:01.295501537 +0000
+++ eco2/model/npusch_model.py	2026-12-26 16:52:01.534520149 +0000
@@ -38,7 +38,8 @@
 RESET_ABSENT_MIN   = 0x00000100
 
 CONTROL_MASK      = 0x0000001F
-LOOP_CONTROL_MASK = 0x00000FFF
+LOOP_CONTROL_MASK = 0x003FFFFF
+BASE_LOOP_MASK    = 0x00000FFF
 ABSENT_MIN_MASK   = 0x0000FFFF
 
 DESC_WRITE_MASK = {
@@ -498,6 +499,7 @@
         self.stale = 0
         self.correlation = 0
         self.frequency = 0
+        self.frequency_step = 0
         self.theta = 0
         self.average = [(0, 0)] * ANTENNAS
         self.previous = [(0, 0)] * ANTENNAS
@@ -509,11 +511,13 @@
 # Receiver
 # ----------------------------------------------------------------------------
 class NpuschRx:
-    def __init__(self, siso_count=4, rounding=True, symbol_phase=True, metric_bits=None):
+    def __init__(self, siso_count=4, rounding=True, symbol_phase=True, metric_bits=None,
+                 integrator_hold=True):
         self.siso_count = siso_count
         self.rounding = rounding
         self.symbol_phase = symbol_phase
         self.metric_bits = metric_bits
+        self.loop_mask = LOOP_CONTROL_MASK if integrator_hold else BASE_LOOP_MASK
         self.allocations = [Allocation(n) for n in range(ALLOCATIONS)]
         self.control = RESET_CONTROL
         self.loop_control = RESET_LOOP_CONTROL
@@ -567,6 +571,10 @@
     def avg_shift(self):
         return (self.loop_control >> 8) & 0xF
 
+    @property
+    def hold_threshold(self):
+        return (self.loop_control >> 12) & 0x3FF
+
     # ------------------------------------------------------------------
     # Register access
     # ------------------------------------------------------------------
@@ -622,7 +630,7 @@
         if address == REG_CONTROL:
             self.control = self.merge(self.control, data, strobe)[0] & CONTROL_MASK
         elif address == REG_LOOP_CONTROL:
-            self.loop_control = self.merge(self.loop_control, data, strobe)[0] & LOOP_CONTROL_MASK
+            self.loop_control = self.merge(self.loop_control, data, strobe)[0] & self.loop_mask
         elif address == REG_ABSENT_MIN:
             self.absent_min = self.merge(self.absent_min, data, strobe)[0] & ABSENT_MIN_MASK
         elif address == REG_DROP_COUNT:
@@ -705,6 +713,7 @@
             allocation.average = list(derotated)
             allocation.previous = list(derotated)
             allocation.frequency = 0
+            allocation.frequency_step = 0
             allocation.theta = 0
             base = 0
         else:
@@ -717,8 +726,10 @@
             error, magnitude = cordic_vector(sra(cr, 12), sra(ci, 12))
             allocation.correlation = min(1023, sra(magnitude, 5))
 
-            # second-order loop
-            allocation.frequency = sat(allocation.frequency + sra(error, self.ki_shift), 32767)
+            # second-order loop, whose integrator holds on a weak slot
+            allocation.frequency_step = sra(error, self.ki_shift)
+            if allocation.correlation >= self.hold_threshold:
+                allocation.frequency = sat(allocation.frequency + allocation.frequency_step, 32767)
             base = allocation.theta
             allocation.theta = wrap16(base + 7 * allocation.frequency + sra(error, self.kp_shift))
 
diff -ruN -x cases -x __pycache__ eco1/tb/npusch_rx_tb.sv eco2/tb/npusch_rx_tb.sv
--- eco1/tb/npusch_rx_tb.sv	2026-12-26 16:19:35.586969408 +0000
+++ eco2/tb/npusch_rx_tb.sv	2026-12-26 16:52:06.661601184 +0000
@@ -2320,6 +2320,40 @@
   endtask
 
   // ==========================================================================
+  // Test: hold_registers
+  // ==========================================================================
+  localparam logic [31:0] HOLD_THRESHOLD_MASK = 32'h003F_F000;
+  localparam logic [31:0] LOOP_CONTROL_RESET  = 32'h0000_0253;
+
+  // HOLD_THRESHOLD is a register field, so the core reset keeps it and the
+  // register reset clears it
+  task automatic test_hold_registers();
+    logic [31:0] written;
+    if (!load_case("hold_registers"))
+      return;
+    play_case("hold_registers");
+    read_value(REG_LOOP_CONTROL, written);
+    if ((written & HOLD_THRESHOLD_MASK) == 0)
+      report_error("hold_registers: the case leaves HOLD_THRESHOLD at zero");
+
+    $display("%0.1f ns: core reset with HOLD_THRESHOLD set", $realtime);
+    rst_n = 1'b0;
+    poll(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 64, "hold_registers: CORE_RESET set");
+    read_expect(REG_LOOP_CONTROL, written, 32'hFFFF_FFFF);
+    #(CORE_RESET_MIN * period_ns);
+    rst_n = 1'b1;
+    poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, DRAIN_TIMEOUT, "hold_registers: CORE_RESET clear");
+    read_expect(REG_LOOP_CONTROL, written, 32'hFFFF_FFFF);
+
+    $display("%0.1f ns: register reset with HOLD_THRESHOLD set", $realtime);
+    assert_resets(RESET_REGISTER);
+    #(CORE_RESET_MIN * period_ns);
+    release_resets(RESET_REGISTER);
+    wait_register_release();
+    read_expect(REG_LOOP_CONTROL, LOOP_CONTROL_RESET, 32'hFFFF_FFFF);
+  endtask
+
+  // ==========================================================================
   // Test list
   // ==========================================================================
   // A case after the first starts as at time zero. Both resets are asserted
@@ -2415,6 +2449,7 @@
       "reset_flush": test_reset_flush();
       "phases": test_phases();
       "registers": test_registers();
+      "hold_registers": test_hold_registers();
       "zero_order": test_zero_order();
       "shared_tone": test_shared_tone();
       default: begin
diff -ruN -x cases -x __pycache__ eco1/tests/model/test_model.py eco2/tests/model/test_model.py
--- eco1/tests/model/test_model.py	2026-12-26 16:52:01.308011145 +0000
+++ eco2/tests/model/test_model.py	2026-12-26 16:52:01.548422898 +0000
@@ -207,6 +207,144 @@
 
 
 # ----------------------------------------------------------------------------
+# Integrator hold
+# ----------------------------------------------------------------------------
+def hold_control(threshold):
+    return model.RESET_LOOP_CONTROL | (threshold << 12)
+
+
+def test_hold_threshold_field():
+    receiver = model.NpuschRx()
+    assert receiver.read(model.REG_LOOP_CONTROL) == 0x00000253
+    assert receiver.hold_threshold == 0
+    receiver.write(model.REG_LOOP_CONTROL, 0x003FF253)
+    assert receiver.read(model.REG_LOOP_CONTROL) == 0x003FF253
+    assert receiver.hold_threshold == 0x3FF
+    receiver.write(model.REG_LOOP_CONTROL, 0xFFFFFFFF)
+    assert receiver.read(model.REG_LOOP_CONTROL) == 0x003FFFFF
+    receiver.write(model.REG_LOOP_CONTROL, 0x00000000, 0x4)
+    assert receiver.read(model.REG_LOOP_CONTROL) == 0x0000FFFF
+    receiver.write(model.REG_LOOP_CONTROL, 0x00125A00, 0x6)
+    assert receiver.read(model.REG_LOOP_CONTROL) == 0x00125AFF
+    assert receiver.hold_threshold == 0x125
+    receiver.core_reset()
+    assert receiver.read(model.REG_LOOP_CONTROL) == 0x00125AFF
+    receiver.register_reset()
+    assert receiver.read(model.REG_LOOP_CONTROL) == 0x00000253
+
+    # Stepping A keeps the bits reserved
+    base = model.NpuschRx(integrator_hold=False)
+    base.write(model.REG_LOOP_CONTROL, 0xFFFFFFFF)
+    assert base.read(model.REG_LOOP_CONTROL) == 0x00000FFF
+
+
+def hold_allocation():
+    return Allocation(0, 104, 32, seed=41, frequency=90.0, amplitude=700.0, noise=200.0)
+
+
+def loop_course(allocation, thresholds=None):
+    # A threshold keyed by slot is written just ahead of that slot's DMRS
+    thresholds = thresholds or {}
+    case = Case("hold")
+    case.program(allocation)
+    receiver = case.model
+    state = receiver.allocations[allocation.index]
+    dmrs = 4 if allocation.scs else 3
+    course = []
+    for slot in range(allocation.total_slots):
+        for position in range(7):
+            samples = allocation.received[slot][position]
+            if position == dmrs:
+                if slot in thresholds:
+                    receiver.write(model.REG_LOOP_CONTROL, hold_control(thresholds[slot]))
+                before = {"theta": state.theta, "frequency": state.frequency,
+                          "previous": list(state.previous), "samples": samples,
+                          "threshold": receiver.hold_threshold}
+            case.resource_element(samples, allocation.carrier, allocation.tone,
+                                  ((slot % 32) << 3) | position)
+            if position == dmrs:
+                course.append(dict(before, correlation=state.correlation, next_theta=state.theta,
+                                   next_frequency=state.frequency,
+                                   handed=state.slot_parameters["frequency"]))
+    receiver.flush()
+    return course, receiver
+
+
+def loop_terms(allocation, slot, step):
+    # Steps 1 to 5 of the DMRS processing, from the state ahead of the slot
+    sigma = model.dmrs_sequence_bit(slot) ^ ((allocation.cover >> (slot % 16)) & 1)
+    sign = 1 - 2 * sigma
+    cr = 0
+    ci = 0
+    for (i, q), (pr, pi) in zip(step["samples"], step["previous"]):
+        gr, gi = model.rotate(sign * (i + q), sign * (q - i), step["theta"])
+        cr += gr * pr + gi * pi
+        ci += gi * pr - gr * pi
+    error, magnitude = model.cordic_vector(model.sra(cr, 12), model.sra(ci, 12))
+    return error, min(1023, model.sra(magnitude, 5))
+
+
+def test_hold_follows_the_loop_equations():
+    allocation = hold_allocation()
+    free, _ = loop_course(allocation)
+    threshold = sorted(step["correlation"] for step in free[1:])[len(free) // 2]
+    held, receiver = loop_course(allocation, {0: threshold})
+    holds = 0
+    for slot, step in enumerate(held[1:], start=1):
+        error, correlation = loop_terms(allocation, slot, step)
+        assert step["correlation"] == correlation
+        if correlation < threshold:
+            holds += 1
+            frequency = step["frequency"]
+        else:
+            frequency = model.sat(step["frequency"] + model.sra(error, receiver.ki_shift), 32767)
+        theta = model.wrap16(step["theta"] + 7 * frequency + model.sra(error, receiver.kp_shift))
+        assert (step["next_frequency"], step["next_theta"]) == (frequency, theta)
+        assert step["handed"] == frequency
+    assert 4 <= holds <= allocation.total_slots - 4
+    assert receiver.read(descriptor_address(0, model.DESC_STATUS)) >> 16 == held[-1]["next_frequency"] & 0xFFFF
+
+
+def test_correlation_equal_to_threshold_does_not_hold():
+    allocation = hold_allocation()
+    free, _ = loop_course(allocation)
+    slot = next(s for s in range(8, allocation.total_slots)
+                if free[s]["next_frequency"] != free[s]["frequency"])
+    correlation = free[slot]["correlation"]
+
+    equal, _ = loop_course(allocation, {slot: correlation})
+    assert equal[slot]["next_frequency"] == free[slot]["next_frequency"]
+    above, _ = loop_course(allocation, {slot: correlation + 1})
+    assert above[slot]["next_frequency"] == free[slot]["frequency"]
+    assert above[slot]["correlation"] == correlation
+
+
+def test_threshold_applies_from_the_slot_after_its_write():
+    allocation = hold_allocation()
+    free, _ = loop_course(allocation)
+    held, _ = loop_course(allocation, {12: 1023})
+    assert held[:12] == free[:12]
+    assert {step["next_frequency"] for step in held[12:]} == {free[11]["next_frequency"]}
+    assert [step["correlation"] for step in held[12:]] != [0] * 20
+
+
+def test_slot_zero_ignores_threshold():
+    allocation = hold_allocation()
+    held, _ = loop_course(allocation, {0: 1023})
+    assert (held[0]["next_theta"], held[0]["next_frequency"]) == (0, 0)
+    assert {step["next_frequency"] for step in held} == {0}
+    assert len({step["next_theta"] for step in held}) > 8
+
+
+@pytest.mark.parametrize("name", ["smoke", "offsets", "nco375", "backpressure", "absent"])
+def test_zero_threshold_is_stepping_a(name):
+    stepping_b = gen_cases.CASES[name]()
+    stepping_a = gen_cases.stepping_a(gen_cases.CASES[name])
+    assert stepping_a.stimulus_text() == stepping_b.stimulus_text()
+    assert stepping_a.packets_text() == stepping_b.packets_text()
+
+
+# ----------------------------------------------------------------------------
 # Descriptor rules
 # ----------------------------------------------------------------------------
 def test_descriptor_writes_follow_allocation_state():
diff -ruN -x cases -x __pycache__ eco1/tests/unit/register_file/tb_register_file.sv eco2/tests/unit/register_file/tb_register_file.sv
--- eco1/tests/unit/register_file/tb_register_file.sv	2026-12-26 15:42:56.206783505 +0000
+++ eco2/tests/unit/register_file/tb_register_file.sv	2026-12-26 16:52:01.558348821 +0000
@@ -90,7 +90,29 @@
   logic [4:0]        queued_count;
   logic              phase;
 
-  register_file u_register_file (.*);
+  // Connected by name, so that an output the bench does not use can stay open
+  register_file u_register_file (
+    .axil_clk (axil_clk), .axil_reset_n (axil_reset_n), .scan_en (scan_en), .s_axil_awaddr (s_axil_awaddr),
+    .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready), .s_axil_wdata (s_axil_wdata),
+    .s_axil_wstrb (s_axil_wstrb), .s_axil_wvalid (s_axil_wvalid), .s_axil_wready (s_axil_wready),
+    .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid), .s_axil_bready (s_axil_bready),
+    .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid),
+    .s_axil_arready (s_axil_arready), .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp),
+    .s_axil_rvalid (s_axil_rvalid), .s_axil_rready (s_axil_rready), .iter_limit (iter_limit),
+    .early_stop (early_stop), .kp_shift (kp_shift), .ki_shift (ki_shift), .avg_shift (avg_shift),
+    .absent_min (absent_min), .desc_scs (desc_scs), .desc_carrier (desc_carrier),
+    .desc_tone (desc_tone), .desc_input_shift (desc_input_shift), .desc_rv (desc_rv),
+    .desc_k (desc_k), .desc_f1 (desc_f1), .desc_f2 (desc_f2), .desc_slots (desc_slots),
+    .desc_slot_repeat (desc_slot_repeat), .desc_repetitions (desc_repetitions),
+    .desc_c_init (desc_c_init), .desc_cover (desc_cover), .activate_strobe (activate_strobe),
+    .cancel_strobe (cancel_strobe), .drop_clear_strobe (drop_clear_strobe),
+    .done_clear_strobe (done_clear_strobe), .core_reset (core_reset), .alloc_active (alloc_active),
+    .alloc_waiting (alloc_waiting), .alloc_region_free (alloc_region_free),
+    .desc_correlation (desc_correlation), .desc_frequency (desc_frequency),
+    .desc_slots_received (desc_slots_received), .desc_stale (desc_stale), .drop_count (drop_count),
+    .block_count (block_count), .done (done), .decoder_busy (decoder_busy),
+    .queued_count (queued_count)
+  );
 
   phase_flag u_phase_flag (
     .clk          (clk),
@@ -540,9 +562,9 @@
     write_expect(12'h004, 32'h0000_0003, 4'h2, OKAY, "CONTROL write without its byte");
     read_expect(12'h004, 32'h0000_001F, "CONTROL byte 0 not strobed");
     write_expect(12'h008, 32'hFFFF_FFFF, 4'hF, OKAY, "LOOP_CONTROL write");
-    read_expect(12'h008, 32'h0000_0FFF, "LOOP_CONTROL reserved bits read zero");
+    read_expect(12'h008, 32'h003F_FFFF, "LOOP_CONTROL bits 31:22 read zero");
     write_expect(12'h008, 32'h0000_0A00, 4'h2, OKAY, "LOOP_CONTROL byte 1");
-    read_expect(12'h008, 32'h0000_0AFF, "LOOP_CONTROL byte 1 merged");
+    read_expect(12'h008, 32'h003F_0AFF, "LOOP_CONTROL byte 1 merged");
     write_expect(12'h00C, 32'h0000_BB00, 4'h2, OKAY, "ABSENT_MIN byte 1");
     read_expect(12'h00C, 32'h0000_BB00, "ABSENT_MIN byte 1 merged");
     check(iter_limit == 4'hF && early_stop && kp_shift == 4'hF && ki_shift == 4'hF && avg_shift == 4'hA
