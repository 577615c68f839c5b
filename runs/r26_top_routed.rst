..
   ============================================================================
   r26_top_routed.rst : the revised top routed and judged
   ============================================================================

===========================================
Run r26: the revised top routed and judged
===========================================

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
- Build E's scripted ECO (flow scripts of commit ``33a3887`` on the RTL
  of ``52e65ec``, 8 threads), after three faults that it met on the top
  were fixed (section 5).
- Build F (RTL of ``0ed6753``): the staging unit's reset as one register
  per group of its logic, from synthesis to global route on the flow of
  build E (4 threads).
- The bank's whole ``signoff run`` with ``--record`` on the changed RTL
  and bench (commit ``bea924a``, 5 cores), and ``make handoff`` on the
  bank's final views and build E's routed top.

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
ended. No verdict and no record were written, and the drc check was run
alone afterwards. The checks that had ended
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
worst path runs from ``u_staging.arrive_mask[1]`` through its flop output
at 533 ps of slew (42.2 fF) and an inverter at 461 ps (49.5 fF) into a
clock gate's enable. The
hold misses at FF are on ``core_req_addr`` inputs into the port slices'
skid registers, which the flow's own hold repair had left at +5.9 ps at FF
after the tree.

The drc check was then run alone (``signoff run --only drc``, 8 cores at
low priority, 38 minutes) on the same GDS. It judges one rule as failing:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2277 s
           fail rule/M4.W.3: 1467 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (349.61, 114.10) in weaver_gc, ...
           note: the deck ran on 289 of the die's 1445 windows; --seed draws others
           note: 184636 markers lie in 16 rules that stock blocks break too, and are not judged

Every M4.W.3 marker lies inside the partitions' outlines (y at most
124.1 um, below the band at 133.9 um), where the check draws no pins for
the memories inside a partition (the ``tool:`` row of run r11), and
``make signoff-drc-memories`` with those pins drawn finds none over the
whole die (section 6). The unjudged rules number 16, against 15 on run
r24's globally routed top. M5.S.5, the parallel run of two M5 wires on
adjacent tracks, marks the routed top (2,446 markers in the first 48
windows of the stopped run) and did not mark run r24's.

5 The ECO on the routed top
===========================

The scripted ECO (``flow/eco.tcl``, one corner per session) had not run on
the top before. It stopped three times on faults of its own scripts, each
fixed in turn:

- The hold cell survey at FF with ``test_mode`` held stopped on a hold
  cell whose paths that mode leaves untimed: the difference of two
  infinite arrivals is no number. Such a cell now gets no delay and an
  infinite slack (commit ``e0608e5``).
- Slew repair tried to resize a hold cell held fixed for the session
  (ODB-0368), since a held hold cell drives a net over the slew limit. A
  held cell now keeps its size (commit ``cdc3f92``).
- The same check looked the driver up in the database by the timer's name,
  whose escaped brackets the database does not use, and found none. The
  instance is now taken from the timer (commit ``33a3887``).

The ECO's sessions on the routed database then gave the following figures
(the flow's own timing on the routed database's extracted parasitics,
before the ECO routes again).

=============================== ============ =================================
Session                         Figure       Changes
=============================== ============ =================================
Survey at FF, test pins held    hold -83.7   \-
                                ps
Setup at SS, before             -357.1 ps,   1,387 endpoints under the 12 ps
                                TNS -124.7   margin, no hold cell removable
                                ns
Slew repair at SS               \-           688 buffers splitting wide nets,
                                             1,146 drivers sized up, 314
                                             buffers by repair_design
Setup repair at SS              -169.2 ps,   3,475 cells resized (2,685 of
                                TNS -2.9 ns, them threshold swaps), 13 cloned
                                100 ends
Hold repair at FF               -84.8 to     1,909 hold buffers
                                +8.0 ps
=============================== ============ =================================

The ECO changed 6,549 cells and then routes every net again. That route
reached half of its first pass in 12.5 minutes at 8 threads, which put the
whole route at about two and a half hours, more than the time that was
left for it, so it was stopped. The ECO's routed result, its threshold swaps and
its final reports were not reached, and the routed top's sign-off figures
in section 4 are those before the ECO.

