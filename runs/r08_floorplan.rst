==============================================
Run r08: bands against the placed data flow
==============================================

1 Run
=====

Run r08 measured where the units of the r06 placement stand and how long
and how tight their data-flow nets are, then compared the placement with
three that hold units in their bands by placement regions. Every layout was
built from the r06 netlist and floorplan to global route on 4 threads, one
at a time, and measured by ``make dataflow`` (``flow/dataflow.tcl``) on the
placement and on the global route. The clock tree was that of r06. Slack is
the flow's figure at global route on the abstract SRAM models, so the
slacks are estimates.

2 Finding
=========

The r06 picture shows ``u_interp_l0`` mostly south of the matcher rather
than in its list0 band, and the window store west of the bank columns. The
query gave the reason for both. The input stage of ``u_interp_l0`` does sit
at the west face of the L0 banks, beside the window store's list 0 read
register, and the L0 read nets are short there (4,945 um in all, 7.3 um on
average from bank to register). The rest of the unit lies south of the
matcher, nearer its outputs, the P0 write and the matcher's capture of even
rows. The window store lies beside the fetch controller, and its 300 list 1
write bits go to the even and the odd banks on shared nets, so they span the
90 um between the two columns wherever they are driven from.

.. code-block:: text

   unit                cells      um2       x       y   x span      y span       own band
   u_interp_l0         11773   1979.2   107.4    26.0    43.2-155.5   8.0-44.7   list0  29%
   u_matcher           34959   5307.6   141.9   113.5   102.7-176.8  72.5-150.5  matcher  91%
   u_window_store      10110   2481.2    60.2   107.5    32.0-96.4   65.5-144.3  matcher  11%

Every data-flow group had at least 146 ps of setup slack at global route
(the odd L1 write). The worst paths are inside the matcher (+25.7 ps).

3 Candidates
============

Each candidate follows from the finding: C1 and C2 hold ``u_interp_l0`` in
the list0 band, and C3 holds the west units, ``u_interp_l0`` and the window
store's list 0 flops west of the banks during global placement only, to
shorten the odd L1 write.

================================ ============= ============= ============= =============
Figure                           r06 (kept)    C1            C2            C3
================================ ============= ============= ============= =============
Region                           none          list0 band,   west and      west and
                                               all stages    list0 bands   list0 bands,
                                                                           placement
Setup WNS, slow / fast (ps)      25.7 / 163.5  15.8 / 158.9  17.4 / 146.4  23.8 / 167.0
Hold WNS, slow / fast (ps)       22.1 / 12.6   5.0 / 2.2     17.9 / 12.3   22.3 / 12.3
Overflow, gcell edges / tracks   9 / 9         5 / 5         71 / 72       611 / 775
Tightest gcell                   98%           103%          108%          112%
Global-route wire (um)           799,874       827,510       873,833       881,445
Latest clock arrival, SS (ps)    365.5         390.8         419.8         337.8
``u_interp_l0`` centre (um)      107.4, 26.0   46.0, 80.3    35.1, 79.1    22.7, 100.6
L0 read, slack / wire            610 / 4,945   567 / 16,055  536 / 22,097  579 / 11,796
P0 write, slack / wire           316 / 10,791  232 / 17,882  198 / 19,833  297 / 19,712
Odd L1 write, wire (mean um)     50,634 (151)  52,071 (145)  47,394 (118)  42,589 (124)
================================ ============= ============= ============= =============

The r06 placement was kept. C1 fenced the window store's list 0 logic out of
the band that the L0 banks face, which tripled the L0 read wire and left
2.2 ps of hold at FF. The region of C2 kept every other cell out too, so the
west units went east of the bank columns. C3 shortened the odd L1 write by
16%, but its region edge ran along the L0 banks' west face and left 611
gcell edges over capacity (picture ``r08_c3_congestion.png``). A region also
keeps out the buffers, tree cells and hold cells added after global
placement, which lengthened the clock tree by 25 to 55 ps in C1 and C2.

4 Result
========

The floorplan stays as in r06, and the specification's section 9.2 now
describes the layout as built: what each band holds after placement and the
place of each larger unit. The floorplan check passed on all four layouts.
The data-flow report is made by ``make dataflow`` on every build.

5 Not checked
=============

Each candidate had one placement, so differences of a few ps in slack may be
within the spread of placements, though the differences in wire and
overflow are large. C1 and C2 were not measured at the clock tree stage.
No candidate was taken to detailed routing.
