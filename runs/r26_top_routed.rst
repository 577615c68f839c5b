..
   ============================================================================
   r26_top_routed.rst : the revised top routed and judged
   ============================================================================

=====================================================
Run r26: the revised top routed, judged and repaired
=====================================================

1 Runs
======

Run r24 left the top's detailed route stalled in one cluster of the
staging unit's slot logic at x = 369.7 um, and named the staging unit's
single reset register as the head of the worst paths at global route. The
following were run, each at a fixed thread count:

- Build E (commit ``f28fb93``, RTL of ``52e65ec``): build D of run r24
  from its global placement, with the band's padding kept at every
  legalization and widened from one site to two (``band_padding``).
  Synthesis, floorplan, grid and global placement are build D's, since the
  change touches none of them. 8 threads to global route, 12 in detailed
  route.
- The routed build E finished without ECO (its routed database as the ECO
  stage's output), streamed with the signed-off bank's GDS, and put
  through a whole ``signoff run`` (3 cores), the project's own checks and
  ``make exit-bist`` on its final netlist.
- Build E's scripted ECO (flow scripts of commit ``cdc3f92`` on the RTL
  of ``52e65ec``, 8 threads), after three faults that it met on the top
  were fixed (section 5).
- Build F (RTL of ``0ed6753``): the staging unit's reset as one register
  per group of its logic, from synthesis to global route on the flow of
  build E (4 threads).

2 Placement and global route
============================

The cause of the stall was found in the tree stage. Run r23 pads the
band's cells by one site at detailed placement only, and the legalizer
holds padding within one session. The tree stage legalizes again after its
repair, and there the slot logic at x = 367 to 372 um, y = 142 to 149 um
closed up edge to edge: in one row, 13 cells stood on 4.8 um, 11 of them
abutting a neighbour, where detailed placement had left 10 cells with gaps
of two or three sites.
The cluster sits across an M5 strap pair at x = 369.6 to 369.9 um, whose
via stacks from M2 take M3 and M4 at every rail. The band's padding is now
set before every legalization of every stage (``flow/load.tcl``), at two
sites, which leaves the band, 23% filled by cell area, about 30% filled
with the padding counted.

The standard cells' area over 5 x 5 um squares of the band, and the
figures of each stage at SS on the flow's parasitics, are given in the
following table against build D.

============================= ============ ============ ============
Figure                        Build D      Build E      Build F
============================= ============ ============ ============
Band padding                  1 site,      2 sites,     2 sites,
                              placement    every stage  every stage
Staging reset registers       1            1            3 and the L2
                                                        arbiter's
Squares over 60%, placed      34           26           27
Fullest square, placed        78%          71%          74%
Squares over 60%, routed      45           37           44
Fullest square, routed        86%          75%          77%
Placed setup                  -5.7 ps      -5.4 ps      -15.7 ps
After scan                    \-           -46.0 ps     -78.0 ps
After the tree                \-           -75.8 ps     -52.2 ps
Global route overflow         17           3            3
Setup WNS, global route       -301.7 ps    -236.9 ps    -204.4 ps
Setup TNS, global route       -67.5 ns     -60.8 ns     -43.6 ns
Hold WNS (SS), global route   -11.7 ps     -14.4 ps     -10.4 ps
Cells after global route      \-           41,819       41,429
============================= ============ ============ ============

The routed squares are read on the global route's databases. In build E
the worst path at global route runs from the staging
unit's ``arrive_mask[1]`` to a clock gate's enable through two drivers at
432 and 387 ps of slew. In build F the staging unit's reset no longer
appears among the worst paths, which start at ``u_staging.grant_q`` into
the staging macro and at the multicast data.

3 Detailed route of build E
===========================

The router's violation count after each pass is given against builds A
and C of run r24 in the following table.

