..
   ============================================================================
   r20_top_detailed_route.rst : top detailed route and rebuild on new RTL
   ============================================================================

=====================================================================
Run r20: the top's detailed route, and the top on the changed RTL
=====================================================================

1 Runs
======

Three kinds of run were made. The fourth build of run r18 (RTL of commit
c42ddd7) went into detailed route from its global route database, at 8
threads. An ECO route that keeps the wires of untouched nets was tried on
the bank's own ECO databases of run r16, with a script kept outside the
repository. The top was then built again on the RTL of commit 52e65ec, which
holds the request limit of 4 (run r19), the multicast queue without
compaction (commit 0ba8b6d) and a ready register whose count in the RTL no
longer depends on the request's bank bits (commit fd4ac7e), at 4 threads
through global route. Both top builds use the final bank views of run r16.

2 Detailed route of the fourth build
====================================

The router's violation count after each pass is given in the following
table. Its first pass took 22 minutes and 22.9 GB at its peak, and the
later passes 7 to 28 minutes each.

===== =========== ===== ===========
Pass  Violations  Pass  Violations
===== =========== ===== ===========
0     40,864      9     866
1     14,153      10    577
2     13,339      11    424
3     4,015       12    284
4     2,422       13    266
5     1,826       14    239
6     1,523       15    203
7     1,318       16    201
8     1,011
===== =========== ===== ===========

The violations of the first pass lay mostly on M2 in the north band
(end-of-line keep-out 10,080, shorts 3,667). From pass 10 on, the router
used about two of its eight threads, since few windows held violations, and
each pass removed only about a tenth of what was left, and pass 16 (28
minutes) removed two. The route was stopped after pass 16, four and a half
hours in, with 201 violations: 153 on M2 (end-of-line keep-out 78, shorts
44, end-of-line 21, spacing 10), 19 on M4 and 18 on M3. Wire length stayed
at 1,730,597 um, against 1,946,228 um of global route guides.

The router's report after pass 10 places all of its 577 violations in the
north band (y above 140 um), 543 of them in three spots: x of 450 to 500 um (265), 350
to 400 um (127) and 600 to 650 um (151). The cells placed in the band there
are given in the following table (standard cells, fill and taps left out,
from the global route database). The first two spots hold the staging
unit, whose multicast queue and slot logic sit beside the port slices'
registers, the bus chains' buffers and the hold buffers.

================ ======= ========== ============= =============================
Band, x (um)     Cells   Cell area  Share of band Largest groups
================ ======= ========== ============= =============================
440 to 500       3,974   662 um2    34%           wire 340, multicast queue 313
340 to 380       3,298   600 um2    46%           wire 262, staging slot ids 209
590 to 640       2,418   459 um2    28%           wire 178, port slices 168
150 to 250       3,672   666 um2    21%           wire 504, port slices 271
================ ======= ========== ============= =============================

The route was stopped, so this build has no routed database, GDS or
sign-off run.

3 ECO route keeping wires
=========================

The flow's ECO (``flow/eco.tcl``) routes every net again after its repair,
which took 21 minutes on the bank and would take about four hours on the
top (section 2). A variant was tried that takes up only the wires of nets
whose pins changed or that touch a new, resized or moved cell, routes all
nets globally, and leaves the rest to the detailed router as routed. On the
bank's ECO of run r16 it took up 874 nets of 31,498.

The detailed router stopped twice with DRT-1231, at the scan enable pins of
two flops (``u_data3.u_collar.fail_addr_q[3]`` and
``u_lru.valid_q[11][0]``), whose nets had kept their wires. With the wires
of the 114 scan enable nets of the ``SDFHx`` flops taken up as well, it ran
through, but its first pass left 7,690 violations and from the fourth pass
on the count stayed at 1,165 until pass 64: shorts on M2 to M5 (795),
end-of-line keep-out (299) and the rest, between wires that were kept and
wires that were routed again. The variant therefore gives no routed
database, and the flow keeps its full reroute. An ECO of the top must plan
for about four hours of routing, or repair before detailed route.

4 Top on the changed RTL
========================

The top built on commit 52e65ec is compared stage by stage with the fourth
build of run r18 in the following table (setup at SS, hold at FF after the
tree, flow estimates; global route on its own parasitics before repair).

========================== ===================== =====================
Figure                     r18, fourth build     r20 (52e65ec)
========================== ===================== =====================
Synthesized cells          26,109                24,690
Placed setup               -28.5 ps              -5.3 ps (TNS -7.5 ps)
After scan                 \-                    -48.6 ps
After the clock tree       -89.9 ps (TNS -36.7   -68.4 ps (TNS -0.75 ns)
                           ns)
