diff --git a/model/msp_model.py b/model/msp_model.py
index 1073bc1..7fbd186 100644
--- a/model/msp_model.py
+++ b/model/msp_model.py
@@ -21,6 +21,7 @@ FIRST_WORD_CYCLE = 25
 REALIGN_COUNT    = 4
 ERROR_EDGE       = 6
 MOVED_EDGE       = 2
+COMPARE_CYCLE    = 21
 NULL_WORD        = 0x00000001
 COUNTER_MAX      = 0xFFFF
 
@@ -55,13 +56,14 @@ REG_COEF_S2        = 0x1C
 REG_COEF_S3        = 0x20
 REG_MBIST_FAIL_MAP = 0x24
 REG_CROSSINGS      = 0x28
+REG_QUAL_MIN       = 0x2C
 REG_ERR_CNT1       = 0x30
 REG_SEED_EN_S1_LO  = 0x40
 
 TABLE_SPACE        = 0x2000
 BROADCAST_TARGET   = 7
 
-ID_VALUE           = 0x4D530100
+ID_VALUE           = 0x4D530200
 ETA_WIN_RESET      = 0x7F7F
 SEED_EN_RESET      = (1 << 64) - 1
 
@@ -429,9 +431,15 @@ class Sort:
 
     def __init__(self):
         self.removed = []
-
-    def select(self, candidates):
-        remaining = [candidate for candidate in candidates if candidate.valid]
+        self.below = []
+
+    def select(self, candidates, qual_min=0):
+        # A candidate below QUAL_MIN is dropped before the rounds, so it is
+        # neither sent nor removes another.
+        self.below = [candidate for candidate in candidates
+                      if candidate.valid and candidate.quality < qual_min]
+        remaining = [candidate for candidate in candidates
+                     if candidate.valid and candidate.quality >= qual_min]
         sent = []
         self.removed = []
         for _ in range(4):
@@ -447,8 +455,8 @@ class Sort:
                          if candidate is not best and not shares_segment(candidate, best)]
         return sent
 
-    def words(self, candidates):
-        return [muon_word(candidate) for candidate in self.select(candidates)]
+    def words(self, candidates, qual_min=0):
+        return [muon_word(candidate) for candidate in self.select(candidates, qual_min)]
 
 
 # ------------------------------------------------------------------------------
@@ -472,6 +480,7 @@ class AxiCsr:
         self.crossings = 0
         self.err_cnt = [0] * N_LINKS
         self.seed_en = [SEED_EN_RESET] * 3
+        self.qual_min = 0
 
     # configuration as the units see it
     def coefficient(self, seed_station, station):
@@ -556,6 +565,10 @@ class AxiCsr:
             link = (address - REG_ERR_CNT1) // 4
             self.err_cnt[link] &= ~strobe_mask(strobe) & COUNTER_MAX
             return OKAY
+        if address == REG_QUAL_MIN:
+            if strobe & 1:
+                self.qual_min = data & 0xF
+            return OKAY
         if REG_SEED_EN_S1_LO <= address < REG_SEED_EN_S1_LO + 24:
             number, half = divmod((address - REG_SEED_EN_S1_LO) // 4, 2)
             old = self.seed_en[number] >> (32 * half) & 0xFFFFFFFF
@@ -585,6 +598,7 @@ class AxiCsr:
             REG_COEF_S3:        self.coef[2],
             REG_MBIST_FAIL_MAP: 0,
             REG_CROSSINGS:      self.crossings,
+            REG_QUAL_MIN:       self.qual_min,
         }
         for link in range(N_LINKS):
             values[REG_ERR_CNT1 + 4 * link] = self.err_cnt[link]
@@ -609,6 +623,8 @@ class Crossing:
     stations: dict = None
     seeds: list = None
     candidates: list = None
+    qual_min: int = None
+    below: list = None
     sent: list = None
     removed: list = None
     words: list = None
@@ -640,6 +656,8 @@ class Msp:
         self.phase_moves = 0
         self.moved_pending = False
         self.updates = []
+        self.sorts = {}
+        self.qual_min_held = self.csr.qual_min
 
     def in_flight(self, cycle=None):
         cycle = self.cycle if cycle is None else cycle