6 Own checks and BIST on the routed top
=======================================

The project's own checks ran on the routed top before its ECO, with the
signed-off bank's views and the parasitics that the stopped sign-off run
had extracted:

.. code-block:: text

   FLAT TIMING FAIL: func SS, setup WNS -357.1 ps TNS -132365.0 ps, hold WNS -53.3 ps TNS -1632.2 ps, extracted parasitics
   FLAT TIMING FAIL: func FF, setup WNS 36.3 ps TNS 0.0 ps, hold WNS -68.8 ps TNS -7310.2 ps, extracted parasitics
   FLAT TIMING FAIL: shift FF, setup WNS 4791.1 ps TNS 0.0 ps, hold WNS -72.5 ps TNS -8553.5 ps, extracted parasitics
   SKEW registers in top       6250 pins  insertion   853.4 to  1052.9 ps, mean   905.2 ps  skew  199.6 ps
   SKEW registers in u_bank0   6382 pins  insertion   875.7 to   949.6 ps, mean   907.0 ps  skew   73.9 ps
   SKEW registers latest   1052.9 ps at scan_lockup_2/CLK
   CLOCK SKEW FAIL: 199.6 ps between registers, limit 80.0 ps (extracted parasitics)

``bist`` reads as ``func``. The latest register clock is the scan lockup
latch whose clock pin is over the slew limit (section 4); the first pass
read 370.9 ps of skew (run r08).

``make exit-bist`` on the routed top's netlist (before the ECO) with the
final bank netlists passed. The march took 5,204 cycles in every run, and
the three planted faults were reported by macro and address:

.. code-block:: text

   BIST FAIL macro 10 u_bank1.u_tag2.u_ram address 19 element 1 background 0
   BIST FAIL macro 21 u_bank2.u_data1.u_ram address 90 element 2 background 0
   BIST FAIL macro 33 u_staging.u_stage1.u_ram address 33 element 1 background 0
   EXIT BIST PASS: march 5204 cycles in every run, 3 planted faults reported by macro and address

The gate-level runs took 21 and 4 minutes. The other own checks passed
on the routed levels:

.. code-block:: text

   SCAN SHIFT PASS: weaver_gc, 48 chains, 31775 flops, longest 781, 1562 shift cycles at 10 ns
   RESET X PASS: weaver_gc, 9 control outputs sampled on core cycles 8 to 39 after a 16-cycle reset
   FLOORPLAN TARGETS PASS: weaver_gc (6_final.odb), SLVT judged on cell count
   DRC PARTITION MEMORIES PASS: 0 markers in M4.W.3 over the whole die

The M4.W.3 check at first stopped without a report, since KLayout read
its relative report path from the deck's folder; it now takes its output
folder as an absolute path (commit ``b24bdbf``).

7 The staging unit's reset
==========================

The staging unit took its reset from one register (``staging_rst_n``),
placed at x = 326 um, which drove 330 loads from x = 66 to 613 um through
up to ten buffers; in build C of run r24 its path was the worst at global
route (1,067 ps against the 938 ps period). Read on build D's global route
database, the unit's registers are placed by function, not by core or
slot: the fill group (L2 beats, slot free list, reserve, fill-write bus,
read scheduling and release) at x = 255 to 457 um, the list group (waiter
arrival, multicast queue and list entries) at 330 to 498 um, and the
grant group (scheduler credit copy, grants and armed lists) at 484 to
639 um. Commit ``0ed6753`` gives each group a register of its own and the
L2 arbiter another at the west end, every one loaded from the second flop
of ``top_reset_pipe`` as before, so no register leaves reset on another
edge. In the synthesized top the copies stay separate, with 217, 40 and 26
loads and 45 for the arbiter (24,515 cells against 24,690).

Build F repeats build E from synthesis on this RTL. Its global route reads
-204.4 ps (TNS -43.6 ns) against -236.9 ps (-60.8 ns), with 3 overflow
(section 2). Build F was not routed.

