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
bank views of run r16, in three builds. The first (commit aa8ccd3) brought
the bus chains and went through global route. The second (commit 7aa8c9f
without its last settings change) used ``BUFx12f_ASAP7_75t_L`` chains with a
buffer beside each partition output pin and went through global route. In
both, repair on the route's parasitics was stopped after 40 and 30 minutes
without having finished its first pass. The third is the second with that
repair left out (commit 7aa8c9f): its stages up to the clock tree were
restamped for the settings change, which only global route reads, and it
went on to detailed route.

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

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1255404        445253           35.47%             3 /  0 / 707
   M4             1196556        414047           34.60%             3 /  0 / 942
   M6             3796060       1304679           34.37%             5 /  1 / 588
   M7             3705139        583750           15.76%             1 /  4 / 912
   Total         13234843       3407933           25.75%            14 / 12 / 3517
   [INFO GRT-0303] Global routing runtime = 00:22:06

The M6 map (``weaver_gc_congestion_m6_r18.png``) shows the buses spread
over the upper 60% of the banks, where run r16's route used only the top
30 um, and the band's M6 full. The lowest fifth of the banks is still
unused. The router reaches it only by a detour of twice the distance from
the band at every chain buffer.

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

6 Open
======

- The figures of detailed route and of the ECO are not yet in this record.
- The lowest fifth of M6 over the banks is unused, and every chain pays a
  detour down to its track and back. Transport lanes with the chain
  buffers in the channels between the banks, at the lane's height, were
  not tried.
- The deep logic from ``u_staging.release_slot_q`` into the multicast
  queue's tags (528 endpoints at the tree stage, about 30 gates) is
  unchanged.