Hold after the tree, FF    +5.7 ps               +5.8 ps
Cells at global route      43,666                42,272
Global route overflow      35                    19
Setup at global route      -438.0 ps (TNS        -362.7 ps (TNS -132.9
                           -265.4 ns)            ns)
Hold at global route, SS   -103.2 ps             -79.1 ps
========================== ===================== =====================

Timed again in a session of its own on the tree-stage database (placement
parasitics), the top has 76 failing endpoints at worst -150.7 ps, against
912 at -154.0 ps for the fourth build, of which 750 were in the multicast
queue. The queue has none now. The remaining failures start at the port
``core_req_addr[238]``, the bank bits of core 7's request, and end in core
7's line credit counters (41 endpoints), ready register (7) and clock gate
enables (10). On the route's parasitics the path reads -359.0 ps: an input
buffer drives two long wires (146.6 ps and 182.4 ps through an ``OR3x2`` and
an ``OA211x2``), since the credit logic of slice 7 is placed far from its
pins, and a hold buffer of 85.6 ps sits on the input. The port budget's
reference clock arrives at 994.6 ps on the route's parasitics and the
ready register's at 852.0 ps. Commit fd4ac7e did not take the bank bits off
this path in the netlist: its count and the skid buffer's agree whenever one
is under 2, for every input, so synthesis built the ready from the shared
count, whose ``OR3x2`` (``_29774_``) reads ``core_req_addr[238]``. The 1,318 failing endpoints on the route's
parasitics are led by ``core_rsp_data`` (455 endpoints, TNS -50.3 ns), the
fill data into ``u_bank3`` (104), the multicast data (83) and clock gate
enables (74), all on the long buses, which the ECO repairs for slew.

``weaver_gc_congestion_m6_r20.png`` shows M6 use after global route of this
build.

5 Checks on the changed RTL
===========================

On the merged sources (RTL of 52e65ec, bench of run r21), ``make sim``
passes its twelve runs (workload 990 lines per 1,000 cycles, conflicts 892
and 899) and ``make coverage`` reads 99.4% of lines and 99.4% of branches.
The mutant check at the top catches 25 of 30 over all modules against 26
and 16 of 20 in control logic against 14. The survivors over all modules
are a bit of the scheduler's ``all_credit``, ``phase_q`` in
``weaver_gc.sv``, ``command_ack`` in the quiesce unit, a constant of the
multicast queue's ``armed`` write and a port slice's ``idle``.

The bank's synthesized netlist is unchanged by the request limit (same
SHA-256 as the signed-off one, 23,364 cells in the flow's count), so its
stages were restamped and not rebuilt. Its whole sign-off run on these
sources (4 jobs, 27 minutes) gave SIGNOFF FAIL with 27 checks passed.
``record`` failed on the conflict throughput (900 against the recorded 881
lines per 1,000 cycles, 2% allowed). ``gatesim`` failed ``+test=resets``
from seed 1 on both netlists, and again when run alone after the bench fix
of run r21:

- synthesized netlist: ``core_req_ready never high after 3 edges of rst_n
  low``, a check that the test's traffic caught the ready high one edge
  before its reset count in at least one of 8 rounds (0 of 8 here). Under
  the request limit a core's ready is low more often.
- final netlist: ``unmapped address 0x020 reads 0x57474331 during traffic``
  during the test of ``ctrl_rst_n`` alone, a read of an unmapped address
  answered with the ID value.

``+test=resets`` passes on the RTL from seeds 1 to 30 and from all ones.
The cause of the second failure was not found in this run.

6 Conclusions
=============

The revised top's detailed route comes down from 40,864 to about 200
violations in four hours and then stalls, all of them in the north band
where the staging unit and the port slices' registers crowd M2. The band's
cell density at those spots (34 to 46% of the band's area in cells, before
fill) is the cause to remove before the next detailed route. The changed
RTL removes the multicast queue's failures, and the next build's worst path
is core 7's credit logic, placed away from its pins. The top's ECO needs a
routing step that a session can afford.

7 Not run or not finished
=========================

- The fourth build's detailed route was stopped after pass 16 at 201
  violations, when passes no longer removed them, so no routed database,
  ECO, GDS or sign-off run of the revised top exists.
- The top on commit 52e65ec was not routed in detail.
- The ECO route variant of section 3 is not in the repository.
- The two ``gatesim`` failures of section 5 were not debugged, and the
  bank's figures were not recorded again.
