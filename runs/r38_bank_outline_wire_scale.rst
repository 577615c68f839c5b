..
   ============================================================================
   r38_bank_outline_wire_scale.rst : the bank sized for its routed cells and
   signed off, the top's wire estimate scaled to its extracted wires
   ============================================================================

==========================================================================
Run r38: the bank sized for its routed cells, the top's wire estimate
==========================================================================

1 Runs
======

The build folders of run r37 were kept. On the RTL of ``d7167a5`` and the
testbench of ``eb6bf00``:

- the bank from synthesis to its final views, ``make FLOW_THREADS=12
  views-bank``, on the settings of ``5e4447f`` (``cell_growth`` 1.45), then
  its GDS with ``make FLOW_THREADS=10 final-bank``;
- the bank's sign-off, ``signoff run signoff/weaver_bank.toml --out
  build/signoff/weaver_bank -j 4 --record`` (signoff 1.6d), and the
  floorplan target check on its final database
  (``scripts/floorplan_targets.tcl`` with ``CHECK_STAGE=final``);
- a comparison of the top's wire estimate with its extracted wires, on the
  routed top of run r37 (section 4);
- two trials of the top's placement on views written from the new bank's
  placed database, in a build folder of their own at 3 threads (section 5);
- the top from synthesis to global route on the new bank's final views,
  ``make FLOW_THREADS=10 global-route-top``, on the flow of ``8fc621e``.

The flow scripts that the bank reads (``flow/load.tcl``,
``flow/global_place.tcl``) changed after the bank's stages had run. Both
changes act only where a level sets ``signal_wire_scale`` or gives unit
guides, and the bank does neither, so the bank's stamps were written again
for them without a new run.

2 Bank
======

The bank's core is sized from its synthesized cells times ``cell_growth``
at 53%, in steps of eight rows. The routed bank of run r36 held 1.48 times
its synthesized cell area, against the 1.40 of the setting, and read 54.2%
on a core 127.44 um tall. With ``cell_growth`` at 1.45 the core is one step
taller, 159.84 x 129.6 um (45.3% at the floorplan), and the partition is
161.568 x 131.76 um (21,288 um2), the outline that the bank had before the
fill victim change. 1.48 would have given one step more and a top over its
die-area goal.