@@ -684,6 +702,14 @@ class Msp:
                 self.accepted.append(self.open)
                 self.open = None
 
+        # The sort compares with the QUAL_MIN that the register holds in the
+        # compare cycle. A write made before step(c) takes effect at the edge
+        # that ends cycle c, so it is held from cycle c + 1 on.
+        crossing = self.sorts.pop(cycle, None)
+        if crossing is not None:
+            self.sort_crossing(crossing, self.qual_min_held)
+        self.qual_min_held = self.csr.qual_min
+
         self.apply_updates(cycle)
         self.cycle += 1
         return self.outputs.pop(cycle, IDLE_OUTPUT)
@@ -711,7 +737,12 @@ class Msp:
         crossing.seeds = self.seed_sel.select(stations, self.csr.seed_en)
         crossing.candidates = [unit.run(seed, stations, self.groups[unit.group], self.csr)
                                for unit, seed in zip(self.units, crossing.seeds)]
-        crossing.sent = self.sort.select(crossing.candidates)
+        self.sorts[crossing.start + COMPARE_CYCLE] = crossing
+
+    def sort_crossing(self, crossing, qual_min):
+        crossing.qual_min = qual_min
+        crossing.sent = self.sort.select(crossing.candidates, qual_min)
+        crossing.below = list(self.sort.below)
         crossing.removed = [candidate for round_removed in self.sort.removed
                             for candidate in round_removed]
         crossing.words = [muon_word(candidate) for candidate in crossing.sent]
@@ -720,13 +751,20 @@ class Msp:
             cycle = crossing.start + FIRST_WORD_CYCLE + number
             self.outputs[cycle] = Output(1, int(number == 0), word)
 
+    def settle(self):
+        """Completes what the crossings stepped so far still owe, as once the
+        links have gone quiet and no register changes: their register updates
+        and their sorts, with QUAL_MIN as it now stands."""
+        for cycle in sorted(self.sorts):
+            self.sort_crossing(self.sorts.pop(cycle), self.csr.qual_min)
+        self.apply_updates(float("inf"))
+
     def run(self, lines):
         """Steps a list of pin lines and returns the output of every cycle.
 
-        The register updates of the crossings stepped are all applied at the
-        end, as once the links have gone quiet. A write that must meet one of
-        them at its own edge is made between calls of step().
+        The crossings stepped are settled at the end. A write that must meet
+        one of them at its own edge is made between calls of step().
         """
         outputs = [self.step(pins) for pins in lines]
-        self.apply_updates(float("inf"))
+        self.settle()
         return outputs
diff --git a/model/test_model.py b/model/test_model.py
index 1aaa741..e7d87a6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,14 +2,16 @@
 #  test_model.py  hand-worked checks of the reference model
 # ==============================================================================
 
+import random
 import unittest
 
 from model.msp_model import (
     CHECK_CROSSING, CHECK_HEADER, CHECK_MARKER, CHECK_TRAILER, DECERR,
     NULL_WORD, OKAY, PHASE_MOVED, REG_COEF_S1, REG_COEF_S2, REG_COEF_S3,
     REG_CTRL, REG_ERR_CNT1, REG_ETA_WIN, REG_ID, REG_LINK_ERR, REG_LINK_MASK,
-    REG_SEED_EN_S1_LO, REG_STATUS, SLVERR, Candidate, Msp, SeedSel, Segment,
-    Sort, TrackUnit, momentum_index, muon_word)
+    REG_QUAL_MIN, REG_SEED_EN_S1_LO, REG_STATUS, SLVERR, Candidate, Msp,
+    SeedSel, Segment, Sort, TrackUnit, momentum_index, muon_word,
+    shares_segment, rank_key)
 
 # ------------------------------------------------------------------------------
 #  Frame encoding
@@ -124,6 +126,72 @@ class TestSort(unittest.TestCase):
         self.assertEqual(Sort().words([candidate(0, 0, 300, {1: 0})]), [NULL_WORD] * 4)
 
 