===== ========= ========= ========= ===== ========= ========= =========
Pass  Build A   Build C   Build E   Pass  Build A   Build C   Build E
===== ========= ========= ========= ===== ========= ========= =========
0     38,291    37,040    37,008    7     808       447       52
1     11,279    10,451    9,656     8     731       323       15
2     9,913     8,919     8,118     9     639       256       15
3     2,379     1,488     824       10    369       235       6
4     1,320     685       263       11    249       \-        5
5     1,045     505       167       12    247       \-        5
6     909       486       66        13    225       \-        0
===== ========= ========= ========= ===== ========= ========= =========

The route ended with no violation after 14 passes, in 1 hour 45 minutes
at 12 threads (24.8 GB at its peak), and wrote its database. Pass 0 took
22 minutes. The routed top holds 820,942 vias. Its layers M6 and M7 are
shown in the following picture (``flow/layout_image.tcl``).

.. image:: weaver_gc_routed_r26.png

4 Sign-off of the routed top before its ECO
===========================================

The routed database was copied as the ECO stage's output, finished and
streamed with the signed-off bank's GDS (commit ``b6ac11b``), and put
through a whole ``signoff run`` at 3 cores. Its drc check ran at about
2.4 minutes a window and core on the routed GDS, which put its 289
windows at over five hours, so the run was stopped after 48 windows,
before the drc, mutant, levels, goals, faults and record checks had
ended. No verdict and no record were written. The checks that had ended
printed the following verdicts.

============= ======= ====================================================
Check         Verdict Figure
============= ======= ====================================================
lock, size,   PASS    \-
placement,
structure,
design, grid
equiv         PASS    6 of 6
crossings     PASS    7 of 7
lvs           PASS    7 of 7, metal and vias traced to the cells' pins
parasitics    PASS    3 of 3
routing       PASS    6 of 6
gatesim       PASS    24 of 24
rtl, bench,   PASS    \-
coverage
power, ir     PASS    \-
sdc,          PASS    29, 26 and 3 items
constrained,
exceptions
corners       PASS    14 of 14
macros        FAIL    11 of 12: only the pending row of the first pass's
                      stale abstract, under which nothing fails now
slack         OPEN    setup -357.1 ps at SS in ``func`` and ``bist``
                      (1,265 of 15,041 endpoints, TNS -124.7 ns); hold
                      -83.7 ps at FF (608 endpoints, TNS -11.4 ns) and
                      -64.7 ps at SS (46 endpoints)
electrical    OPEN    1,689 pins over 320 ps at SS, worst 833 ps; 4 pins
                      over the capacitance limit (50.0 fF against
                      46.08 fF)
clocks        OPEN    12 of 21: port registers up to 55.3 ps from the mean
                      against 46.9 ps (80 of 2,489 over); one clock pin
                      at 136.4 ps against 60 ps at TT (``scan_lockup_2``)
============= ======= ====================================================

Against the first pass (run r08) the port registers' spread fell from
284.6 to 55.3 ps and the clock pins over the slew limit from 10 to one,
the router's and the layout checks pass, and the ``macros`` check passes
on the final bank's views, so its pending row is removed. Setup at SS is
worse than on the global route's parasitics (-236.9 ps), because detailed
route lengthened nets that global route had left near the slew limit: the
worst path runs from ``u_staging.arrive_mask[1]`` through a flop output at
448 ps and an inverter at 461 ps of slew into a clock gate's enable. The
hold misses at FF are on ``core_req_addr`` inputs into the port slices'
skid registers, which the flow's own hold repair had left at +5.9 ps at FF
after the tree.

In the 48 windows that the drc check finished, its deck marked mostly
rules that the check does not judge, since stock blocks break them too
(run r24: V5.M6.AUX.2, V7.M8.AUX.2, V4.M5.AUX.2, M4.S.5 and others), and
2,446 markers of M5.S.5 (parallel run of two M5 wires on adjacent tracks),
a rule that the globally routed top of run r24 did not show. Whether the
check judges M5.S.5 was not reached.