====================================== ============== ==============
Stage                                  Setup          Hold
====================================== ============== ==============
Placed (23,052 cells)                  +84.3 ps       +3.4 ps
Scan                                   +10.3 ps       +9.6 ps
Clock tree (28,644 cells)              -23.6 ps       +3.7 ps
Global route, before repair            -40.1 ps       -56.3 ps
Routed, extracted (ECO's survey)       -45.3 ps SS    0.0 ps FF
After the ECO                          +1.5 ps SS     +1.0 ps FF
====================================== ============== ==============

After its repair the global route stage reads -1,731.2 ps, on a path
from the ``scan_en`` port through 22 BUFx24 in series that the repair
built to the scan enable pins. The detailed route and the ECO do not keep
that figure (above), and sign-off passes, but the chain stays a weakness
(section 7).

The detailed route ended with no violation after 8 passes (10,089, 1,431,
994, 83, 24, 19, 19 and 0) in 33 minutes 40 seconds at 12 threads, with
322,372 vias and a peak of 20.9 GB. The ECO put hold cells ahead of 2,540
scan inputs, split wide nets with 49 buffers, repeated 2 long nets and sized
up 144 drivers, and changed 3,132 cells in all. Its incremental route ended
with no violation after 8 passes (10,992, 1,583, 1,210, 68, 13, 11, 11 and
0) in 32 minutes 6 seconds of the router.

The floorplan target check passes on the final bank: utilization 53.4%
(target 53% within one point), SLVT 63 of 32,764 cells (0.2%), die
161.568 x 131.76 um, 21,288 um2 against 21,500 um2. On the final bank
netlist the project's scan shift simulation passes through all 10 chains
(6,379 flops, longest 638) and the four-state reset check passes on its 9
control outputs (``scripts/scan_shift.py`` and ``scripts/reset_x.py`` at
the bank level; the top level of both checks was not run, since the top has
no final netlist on this bank).

3 Bank sign-off
===============

``SIGNOFF PASS weaver_bank: 28 passed``, its last check done after 45 minutes 32 seconds at 4 jobs.
``--record`` wrote 21 figures to ``runs/signoff.csv``: setup +1.5 ps, hold
+1.0 ps, cell area 4,997.2 um2, core 20,715 um2, die 21,288 um2, power
54.0 mW (an estimate: SRAM power is stated), workload 986 and conflicts 873
lines per 1,000 cycles, BIST 5,228 cycles, hit latency 12 cycles. The
mutant check passed with the survivors it names in its log (3, 12 and 24
over all modules; 92, 93, 94, 100 and 104 in control logic). drc judged 48
of the die's 238 windows, as the check draws them.

The floorplan check of the flow (``flow/check_floorplan.tcl``), which CI
runs on the placed bank, grows the placed cells by an estimate of what
scan, the clock tree and hold repair add. Set to 1.48, the growth over the
synthesized cells, it read the placed bank at 54.1% and failed. The routed
cells are 1.44 times the cells after global placement (3,541 um2), and at
1.44 the check reads 53.3% at the floorplan and 53.4% after global
placement and placement.

4 The top's wire estimate
=========================

Placement, the clock tree stage and the ECO's sessions estimate signal
wires from their Steiner length on M6 and M7 (``signal_wire_layers``). On
the routed top of run r37 the placement estimate was written out
(``estimate_parasitics -placement -spef_file``) and compared net by net
with the extracted SPEF of the same database:

===================== ======= ================= =================
Estimated wire cap    Nets    Capacitance ratio Resistance ratio
===================== ======= ================= =================
under 1 fF            19,984  1.13              0.85
1 to 3 fF             4,665   1.30              1.65
3 to 10 fF            5,754   1.30              2.00
10 to 30 fF           12,551  1.55              1.99
30 to 100 fF          108     1.74              2.16
===================== ======= ================= =================

Routed, the long nets take vias, lower layers and detours, with about twice
the resistance and one and a half times the capacitance of the estimate.
On the same placement the worst setup slack at SS reads:

=========================================== ============== ==========
Parasitics                                  Worst slack    TNS
=========================================== ============== ==========
Extracted (routed)                          -465.3 ps      -70.9 ns
Estimate on M6 and M7                       -83.3 ps       -1.2 ns
Estimate scaled by 1.5 and 1.3              -227.8 ps      -29.8 ns
Estimate scaled by 1.75 and 1.42            -328.0 ps      -52.5 ns
Estimate scaled by 1.99 and 1.55            -440.7 ps      -87.0 ns
=========================================== ============== ==========

Over the 3,000 worst endpoints of each, the unscaled estimate read the
500 worst routed endpoints 181 ps optimistic (median) and the scaled one
74 ps, with the smallest spread of the four (median absolute deviation
56 ps). Single paths still differ both ways: the quiesce unit's idle path
reads -168.9 ps scaled against -465.3 ps extracted, where the routed clock
came 206 ps later at its launch than at its capture, and the staging
unit's fill credit reads -376.4 ps scaled against -179.5 ps extracted.
Commit ``c2626f7`` sets ``signal_wire_scale {1.99 1.55}`` at the top, so
that repair before the route and the ECO's estimate of the nets that it
changes see the wires about as routed. The global route stage's estimate
from the route's guides and the kit's layer values is not scaled.

5 Unnamed registers at placement
================================

With the scaled wires, the first trial placed the top at -279.7 ps
(TNS -17.5 ns) with an ideal clock. Its worst paths ran from a register
that synthesis had left without a hierarchical name (``_42945_``, which
drives only the staging unit's logic; the synthesis log extracts no state
machine, and why the name is lost was not traced) through about 500 ps of buffered wire to the
multicast tags: the register stood at x = 540 um, while the staging unit
lies at x = 38 to 83 um. Seven of the staging unit's unnamed registers stood
at x = 339 to 540 um, since no unit guide names them. Commit ``8fc621e``
gives each unnamed register to the guide that holds most of the named
registers it drives within 12 levels of logic. In the second trial, which
ran a form of that change that also counted clock gates, the placed top
read -247.5 ps with TNS -1.1 ns, and the multicast tags left the worst
paths.

6 The top to global route
=========================

The top's die is 842.4 x 168.48 um (5.0:1, 141,928 um2) on the new bank,
and the flow's floorplan check passes on the placed top (area, aspect,
8.208 um channels, pin edges, layers; scan not yet inserted there).
Seven unnamed registers joined the staging unit's guide and one each of the
eight slice guides. On scaled wires:

====================================== ============== ========== ========
Stage                                  Setup (SS)     TNS        Cells
====================================== ============== ========== ========
Global placement, ideal clock          -662.9 ps      -22.9 ns   44,793
Placed                                 -284.3 ps      -1.1 ns    44,815
Scan                                   -303.7 ps      -3.3 ns    45,440
Clock tree                             -274.4 ps      -3.3 ns    48,006
Hold session at FF                     +46.8 ps       \-         50,035
Global route (GR estimate)             -220.7 ps      -6.6 ns    50,035
====================================== ============== ========== ========

Hold at FF reads -26.3 ps after the clock tree and +5.7 ps after the hold
session. The worst paths after the clock tree are the staging unit's
waiter pick (from ``reserved`` into ``wait_pick``, a chain of about 40
AOI21 and OAI21 gates) and its reset register ``staging_rst_n[0]`` into
the fill credit and the fill stage's valid flags. In run r37, on unscaled
wires, the same stages read -7.9 ps placed and -32.7 ps after the clock
tree.

The global route ended with 964 overflow (M2 247, M4 404, M6 202, M7
91) and 2.17 million um of wire, against 379 on the bank of run r36 with
45,474 cells (build T3, run r34). Its estimate from the route's guides
reads -220.7 ps, TNS -6.6 ns and hold -26.1 ps, against -244.9 ps and
-26.2 ns for build T3; that estimate is not scaled and read the routed top
of run r37 220 ps optimistic. The overflow lies in the north band from
x = 150 to 400 um (795 of the 964 in the band, 354 of them at x = 350 to
400 um, over bank 1's pins). There the congestion report names mostly
repair buffers' nets and unnamed nets, and of the named ones the slices'
beat data, the banks' L2 address and request buses; the overflow of build
T3 lay at x = 325 to 400 um as well.
The repair on scaled wires added 4,561 cells against build T3 (cell area
8,982 against 8,196 um2).

.. image:: weaver_bank_r38.png
   :alt: The final bank of this run, M4 and M5

7 Open
======

- The top's detailed route, ECO and sign-off on this bank. A detailed
  route of the top took 3 hours 26 minutes at 12 threads on this machine
  (run r37).
- The staging unit's waiter pick is a chain of about 40 gates, and its
  reset registers drive long wires; both miss setup before the route.
- The bank's repair at global route builds a chain of 22 BUFx24 from the
  ``scan_en`` port. The route stage's report reads it at -1,731.2 ps, and
  sign-off passes on the final bank.
- ``make exit-bist`` and ``make handoff`` have not run on this bank.
- In the north band at x = 330 to 410 um, where the global route
  overflows most, the placed top holds 779 bus chain buffers, 500 wire
  repeaters, 516 placement buffers and 1,626 cells of unnamed logic
  (``3_2_place``). No placement against that overflow was tried.
