=====================================
Lovech-BPU runs
=====================================

1 Runs
======

Every run that decided something is listed below with the stage it reached.
Slack is at the slow corner (SS, 5% derates, 30 ps setup uncertainty) and
hold at the fast corner, as the flow reports them at that stage: with ideal
clocks at placement, and with extracted parasitics after routing. For a
sign-off run both are the sign-off command's worst figures over modes and
corners. Overflow is the global router's count of tracks over the adjusted
capacity. Area is the logic cell area at the last stage measured, without
fill and taps: after the scan swap for r01, after placement for r02 and
r04, and routed for the others. Each run has a record of its own in this
folder, and ``signoff.csv`` holds the figures that the sign-off command
recorded: the base's in r40 (those of r28, the closing run of release 3.0,
but for the power, which takes the SRAMs at 1.2 GHz), the derivative's in
r38 and r40d, and those of r23, the closing run of release 2.2, and of r11,
the closing run of ECO 1 (release 1.1).

===== ========= ============ ========= ========= ======== ========== ===== ==========
Run   Commit    Stage        WNS (ps)  TNS (ps)  Hold     Overflow   DRC   Area (um2)
===== ========= ============ ========= ========= ======== ========== ===== ==========
r01   c28f1f5   placement    -112.4    -1,454.8  not run  not run    --    13,570.7
r02   04e0f5c   detail route -14.3     -60.2     +15.1    8 tracks   926   13,835.5
r03   94c13f6   sign-off     +19.6     0         -51.0    8 tracks   0     14,754.2
r04   95c4ef1   detail route +22.9     0         -2.6     8 tracks   0     13,852.6
r05   b877bcd   sign-off     +22.8     0         +7.4     8 tracks   0     14,865.2
r06   79c63f9   sign-off     +26.9     0         +11.6    9 tracks   0     15,040.6
r07   9fbe913   partial      +18.2     0         +11.4    8 tracks   0     15,091.2
r08   79c63f9   global route +25.7     0         +12.6    9 tracks   --    --
r09   ec2c9ca   sign-off     +18.2     0         +11.4    8 tracks   0     15,091.2
r10   c83506d   release      +18.2     0         +11.4    8 tracks   0     15,091.2
r11   8d70b70   ECO sign-off +17.9     0         +11.4    8 tracks   0     15,092.1
r12   288f4d1   ECO release  +17.9     0         +11.4    8 tracks   0     15,092.1
r13   288f4d1   power only   --        --        --       --         --    15,092.1
r14a  (none)    equiv FAIL   +23.2     0         +5.3     --         --    --
r14   be02195   partial      +23.2     0         +5.3     --         --    --
r15a  (none)    partial      +25.5     0         +5.7     9 tracks   0     14,280.3
r15b  (none)    partial      +29.0     0         +5.9     8 tracks   0     14,286.5
r15c  (none)    ECO          +28.9     0         +10.0    8 tracks   0     --
r15   7466215   partial      +34.9     0         +4.3     8 tracks   0     14,154.4
r16   1342812   sign-off     +34.9     0         +4.3     8 tracks   0     14,154.4
r17   b0a6a98   release      +34.9     0         +4.3     8 tracks   0     14,154.4
r18a  (none)    checks FAIL  --        --        --       --         --    --
r18b  (none)    checks       --        --        --       --         --    14,262.4
r18   e4d211d   partial      +28.7     0         +0.6     7 tracks   --    14,497.6
r19   8692575   partial      +20.8     0         +4.8     7 tracks   --    14,510.5
r20   9dfbb8a   sign-off     +20.8     0         +4.8     7 tracks   0     14,510.5
r21   a5d5f22   release      +20.8     0         +4.8     7 tracks   0     14,510.5
r22a  (none)    equiv FAIL   --        --        --       --         --    14,510.5
r22   c15a351   ECO sign-off +20.8     0         +3.1     --         0     14,510.5
r23   6379d7c   ECO sign-off +20.8     0         +3.1     --         0     14,510.5
r24a  2dac314   release FAIL --        --        --       --         --    14,510.5
r24   2dac314   release      +20.8     0         +3.1     --         0     14,510.5
r25   e548531   placement    -99.0     -2,151.8  not run  not run    --    15,049.7
r26   6a60bdc   sign-off     +9.1      0         -0.6     --         0     15,599.7
r27   5148f2d   sign-off     +16.3     0         +3.4     --         0     15,615.0
r28   19fcae0   sign-off     +16.3     0         +3.4     --         0     15,615.0
r29   10561d3   release      +16.3     0         +3.4     --         0     15,615.0
r30   ff45fd1   placement    +10.9     0         not run  not run    --    14,990.9
r31   a436b73   sign-off     -28.3     -155.9    +7.7     --         0     15,831.3
r32   6abb4f8+  ECO trial    -34.7     -604.8    +3.6     --         0     --
r33   e09e293   sign-off     +16.3     0         +3.4     --         0     15,615.0
r34   a02b874+  slack only   -9.4      -9.4      -0.8     --         --    --
r35   a02b874+  slack only   -11.3     -11.3     -0.4     --         --    --
r36   aa1eab8-  slack only   +17.8     0         -11.7    --         --    --
r37   aa1eab8+  tree trial   --        --        --       --         --    --
r38   8b80542   sign-off     +16.3     0         +3.4     --         0     15,615.0
r38d  8b80542   sign-off     +17.8     0         -11.7    --         0     15,937.7
r39   55f1ae5   release      +16.3     0         +3.4     --         0     15,615.0
r40   4e65c54   sign-off     +16.3     0         +3.4     --         0     15,615.0
r40d  1d5966c   sign-off     +17.8     0         -11.7    --         0     15,937.7
r41   4e65c54+  release      +16.3     0         +3.4     --         0     15,615.0
r41d  93bdaca   sign-off     +17.8     0         -11.7    --         0     15,937.7
===== ========= ============ ========= ========= ======== ========== ===== ==========

