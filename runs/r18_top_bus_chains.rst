..
   ============================================================================
   r18_top_bus_chains.rst : top global route with bus chains
   ============================================================================

=====================================================
Run r18: the top's buses as chains, and its route
=====================================================

1 Runs
======

The top was built at 8 threads on the RTL of commit c42ddd7, with the final
bank views of run r16, in four builds. The first (commit aa8ccd3) brought
the bus chains and went through global route. The second (commit 7aa8c9f
without its last settings change) used ``BUFx12f_ASAP7_75t_L`` chains with a
buffer beside each partition output pin and went through global route. In
both, repair on the route's parasitics was stopped after 40 and 30 minutes
without having finished its first pass. The third is the second with that
repair left out (commit 7aa8c9f): its stages up to the clock tree were
restamped for the settings change, which only global route reads, and it
went on to detailed route, which was stopped. The fourth takes the north
band's extra derate off (section 6) and went on from the clock-tree stage.

Before the builds, global route was run alone from the clock-tree database
of run r16 with every non-default rule taken off, and on the placed
databases with and without chains, with 3 or 10 rounds. These trial runs
and the counts of nets across the strip were made with scripts kept
outside the repository.

2 Nets across the strip
=======================

Global route from the tree stage of run r16, every rule off, three rounds,
left 495,403 overflow (M6 242,695, M2 113,992, M4 100,702). The guides put
M6 over the banks only in the top 30 um below the north band, over its
capacity there, and little below. The count of nets whose pins span the
middle of the strip gave the cause.

=========================================== ========= ========= =========
Cut across the strip                        x = 300   x = 421   x = 500
=========================================== ========= ========= =========
Placed top of run r16, nets                 2,476     2,322     2,340
Same, distinct signals behind the buffers   \-        1,614     \-
Placed top with bus chains, nets            1,713     1,636     1,756
=========================================== ========= ========= =========

A bank's beat bit to the eight port slices was the typical case. From the
pin of ``u_bank3`` at x = 687 um its buffer tree ran west to x = 156, east
to 783, west again to 382 and on to 63, three to four crossings of the
strip for a net of 720 um. Timing-driven placement leaves its buffers where
they stood before the unit guides and the port registers move their loads,
and repair then buffers the net along that tree. Of 9,662 repair buffers
on such nets, all were taken off, and each of the 1,143 nets of 3 to 24
loads spread over more than 200 um was rebuilt as one chain each way from
its driver (``flow/global_place.tcl``).

3 Global route
==============

The figures of each global route are given in the following table. Timing
is at SS on the route's parasitics, before any repair.

====================================== =========== ========== ========== ========== ==========
Database                               Rounds      Overflow   M6         WNS (ps)   TNS (ns)
====================================== =========== ========== ========== ========== ==========
r16 tree stage, rules off              3           495,403    242,695    -1,208.7   -629.6
Placed, chains of ``BUFx4``, no tree   3           75,589     45,493     \-         \-
Placed, chains of ``BUFx4``, no tree   10          808        124        \-         \-
Tree stage, chains of ``BUFx4``        10          2,824      483        -644.2     -477.2
Tree stage, ``BUFx12f``, pin buffers   10          3,517      588        -557.1     -335.0
====================================== =========== ========== ========== ========== ==========

The placed databases had no clock tree, so their timing is not given. The
chains also took the placed top from 39,941 cells and 6,553 um2 to 38,487
and 5,261 um2 at -28.5 ps (was -33.0 ps), and 38,902 cells and 6,463 um2
with the stronger chains. The third build's clock tree stage reads -89.9 ps
(TNS -36.7 ns) at SS and +5.7 ps of hold at FF, with 43,666 cells and
7,593 um2.

The cell count of the third build by stage is given in the following
table, from each stage's report.

============================ ======= ========= ==============================================
Stage                        Cells   Area um2  Added by the stage
============================ ======= ========= ==============================================
Synthesis                    26,109  \-        \-
Global placement and repair  38,877  6,458.0   port buffers, 7,071 chain buffers, repair
Setup repair                 38,902  6,463.2   sizing, 25 cells
Scan                         39,202  6,998.4   scan flops swapped in, lockup latches
Clock tree and setup repair  41,780  7,400.9   trunk, taps, tap delays, 887 tree buffers
Hold repair at FF            43,666  7,593.4   1,886 hold cells
============================ ======= ========= ==============================================

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1255404        445253           35.47%             3 /  0 / 707
   M4             1196556        414047           34.60%             3 /  0 / 942
   M6             3796060       1304679           34.37%             5 /  1 / 588
   M7             3705139        583750           15.76%             1 /  4 / 912
   Total         13234843       3407933           25.75%            14 / 12 / 3517
   [INFO GRT-0303] Global routing runtime = 00:22:06

The third build's M6 congestion map showed the buses spread over the upper
60% of the banks, where run r16's route used only the top 30 um, and the
band's M6 full. The router reaches the lower tracks only by a detour of
twice the distance from the band at every chain buffer.