+def release_words(candidates):
+    """The sort of release 1.0, which knows no QUAL_MIN."""
+    remaining = [item for item in candidates if item.valid]
+    sent = []
+    while len(sent) < 4:
+        if not remaining:
+            sent.append(None)
+            continue
+        best = max(remaining, key=rank_key)
+        sent.append(best)
+        remaining = [item for item in remaining if item is not best and not shares_segment(item, best)]
+    return [muon_word(item) for item in sent]
+
+
+class TestQualMinFilter(unittest.TestCase):
+
+    def abc(self):
+        a = candidate(0, 12, 200, {1: 0, 2: 0, 3: 0}, phi=0xFA, eta=0x32)
+        b = candidate(1, 10, 150, {1: 0, 2: 1, 3: 1}, phi=0xFA, eta=0x32)
+        c = candidate(2, 8, 100, {1: 1, 2: 1, 3: 1}, charge=1, phi=0xFE, eta=0x32)
+        return [c, b, a]
+
+    def test_limits(self):
+        # A 12 removes B 10, and C 8 shares only with the removed B
+        expected = {0: [0x6430FA65, 0x3260FE64, NULL_WORD, NULL_WORD],
+                    1: [0x6430FA65, 0x3260FE64, NULL_WORD, NULL_WORD],
+                    8: [0x6430FA65, 0x3260FE64, NULL_WORD, NULL_WORD],
+                    9: [0x6430FA65, NULL_WORD, NULL_WORD, NULL_WORD],
+                    12: [0x6430FA65, NULL_WORD, NULL_WORD, NULL_WORD],
+                    13: [NULL_WORD] * 4, 15: [NULL_WORD] * 4}
+        for qual_min, words in expected.items():
+            self.assertEqual(Sort().words(self.abc(), qual_min), words, qual_min)
+
+    def test_filtered_candidate_removes_nothing(self):
+        # X (quality 7) shares station 1 segment 0 with Y (6), which it removes
+        # at QUAL_MIN 0. At 8, X takes no part in the rounds, but Y, ranked
+        # below X, has the lower quality and is filtered as well.
+        z = candidate(4, 12, 90, {1: 5, 2: 5})
+        x = candidate(2, 7, 80, {1: 0, 2: 1})
+        y = candidate(3, 6, 300, {1: 0, 2: 2})
+        sort = Sort()
+        self.assertEqual([item and item.unit for item in sort.select([z, x, y], 0)], [4, 2, None, None])
+        self.assertEqual(sort.removed, [[], [y]])
+        self.assertEqual([item and item.unit for item in sort.select([z, x, y], 7)], [4, 2, None, None])
+        self.assertEqual([item and item.unit for item in sort.select([z, x, y], 8)], [4, None, None, None])
+        self.assertEqual(sort.below, [x, y])
+        self.assertEqual(sort.removed, [[]])
+
+    def test_random_sets_against_release(self):
+        # QUAL_MIN 0 and 1 give the release words. A higher limit gives the
+        # same words with those below it replaced by null words, because every
+        # candidate below the limit ranks below every candidate at or above it.
+        rng = random.Random(7)
+        for _ in range(400):
+            candidates = [candidate(unit, rng.randint(0, 15), rng.randint(0, 511),
+                                    {station: rng.randint(0, 2) for station in rng.sample(range(1, 5), 3)},
+                                    charge=rng.randint(0, 1), phi=rng.randint(0, 1023), eta=rng.randint(0, 127))
+                          for unit in range(rng.randint(0, 12))]
+            release = release_words(candidates)
+            self.assertEqual(Sort().words(candidates, 0), release)
+            self.assertEqual(Sort().words(candidates, 1), release)
+            for qual_min in range(2, 16):
+                kept = [word for word in release if word != NULL_WORD and word >> 18 & 0xF >= qual_min]
+                self.assertEqual(Sort().words(candidates, qual_min), kept + [NULL_WORD] * (4 - len(kept)))
+
+
 # ------------------------------------------------------------------------------
 #  Seed selection
 # ------------------------------------------------------------------------------
@@ -429,7 +497,7 @@ class TestAxiCsr(unittest.TestCase):
 
     def test_registers(self):
         block = Msp()
-        self.assertEqual(block.csr.read(REG_ID), (OKAY, 0x4D53010C))
+        self.assertEqual(block.csr.read(REG_ID), (OKAY, 0x4D53020C))
         self.assertEqual(block.csr.write(REG_ID, 0), SLVERR)
         self.assertEqual(block.csr.write(REG_CTRL, 1), SLVERR)
         self.assertEqual(block.csr.write(REG_CTRL, 0x100), OKAY)
