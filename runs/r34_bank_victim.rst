..
   ============================================================================
   r34_bank_victim.rst : bank rebuilt with the fill's victim chosen at T
   ============================================================================

===================================================================
Run r34: the bank rebuilt with the fill's victim chosen at T
===================================================================

1 Runs
======

Both levels were built from empty build folders on a new machine. The
bank was built on the RTL of ``d7167a5``, in which a fill chooses its
victim at T (section 2), with ``make final-bank`` at 10 threads up to its
detailed route and 6 threads from its ECO on. Its ECO was run five
times on the same routed database, one of them stopped before its route,
as the flow's faults were found and mended (section 4). The top was built on the first final bank views, on
the same RTL (the BIST, fill-write and idle stages included),
at 4 threads to global route, once as committed (build T1) and once with
the fill-write stages in boxes over the fill pins of banks 0 and 2
(build T2, section 6), and once more on the final bank views (build T3).

2 Fill victim
=============

A fill read its set's valid bits and pseudo-LRU state in the arbitration
cycle and forwarded at A only the operation at C. A request granted one
cycle ahead of the fill on the same set is at T in that cycle, and its
hit is known only from the tag compare there, so the fill's victim missed
it. When that request hit the pseudo-LRU victim, the fill evicted the line
it had just touched, and the next read of that line went to the L2 again.
The specification forwards both operations ahead (section 3).

The fill now writes its tag at T, with the victim chosen from
``t_state_valid`` and ``t_state_lru``, which already forward the request
one cycle ahead from its stage C registers. No request is granted while
the fill sits at A, so stage A is empty when the fill writes the tags.
The victim path starts at stage C registers and leaves the tag compare as
it was. Each fill costs one more grant cycle. The workload keeps every
line cached, so its figure does not move.

A step of the latency run (``test_victim_order``) reads lines 0 to 3 of
one set of bank 0, misses line 4 with the L2 answering after 20 cycles,
and reads line 0 again at every transfer edge from 2 before to 10 after
the edge that samples line 4's first fill beat, from core 0 (near pair)
and core 6 (far pair). Wherever that read hit, a later read of line 0
must hit too. On the RTL of ``3d2fcbd`` it failed:

.. code-block:: text

   BENCH FAIL test=latency cycle=43900: victim order, core 0 to bank 0 (near pair), offset 5: line 0 hit ahead of line 4's fill, which then replaced it, so the next read of line 0 went to the L2
   BENCH FAIL test=latency cycle=48239: victim order, core 6 to bank 0 (far pair), offset 4: line 0 hit ahead of line 4's fill, which then replaced it, so the next read of line 0 went to the L2

On ``d7167a5`` every offset passes, with the request one cycle ahead of
the fill at offset 5 on the near pair and 4 on the far pair, and
``make sim`` passes its 12 runs (workload 985, latency 12, BIST 5,228,
conflicts 870 and 886 lines per 1,000 cycles). The step covers one case,
a hit on way 0 with way 2 the right victim. A hit one ahead on other
ways, the invalid-way-first choice with a hit one ahead, and a parity
clear one ahead, which the change forwards as well, are not tested, and
the step checks that line 0 was kept, not that line 2 was replaced.

3 Bank build
============

The bank's figures by stage at SS are given in the following table.

=============================== ========= ========= ======== ==========
Stage                           WNS (ps)  Hold (ps) Cells    Cell area
=============================== ========= ========= ======== ==========
Placed                          +75.9     +3.4      23,052   3,449 um2
Scan                            +9.1      +9.6      23,192   3,969 um2
Clock tree                      -16.1     +3.0      28,721   4,691 um2
Global route, before repair     -121.1    -44.3     29,301   4,751 um2
ECO, fifth run, SS and FF        +4.8      +1.0      \-       \-
=============================== ========= ========= ======== ==========

The global route stage reports its repaired database with the scan
enable free, since its hold repair frees the test pins, and reads
-1,537.5 ps there, through a chain of 19 BUFx24 on ``scan_en`` that the
scan stage's repair built. Every sign-off mode holds ``scan_en``
constant, so that path is not timed at sign-off. The detailed route ended
with no violation in 18 minutes 51 seconds at 10 threads.