The bench's twelve runs pass on the change, coverage reads 99.7% of lines
and 99.4% of branches, and the mutant check at the top catches 25 of 30
over all modules and 16 of 20 in the control logic, as before; no mutant
was drawn on the new lines.

8 Reset checks in the bench
===========================

Faults applied by hand to a scratch copy of the RTL showed two gaps in
the reset runs. A unit's reset register loaded one stage early passed all
runs, since the bench counted ``l2_req_valid`` high one edge too early
without failing and had no count for ``l2_fill_credit``, and losing the
grant group's reset passed every run. The reset runs now check, from the
Weaver-GC Interface, sections 4.1, 4.2 and 7.2, and the Weaver-GC
Specification, sections 5 and 11:

- ``l2_req_valid`` and ``l2_fill_credit`` still high after exactly four
  edges of ``rst_n`` low in some reset, and low from the fifth;
- a read waiting for ``l2_req_ready`` holding its valid, address and ID
  until taken, withdrawn only at the fifth edge of ``rst_n`` low;
- after a 16-cycle ``rst_n`` with 32 lines cached and two cores holding
  credits, exactly one L2 read for each line, and 4 of 6 lines to each
  holding core until it returns credits (``reset_clears_state``);
- every L2 read naming a line that a core has requested since ``rst_n``.

The faults each check was seen to catch are given in the following table.

========================================== =========================== ==========================
Fault on a scratch copy                    Bench before                Bench now
========================================== =========================== ==========================
L2 arbiter's reset one stage early         ``resets``, ``l2_reset``    both fail
                                           pass
Fill group's reset one stage early         ``resets``, ``l2_reset``    ``resets`` fails
                                           pass
Grant group's reset tied high              every run passes            every run passes
Line credits reset to 2                    ``resets`` passes           ``resets`` fails
Valid bits kept across ``rst_n``           fails on wrong data         fails, new check first
Arbiter's held requests kept               fails on a reused ID        fails, new check first
========================================== =========================== ==========================

The grant group's registers load on every edge from logic that is held in
reset for the whole reset, so one edge later they hold reset values, except
two that are read only while a list is shown or armed, which needs a fill
after ``core_req_ready`` rises. By that argument no input sequence that the
documents allow observes the lost reset, and it stays unchecked. The fill
group's early reset is caught only where the fill credit's pulse falls on
the fourth edge, in about one reset in four, and only the early entry into
reset is caught: an early release is not seen at the ports, since nothing
reaches either unit before ``core_req_ready`` rises 9 cycles later. Make sim passes all twelve
runs with the new checks (seed 7 saw all four outputs high at the fourth
edge within its first 8 resets).

9 The bank and the hand-off views
=================================

The bank's whole run on commit ``bea924a`` (the RTL of ``0ed6753``, whose
bank RTL is unchanged, and the bench with the new reset checks) gave
SIGNOFF PASS with 28 checks and wrote the same 19 figures as run r22
(setup +2.5 ps at SS, hold +1.4 ps at FF, 989 lines per 1,000 cycles).
``make handoff`` on the bank's final views and build E's routed top before
its ECO wrote both levels' views (14 listed for the bank, 15 for the top)
and ended with ``HANDOFF PASS``.

The power and IR checks were run alone on the routed top before its ECO
(``signoff run --only power,ir``), since the stopped whole run had not
written their figures: 264.3 mW in ``func``, and a static drop of 1.23%
on VDD and 1.28% on VSS against 2.5%, worst in the band at x = 513 to
517 um. In ``bist`` mode, with every macro active
(``signoff/weaver_gc.bist.toml``), the top draws 240.9 mW and drops 0.93%
on VDD and 0.87% on VSS, worst at the staging macros. The SRAMs' power is
the stated one, so these figures are estimates.

10 Not run
==========

- The ECO's reroute, its threshold swaps and reports, and a sign-off run
  of the repaired top (section 5).
- A detailed route of build F, so the staging unit's reset is judged at
  global route only.
- The trunk's wide rule after global route, and fewer delay buffers at the
  taps: insertion stays at about 900 ps against 700 ps.
- The sign-off run's mutant, levels, goals, faults and record checks on
  the routed top (section 4).