@@ -441,12 +509,31 @@ class TestAxiCsr(unittest.TestCase):
         self.assertEqual(block.csr.coefficient(2, 3), 0)
         self.assertEqual(block.csr.coefficient(2, 1), -0x23)
         self.assertEqual(block.csr.read(REG_SEED_EN_S1_LO + 20), (OKAY, 0xFFFFFFFF))
-        self.assertEqual(block.csr.read(0x2C), (DECERR, 0))
+        self.assertEqual(block.csr.read(0x58), (DECERR, 0))
+        self.assertEqual(block.csr.write(0x5C, 1), DECERR)
         block.csr.link_err = 0x10F0F
         block.csr.write(REG_LINK_ERR, 0x10101, strobe=0x3)
         self.assertEqual(block.csr.link_err, 0x10E0E)
 
 
+    def test_qual_min(self):
+        block = Msp()
+        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0))
+        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0xFFFFFFFF), OKAY)
+        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0xF))
+        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0x000000A5, strobe=0x1), OKAY)
+        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x5))
+        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0x03030303, strobe=0xE), OKAY)
+        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x5))
+        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0xFFFFFFF0, strobe=0x0), OKAY)
+        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x5))
+        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0xFFFFFFF0), OKAY)
+        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x0))
+        block.csr.write(REG_QUAL_MIN, 0xC)
+        block.csr.reset()
+        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0))
+
+
 class TestWriteAgainstError(unittest.TestCase):
 
     # Crossing 8 fails the header check on link 1 and the marker check on
@@ -544,6 +631,38 @@ class TestBlock(unittest.TestCase):
                           (1, 0, NULL_WORD), (1, 0, NULL_WORD)])
         self.assertEqual(tuple(outputs[29]), (0, 0, 0))
 
+    def test_qual_min_per_crossing(self):
+        # Crossings every 4 cycles from 0, each the two close muons (words A
+        # and C at QUAL_MIN 0, A alone at 9). The crossing that starts in
+        # cycle s is compared at the edge that ends cycle s + 21, so a write
+        # made before step(w) applies to it when w <= s + 20.
+        segments = {1: [segment(10, 40, 0, 1000), segment(9, 40, 32, 1016)],
+                    2: [segment(8, 40, 0, 1000), segment(7, 40, 52, 1042)],
+                    3: [segment(6, 40, 0, 1000), segment(5, 40, 0, 1070)]}
+        lines = Lines(80)
+        for start in range(0, 40, 4):
+            lines.put_crossing(start, start, segments)
+        both = [0x6430FA50, 0x3260FE51, NULL_WORD, NULL_WORD]
+        alone = [0x6430FA50, NULL_WORD, NULL_WORD, NULL_WORD]
+        for first, second in ((0, 9), (9, 0)):
+            for write_cycle in range(24, 34):
+                block = running_block(tables=abc_tables())
+                block.csr.write(REG_QUAL_MIN, first)
+                outputs = []
+                for cycle, pins in enumerate(lines.cycles):
+                    if cycle == write_cycle:
+                        block.csr.write(REG_QUAL_MIN, second)
+                    outputs.append(block.step(pins))
+                self.assertEqual([crossing.start for crossing in block.accepted[:10]], list(range(0, 40, 4)))
+                for crossing in block.accepted[:10]:
+                    want = second if write_cycle <= crossing.start + 20 else first
+                    self.assertEqual(crossing.qual_min, want, (write_cycle, crossing.start))
+                    words = [output.data for output in outputs[crossing.start + 25:crossing.start + 29]]
+                    self.assertEqual(words, alone if want == 9 else both, (write_cycle, crossing.start))
+                # the write in cycle 28 is the last that reaches the crossing of cycle 8
+                switched = [crossing.start for crossing in block.accepted[:10] if crossing.qual_min == second]
+                self.assertEqual(switched[0], 4 * ((write_cycle - 20 + 3) // 4))
+
     def test_idle_after_last_crossing(self):
         lines = Lines(8)
         lines.put_crossing(0, 5)