4 ECO
=====

The ECO had not run on the bank since the bank's layout of runs/r16, and
stopped in its setup session with STA-2200: the hold-cell swap looked its
endpoints up again by name as pins, and one endpoint was a port
(``scan_out[0]``, 9.7 ps short of the 12 ps margin). Endpoints are now
looked up as a pin or else a port (commit ``585b9de``).

Its second run ended at +12.8 ps setup at SS and -19.9 ps hold at FF.
Sign-off of that bank gave SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  slack        48 of 54 items passed
           fail hold/func/FF: -0.019857 ns (at least 0), u_queue.data_q[0][151]$_DFFE_PP_/QN to u_queue.data_q[2][151]$_DFFE_PP_/SI; 3 of 13647 endpoints miss, by 0.04379 ns in all
   FAIL  clocks       13 of 15 items passed
           fail port_skew/func/SS/clk_core: 0.053944 ns (at least 0.0469), fill_data_q[109]$_DFF_P_/CLK at 0.3906, mean 0.3366; 3 of 753 port registers over

The hold misses are scan inputs fed straight from the previous flop of
their chain, launched at 178.7 ps and captured at 238.6 ps on another
clock branch. The ECO's hold repair had left them 8 ps, and its route,
which routes every net again, clock nets included, moved their skew by
28 ps. The three port registers hang on one leaf buffer with 67.4 ps of
delay. Two steps were added (commit ``53f74f5``):