Run r05's sign-off run was stopped after its first checks (its record says
why), so its slack is the flow's figure after the ECO stage. Run r07 ran only the
sign-off command's slack, electrical, clock and constraint checks. Run r08
compared floorplans at global route on the r06 netlist and kept r06's, whose
figures it lists. Run r10 is the release run on the layout of r09.

Run r11 is ECO 1 on the final layout of release 1.0, with the sign-off
command on ``signoff/lovech_bpu_eco1.toml``. The ECO reroutes 22 nets
incrementally and leaves the global route of r09, whose overflow it lists.
Its two extra DRC draws (seeds 2 and 3, same layout) passed and are part of
its record. Run r12 is the release run on the layout of r11.

Run r13 is the power check alone on the layout of release 1.1, rebuilt from
its commit; it is the baseline of release 2.0. Run r14a was the first
layout of the release 2.0 flow; its chain stitch moved functional loads and
the equivalence check failed, so it has no commit. Run r14 is the same flow
with the stitch repaired; only the power, gate simulation and equivalence
checks ran, and its slack and hold are the flow's figures after the ECO
stage.

Runs r15a to r15 are the layouts of release 2.0 with the gated line and
sample buffers. Run r15a had the first RTL of the change, r15b the RTL as
committed, whose hold buffers (2.09% of logic area) missed the goal of 2.0%,
and r15c a trim of the hold buffers that a second repair undid. Run r15 is
the layout of release 2.0. The slack and hold of r15b and r15 are the
sign-off command's slack check alone, and those of r15a and r15c the flow's.
Only r15 ran on committed files. Run r16 is the closing run of release
2.0, from a clean checkout, on the layout of r15, and run r17 is the release
run on the same layout.

Runs r18a to r20 are the layouts of release 2.1, which adds spare cells to
the netlist and placement of release 2.0. Run r18a left the spare clock pins
open, and the own check failed on them. Run r18b had 72 groups, and run r18
the 108 groups of the reviewed plan. The whole sign-off run judged r18 and
was stopped during its DRC and mutant checks, once every other check had
passed, because the layout was superseded. Run r19 raised the hold margin
to 8 ps, and only the sign-off slack and electrical checks ran on it. Run
r20 is the closing run of release 2.1, from a clean checkout, on the layout
of r19, and run r21 is the release run on the same layout. The overflow of r18 to r20 is the global router's count before
detailed routing, and their area includes the spare cells.

Runs r22a and r22 are the first layouts of release 2.2, a metal-only fix of
release 2.1 on its spare cells. Run r22a was stopped when its equivalence
check failed on one register whose gate the stage had not rewired. Run r22
passed every check but ``record``, which only a recording run can pass. The
fix routes its changed nets incrementally, so no overflow is given. Run r23
is the closing run of release 2.2 from a clean checkout, whose fixed layout
is byte for byte that of r22. Run r24a, the first release run on its build,
failed when the disk filled, and run r24 passed.

Run r25 is the trial of release 3.0: the RTL of release 2.2 placed with
``core_clk`` at 833 ps in the released floorplan, before any change for
speed. Its area is the placed logic with the scan swap, spares and port
buffers, before any repair. Run r26 is the first layout and sign-off run of
the release 3.0 RTL, which failed on the refined-vector port's hold and
register lead and on the gate stages' crossing. Run r27 passed every check
but ``rebuilt`` and ``record``, which a new layout fails until its tables
and figures are recorded. Run r28 is the closing run of release 3.0 from a
clean checkout, on a layout byte for byte that of r27, and wrote the
record. Run r29 is the release run of release 3.0 on the build of r28.
Run r30 is the trial placement of the derivative ``lovech_bpu_deep``, whose
area is the placed logic with the scan swap, before the tree and spares. Run
r31 is its first full pass to sign-off, which failed on the refined-vector
port's setup and 33 matcher ends. Run r32 is a set of trials of its ECO stage, not kept
(record of r31, section 4), built from 6abb4f8 with changes to the ECO stage
alone. Its row gives the second setup repair after the hold buffers, which
did not help; a second round that left the refined-vector end out of the
repair brought the other ends to -0.9 ps. Its figures are the flow's. Run r33
built both levels from a clean checkout: the base's layout is r28's and
signed off, and the derivative's is r31's, with r31's failures. Its row
gives the base.

Runs r34 to r36 are the derivative's layouts with the refined-vector port's
window mended step by step (record ``r34_deep_closure.rst``), each judged
by sign-off's slack check alone. r34 and r35 were built from a02b874 with
tree-stage changes that were then replaced; r36 is aa1eab8 without its port
search settings. From r34 on no matcher end fails; r36 fails hold on the
rv_valid end alone. r37 is two trials of the tree stage alone, not routed.

Run r38 is the closing run of release 4.0, from clean checkouts of 8b80542
(record ``r38_closing.rst``): r38 is the base, signed off on a final DEF
byte for byte r28's, and r38d the derivative, whose layout is r36's and
fails hold on the rv_valid end.

Run r39 is the base's release run at 55f1ae5 (record ``r39_release.rst``);
the derivative's release run did not finish.

Run r40 signed the base off on the layout of run r28 with each SRAM at its
power for 1.2 GHz, and r40d ran the derivative's sign-off steps with the
unit checks and the interpolator reset case added. r41 is a release run of
the base on r40's build, and r41d the derivative's steps with its misses
in ``signoff/pending`` (record ``r40_sram_power.rst`` for all four).