4 Timing after global route
===========================

With the first chains, a bank's output pin drove 102 fF of wire to its
first chain buffers on the route's parasitics (505 ps of slew, 415 ps in
the pin's arc and 625 ps in the next buffer), because the route to them
went down over the partition on M7 and back. ``BUFx4`` chain stages took
100 to 137 ps each. A buffer beside each partition output pin and
``BUFx12f`` chains took the worst path from -644.2 to -557.1 ps. The worst
paths of the third build are an OR reduction of the eight slices' idle
bits into ``u_quiesce`` (-557.1 ps), the request address from slice 5 to
``u_bank0`` and ``u_bank1`` (-467.8 ps) and the staging reset register's
fan-out (-466.3 ps). Each has weak placement buffers driving a detoured
wire (a ``BUFx3`` into 56.8 fF, 221 ps).

5 Repair on the route's parasitics
==================================

Slew and capacitance repair after global route was stopped twice. A stack
trace of the running session showed the reason: every repeater that repair
adds asks for the parasitics of the changed nets, and the router then
routes them again with its maze router on the crowded graph. Setting the
router's rounds to zero for that repair made no difference. The top now
goes to the detailed router without repair, and the routed database's ECO
repairs slew, capacitance and timing.

6 Detailed route and the band's derate
======================================

The third build's detailed route was stopped after 87 minutes, in its
third optimization pass, with about 15,000 violations left and no longer
falling.

::

   [INFO DRT-0199]   Number of violations = 39033.
   [INFO DRT-0199]   Number of violations = 14745.
   [INFO DRT-0199]   Number of violations = 14986.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    121      0     94      0     21      0   1236      0
   Short                0    439     17    182      1    117      3     27      0   1008    275   2500
   eolKeepOut           0   2517      0    422      0    516      0    112      0    836      0   1180

Most of them lie on M6, V6 and M7, where the detours of section 3 run.
Those detours came from the global route's own settings: the band's M2
and M4 had 30% of their capacity taken off on top of the level's 25%, to
push the buses onto M6 over the banks. Global route run alone on the same
tree-stage database without that derate gave the following figures.

====================================== ========== ========== ========== ========== ==========
Band M2 and M4                         Overflow   M6 demand  M7 demand  WNS (ps)   TNS (ns)
====================================== ========== ========== ========== ========== ==========
Derated by 30% more (third build)      3,517      1,304,679  583,750    -557.1     -335.0
Level's adjustment only                20         973,077    291,494    -425.5     -256.2
====================================== ========== ========== ========== ========== ==========

With the buses as chains the band's own tracks are wanted again, so the
derate is dropped from the top's settings. The fourth build is the third
with that change, from its clock-tree stage on (restamped, since only
global route reads the setting).

7 Fourth build
==============

The fourth build's global route took 14 minutes and left 35 overflow.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1511337        608940           40.29%             1 /  0 /  7
   M4             1452675        564802           38.88%             1 /  0 / 22
   M6             3796060        986600           25.99%             1 /  0 /  4
   M7             3705139        305176            8.24%             0 /  1 /  1
   Total         13746895       3025188           22.01%             4 /  1 / 35

On its parasitics, before any repair, setup reads -438.0 ps at SS (TNS
-265.4 ns) and hold -103.2 ps at SS. The worst paths now run through weak
placement buffers on wide nets rather than detours: the staging reset
register's fan-out into the multicast queue reaches its loads through a
``BUFx3_ASAP7_75t_L`` driving 36 loads and 42.6 fF (288 ps) and a
``BUFx2_ASAP7_75t_L`` driving 41.3 fF, which the ECO's design repair on
the routed parasitics is to take. The M6 map
(``weaver_gc_congestion_m6_r18.png``, this build) shows the buses in the
band and the upper 45% of the banks.

Its detailed route was stopped after its first pass (22 minutes, 8
threads), so that the session could end between runs, with 40,864
violations against 39,033 at the same point of the third build. They now
lie mostly on M2 in the band rather than on M6 to M7, and the routed wire
is 1,730,170 um against 1,946,228 um after the same pass.

::

   [INFO DRT-0199]   Number of violations = 40864.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3667    151    897     13   1058     63    207     79   1869     26    360
   eolKeepOut           0  10080      0   1757      0   2045      0    385      0    435      0     55
   Total wire length = 1730170 um.

Whether the later passes clear the band's M2 was not seen.

8 Open
======

- The top is not routed in detail. The fourth build's global route is the
  starting point of the next detailed route, then the ECO (design repair,
  setup at SS, hold at FF), the GDS and the sign-off run.
- The lower half of M6 over the banks is unused, and a chain that leaves
  the band pays a detour down to its track and back. Transport lanes with the chain
  buffers in the channels between the banks, at the lane's height, were
  not tried.
- The deep logic from ``u_staging.release_slot_q`` into the multicast
  queue's tags (528 endpoints at the tree stage, about 30 gates) is
  unchanged.
