diff --git a/doc/interface.rst b/doc/interface.rst
index dbe4efc..dc02240 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -113,6 +113,11 @@ before TBL_LOADED
 cause, ``PHASE_MOVED`` included                         Transfers). A write at the edge of the error, or earlier, leaves
                                                         the bit set. A later write clears it, and it stays clear until
                                                         the cause occurs again.
+``QUAL_MIN`` write while crossings are accepted         Taken at once. The compare is made at the ``clk`` edge 21 edges after
+                                                        the one that samples a crossing's beat 0. A write that takes effect
+                                                        (see Transfers) at least one edge before that edge applies to the
+                                                        crossing, a write at that edge or later applies from the next
+                                                        crossing on. No crossing uses both values.
 ``ERR_CNTn`` write and an error counted on link n       At the same edge the write clears first and the error counts
                                                         after it, so a write that clears both bytes leaves the counter
                                                         at 1, as an earlier write does. After a later write the cleared
diff --git a/doc/spec.rst b/doc/spec.rst
index bc7adb4..86b9020 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -310,6 +310,11 @@ same station. The rank key of a candidate is {quality, pT, lower unit index}:
 candidate i beats j when its quality is higher, or equal with higher pT, or
 both equal and i < j.
 
+A candidate whose quality is below ``QUAL_MIN`` is dropped where the sort
+registers the candidates, in cycle 21. It is not sent and removes no other
+candidate. Only bits 3:0 of the register are kept, so ``QUAL_MIN`` at 0 or 1
+drops nothing and at 15 keeps only quality 15.
+
 The sort chooses the output words in four rounds. In each round it takes the
 best remaining valid candidate, sends it, and removes it and every remaining
 candidate that shares a segment with it. A candidate that is removed never
@@ -420,7 +425,7 @@ listed read 0 and ignore writes.
 =======  ===============  ====  ===========  =================================
 Offset   Name             Type  Reset        Fields
 =======  ===============  ====  ===========  =================================
-0x00     ID               RO    0x4D53010C   [31:16] 0x4D53, [15:8] version 1,
+0x00     ID               RO    0x4D53020C   [31:16] 0x4D53, [15:8] version 2,
                                              [7:0] N_UNITS
 0x04     CTRL             RW    0            [0] RUN, [8] TBL_LOADED (write 1;
                                              reads 0)
@@ -442,6 +447,8 @@ Offset   Name             Type  Reset        Fields
 0x24     MBIST_FAIL_MAP   RO    0            bit 5g + n: group g SRAM n
                                              (n = 0 W, 1 to 4 M0 to M3)
 0x28     CROSSINGS        RO    0            accepted crossings, wraps
+0x2C     QUAL_MIN         RW    0            [3:0] lowest quality of a
+                                             candidate that is sent
 0x30     ERR_CNT1         WC    0            [15:0] link 1 errors,
                                              saturating; a write clears
                                              the bytes that WSTRB selects
@@ -456,6 +463,13 @@ Offset   Name             Type  Reset        Fields
 0x54     SEED_EN_S3_HI    RW    0xFFFFFFFF   station 3 bins 63:32
 =======  ===============  ====  ===========  =================================
 
+``QUAL_MIN`` is compared with each candidate's quality in cycle 21 of a
+crossing, where the sort registers the candidates, and nowhere else. A write
+is taken at once, also while crossings are accepted. A write that takes
+effect at the end of cycle 20 of a crossing or earlier applies to that
+crossing, and a later one applies from the next crossing on. Every crossing
+therefore uses exactly one value of ``QUAL_MIN`` for all its candidates.
+
 STATUS.IDLE is set when ``CTRL.RUN`` is clear and no accepted crossing is in
 flight. A crossing is in flight from its phase 0 cycle up to and including
 cycle 28, so IDLE can rise in cycle 29 of the last accepted crossing at the
@@ -570,7 +584,7 @@ BYPASS.
 ======  ==============  ======  ================================================
 Code    Instruction     Length  Data register
 ======  ==============  ======  ================================================
-0b0001  IDCODE          32      0x14D53001 (version 1, part 0x4D53, manufacturer
+0b0001  IDCODE          32      0x24D53001 (version 2, part 0x4D53, manufacturer
                                 field 0 until the chip's identity is assigned)
 0b1000  MBIST_CTRL      5       [0] START, [4:1] GROUP_SELECT
 0b1001  MBIST_STATUS    24      [0] DONE, [1] REFUSED, [2] BUSY,
@@ -622,7 +636,7 @@ DFT
 
 Scan uses 32 chains over every ``clk`` and ``clk_axi`` register. The TAP's
 registers are not scanned, and no chain ends on a synchronizer's first stage.
-The 117 ``clk_axi`` registers form one chain, and the 15,761 ``clk``
+The 117 ``clk_axi`` registers form one chain, and the 15,765 ``clk``
 registers 31 chains of 508 or 509, so that no chain changes clock. The
 longest chain shifts in 509 ``clk`` cycles.
 ``scan_en`` is the test enable of every clock gate and holds both memory
@@ -824,6 +838,15 @@ unpacked inner dimension in opposite orders, and its comparison with the
 RTL then paired mirrored registers. The logic is unchanged. The report and
 the runs that followed are recorded under run R10.
 
+Version 2 adds the register ``QUAL_MIN`` and raises the version in ``ID`` and
+in the TAP's IDCODE. It is a late change, made as an ECO on the routed
+layout of release 1.0's IR ECO, so that the integrated layout keeps its
+cells, places and clock tree. The released RTL stays as it is, and version
+2 is the released RTL with the ECO's patch applied. The ``QUAL_MIN``
+flops are registers of the CSR, word 11 is decoded from the held address in
+the core cycle, and the compare sits at the sort's candidate registers, where
+every candidate of a crossing is registered in one cycle.
+
 Hand-off views
 ==============
 