- Before the route, each scan input under ``eco_scan_hold_margin`` at FF
  gets a hold cell. At 40 ps the bank took 5,431 cells (317 um2, 1.6 points of
  utilization, beyond the 53% target's one point), so that run was
  stopped before its route. At 20 ps it takes 2,467 HB1xp67 cells
  (144 um2, 0.7 points).
- After the route, at SS and before the setup swaps, the clock buffer of
  each port register later than the mean arrival by more than
  ``eco_port_skew_target`` (40 ps) takes its SLVT flavour, up to three
  levels of its tree. The step counts the 753 port registers that
  sign-off counts. On the second run's final database three swaps took
  ``fill_data_q[109]`` to 33.9 ps after the mean by the step's own count
  (54 ps by sign-off's), with no register more than 25.6 ps ahead of it.
  The fourth run needed one.

The fourth run's route took 33 minutes 44 seconds at 6 threads with a peak
of 26.3 GB, against about 10 minutes without the hold cells, and ended
with no violation, at +1.3 ps setup at SS and +1.0 ps hold at FF. Its
sign-off passed slack and clocks and failed electrical on one pin:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst _27609_/A2 0.3375 ns (at most 0.32)

A BUFx4 drives three loads 84 um away on that net (fill data into data
macro 3's write logic), 244.8 ps at the first route and 337.5 ps at the
ECO's. The ECO's slew step sizes a driver up and splits a net of more than
8 loads, so it left this net as it was. A net of fewer loads that sizing
leaves over the ECO's tightened limit (220 ps) now gets one buffer halfway
from its driver to its loads, which halves the wire. The fifth run
repeated 3 nets this way. Its route took 30 minutes 13 seconds at 8
threads (peak 21.9 GB), two port clock buffers were swapped and the fast
corner's swaps left no endpoint under the swap margin. Its figures are in
the table of section 3.

5 Sign-off
==========

Sign-off of the fifth run's bank, every check with ``--record``, passed
(signoff 1.6d):

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS weaver_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are given in the following table, against the pass of run r31
before the change.

================================ ============== ==============
Figure                           Run r31        Run r34
================================ ============== ==============
Setup slack at SS                +2.5 ps        +4.8 ps
Hold slack at FF                 +1.4 ps        +1.0 ps
Synthesized cells                23,356         22,890
Cell area                        4,888 um2      4,978 um2
Die area                         21,288 um2     20,939 um2
Power                            53.95 mW       53.97 mW
IR drop, VDD and VSS             \-             0.33% and 0.35%
Workload                         984            986
Conflicts                        881            873
BIST cycles                      5,204          5,228
Mutants caught                   \-             27 of 30, 15 of 20 in control
================================ ============== ==============

The worst setup path is ``fill_data[109]`` into its port register, and the
worst hold path at FF runs from ``u_slots.land_q[5][21]`` to
``u_slots.head_q[5][21]``. The drc check ran on 45 of the die's
221 windows. Power and IR rest on the SRAMs' stated power and their
typical-only views, so they are estimates. The bank's synthesized area is
smaller with the change, so its floorplan came out one step of eight rows
lower, 161.568 x 129.6 um, and the top's die 842.4 x 166.32 um.
``runs/signoff.csv`` holds the new figures.

6 Top at global route
=====================

The top with the BIST, fill-write and idle stages was placed and routed
globally on the first final bank views, as committed (build T1) and with
its two fill-write stages in boxes 24 by 14 um over the fill pins of
bank 0 (x 186 to 210 um) and bank 2 (x 526 to 550 um) at the band's south
edge (build T2). The figures at SS are given in the following table.

======= ============= ============= ============= ============ ==========
Build   Tree WNS      Route WNS     Route TNS     Overflow     Wire
======= ============= ============= ============= ============ ==========
T1      -74.1 ps      -347.0 ps     -44.2 ns      358          2.14
T2      -82.0 ps      -482.6 ps     -94.7 ns      9,089        \-
T3      -32.7 ps      -244.9 ps     -26.2 ns      379          2.27
======= ============= ============= ============= ============ ==========

(global route on its own estimate, wire in millions of um). Build T1's
overflow lies on M2 (102), M4 (190) and M6 (59), 200 of it at x 325 to
400 um in the band, over bank 1's beat and fill pins, where 844 bus-chain
buffers, 483 wire repeaters and 253 repair buffers stand with beat stage 1
and three request stages. Left to the placer, both fill-write stages
stand mostly at x 190 to 270 um (medians 215 and 224 um), so both their
buses pass that place on their way to banks 1 to 3. Its worst path is the
beat bus from stage 0, over bank 0's pins, to port slice 7, about 600 um.
In build T2 the stages' input and output buffers stayed where the placer
had put them, and the route's demand rose by 15% over banks 1 and 2. The
boxes are not kept.

Build T3 is build T1's settings on the bank's final views of section 5,
from global placement on at 8 threads, after the top's stages took the
bank's views among their inputs (commit ``df3a308``): until then only the
floorplan hashed them, and it came out identical on the new views. Its
overflow (M2 118, M4 182, M6 68) lies at x 350 to 400 um (143) and 150 to
200 um (82), and its worst path runs from the staging unit's
``withdraw_wait[1]`` register. T1 and T3 differ in the bank's timing views
and in the thread count, so their figures are not a comparison of one
change.

Build T1's detailed route was started at 8 threads and stopped in its
first pass, at half of it with 27,498 violations after about 20 minutes,
to leave memory for the bank's ECO, whose route took 22 to 26 GB.

7 Picture
=========

M4 and M5 of the bank's final stage are drawn in
``runs/weaver_bank_routed_r34.png``, written by ``flow/layout_image.tcl``
(``FLOW_STAGE=6_final``, ``FLOW_IMAGE_LAYERS="M4 M5"``, 1,000 pixels) and
reduced to 700 pixels and 16 colours with ImageMagick's ``convert``.

.. image:: weaver_bank_routed_r34.png

Build T3's M6 congestion at global route is drawn in
``runs/weaver_gc_congestion_m6_r34.png``, written by
``flow/congestion_map.tcl`` (``make global-route-top``) and reduced to 32
colours.

.. image:: weaver_gc_congestion_m6_r34.png

8 Not run
=========

The top was not routed in detail on the bank's final views of section 5,
nor taken to its ECO, final stage or sign-off. Flat timing, skew,
scan shift, reset and floorplan checks were not run on either level.
``make exit-bist`` and ``make handoff`` were not run. The bank was built
at 10 and 6 threads, and a build at the flow's default of 4 threads is
not known to give the same database.
