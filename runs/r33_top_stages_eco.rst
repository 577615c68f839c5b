..
   ============================================================================
   r33_top_stages_eco.rst : the top with transport stages routed, repaired, judged
   ============================================================================

===================================================================
Run r33: the top with transport stages routed, repaired and judged
===================================================================

1 Runs
======

Build H6 of run r32 (RTL of ``80b7c04``, flow of ``69aa8ce``, the bank of
runs/r26) went on from its global route to detailed route, the scripted
ECO, the final stage and sign-off. Four more builds took other placements
or the RTL with the BIST, fill and idle stages to global route.

=========== ============ ===========================================================================
Build       Commit       Change
=========== ============ ===========================================================================
H6          ``69aa8ce``  detailed route, ECO, final stage and sign-off; the final stage of
            ``2052667``  ``2052667`` routes again the net that the ECO's route left shorted
H7a         ``8f136ff``  RTL of H6, with every stage's output inverters and buffers at their
                         register and each slice's ready cone at its pin (section 7)
H7b         ``6d020e4``  RTL with BIST, fill-write and idle stages, no guides for them
H7c         ``4145684``  as H7b, a guide box along its run for every new stage
H7d         ``8377ff1``  as H7c without the fill-write stages' boxes
=========== ============ ===========================================================================

Build H6's detailed route and ECO ran at 14 threads, its final stage at
12, build H7a at 4, builds H7b and H7c at 2 and 1 and build H7d at 6
threads, beside the ECO.

2 Detailed route
================

Build H6's detailed route ended with no violation after 10 passes
(27,676, 7,893, 6,365, 463, 131, 63, 34, 10, 10 and 0) in 58 minutes at 14
threads, with 881,662 vias and a peak of 28.0 GB, against 1 hour 48
minutes for build H4 of run r32.

3 ECO
=====

The ECO (``make final-top``) reports each session on the parasitics
extracted from its own database. Its route took 96 minutes, with its
global route's overflow rounds, and stopped after its 30 passes
(``route_end_iteration``) with one marker left, a short between a signal
net and a VDD strap on M7 (section 5).

==================================== ============ ============= ============
Session                              Setup WNS    Setup TNS     Hold WNS
==================================== ============ ============= ============
Routed, SS                           -453.2 ps    \-            -88.7 ps
Routed, FF                           +35.9 ps     \-            -102.9 ps
After setup repair, SS               -111.0 ps    -3.03 ns      -89.0 ps
After hold repair, FF                +122.4 ps    \-            +8.0 ps
Routed again, SS                     -275.0 ps    -43.01 ns     -16.7 ps
Taps aligned, SS                     -292.1 ps    \-            -82.6 ps
After threshold swaps, SS            -233.6 ps    -25.47 ns     -79.1 ps
After threshold swaps, FF            +58.4 ps     0.0 ns        -8.6 ps
==================================== ============ ============= ============

Setup repair inserted 353 buffers on 1,163 nets over the slew limit and
took setup from -453.2 to -111.0 ps, and hold repair inserted 5,232 hold
buffers at FF. Routing every net again took setup back to -275.0 ps. The
tap alignment read a mean register arrival of 1,079.8 ps at SS and swapped
157 cells, and the swap sessions then swapped 1,010 cells to SLVT for
setup and 62 to a slower flavour for hold, leaving 8 hold endpoints short
at FF. Before the alignment the taps' sink windows lay between 942.5 and
1,179.1 ps, the partitions' between 883.1 and 1,076.0 ps.

A probe on the ECO's database with its parasitics at SS grouped 305
failing endpoints by the start and end of each one's worst path (sign-off
counts 402 in section 4, and the probe's listing may stop short). The
largest groups:

============================================================ ==========
Start -> end                                                 Endpoints
============================================================ ==========
``core_req_addr`` ports -> port slices and their clock gates 69
``u_staging.fill_data``, ``fill_slot``, ``fill_entry`` ->    71
``u_bank3`` fill pins
unnamed register ``_42283_`` -> ``u_staging.mcast_tag``      54
and ``u_stage0``
``u_staging.arrive_mask`` -> multicast queue                 45
``l2_req_ready`` port -> ``u_l2_arb`` request registers      37
beat stages -> port slices                                   6
staging unit's reset registers -> staging unit               3
============================================================ ==========

The beat stages' paths, 317 failing endpoints in build H4 of run r32,
are down to 6. The worst path, -233.6 ps, runs from the staging unit's
reset register ``staging_rst_n[0]``, which the placer left in region 2
with its clock at 1,079.7 ps, through 15 buffers to
``u_staging.l2_fill_credit`` in region 0, clocked 132 ps earlier.

4 Sign-off
==========

``signoff run signoff/weaver_gc.toml`` ran with every check but drc,
mutants and record (signoff 1.6d, 6 jobs, 20 minutes) on build H6's final
stage of ``69aa8ce``. It gave SIGNOFF FAIL: 21 checks passed, gatesim,
routing and lvs failed, slack, clocks and electrical stayed open (their
rows in ``signoff/pending``), and frozen, antenna, rebuilt and faults had
nothing to judge.

- routing and lvs failed on the one short that the ECO's route left:
  ``VDD and net27026 at 169.104 130.360 um`` on M7. The net runs from a
  repair buffer at x = 169 um to the L2 arbiter's request register.
- gatesim failed on the workload over the synthesized netlist:
  ``workload: 979 lines per 1,000 cycles, below 980`` at seed 1. The
  target is the bench's own bar, and the transport stages had left the RTL
  at 980 to 988 over 20 starts (runs/r29).
- slack: setup -233.6 ps at SS in ``func`` and ``bist`` (402 of 17,200
  endpoints, TNS -25.47 ns), -40.7 ps at TT; hold -79.1 ps at SS (67
  endpoints), -8.6 ps at FF (7) and -90.3 ps in ``shift`` at SS, from
  ``csr_awaddr[5]`` into the CSR's write address register.
- clocks: port registers up to 79.7 ps from the mean clock arrival at FF
  and 57.4 ps at TT against 46.9 ps (273 and 187 of 2,489 over), within it
  at SS.
- electrical: 306 pins over 320 ps at SS, worst 629.2 ps at the input of a
  repair buffer, and a beat stage's scan input at 605.6 ps.

Power reads 270.1 mW. Every other check that ran passed.

5 The short left by the ECO's route
===================================

The short lies where the net's guide runs down a single gcell column on
M7 (x 168.72 to 169.29 um) through one of the via stacks from the VDD
strap on M8 along the band's south edge to M6, at y 129.56 to 131.16 um.
The final stage of commit ``16ded16`` removed the net's wires and routed
it again inside its old guides: the short came back, and one marker
stayed through 18 passes, when that run was stopped. With guides 2 um
round the marker on M6 and M7 alone (M8 lies outside the signal layers),
a spacing marker between the net and the same via stack on M7 stayed
through 20 passes (``168.9920, 130.3330 - 169.0460, 130.3870``). The
final stage of commit ``2052667`` also widens every guide of the net by
2 um, so that its whole run on M7 can take another track, routes it again
in at most 20 passes without touching the other nets, and fails if a
marker or an unrouted net is left. Each of these runs takes about 25
minutes at 12 threads, most of it in the router's first two passes over
the whole die.

Its first run on build H6 was stopped by the machine's memory limit
(the kernel ended the router at 25.6 GB while the flat timing check of
section 6 ran beside it). Run again alone at 14 threads, it passed the
router's passes with 9, 2, 2, 2 and then 1 marker, and after 20 passes
left the same spacing marker between the net and the VDD via stack
(``168.9920, 130.3330 - 169.0460, 130.3870`` on M7), so the stage failed,
as it is written to. With the wider guides the router still takes the
track next to the stack's pad on M7. The sign-off figures of section 4 and
the checks of section 6 are therefore those of the final stage before any
net was routed again, with the short in place, and ``make final-top``
with this flow stops at that marker on build H6.

6 Own checks
============

The project's flat timing and skew checks ran on the netlist and
parasitics that sign-off wrote for build H6 before the final stage routed
the shorted net again (``make signoff-flat`` and ``make signoff-skew`` with
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to that run's folder):

============ ============ ============ ============ ============
Mode         Setup SS     Hold SS      Setup FF     Hold FF
============ ============ ============ ============ ============
``func``     -233.6 ps    -101.9 ps    +42.6 ps     -20.3 ps
``bist``     -233.6 ps    -101.9 ps    +42.6 ps     -20.3 ps
``shift``    +4,742.9 ps  -108.1 ps    +4,812.7 ps  -107.8 ps
============ ============ ============ ============ ============

Flat skew reads 207.7 ps between registers at SS across both levels,
against 80 ps, with insertion from 938.4 to 1,146.1 ps (mean 1,013.2 ps).
The top's own registers spread over 151.7 ps and each bank's over 73.9 ps,
and bank 1's registers come about 70 ps before bank 0's. ``make
signoff-reset-x`` and ``make signoff-targets`` passed on build H6's final
database before that reroute.

7 Stage drivers and ready cones at placement (build H7a)
========================================================

Two placement steps were tried on build H6's RTL from global placement
on. Every output inverter or buffer of a transport stage register went to
its register on every net, not only on the chained buses (856 cells), since
the placer had left up to 135 um between some of them, and a request
stage's SDFHx1 register drove 56 fF at 718 ps. Each slice's ready register
took its fan-in cone from the request pins, 12 gates deep, to its pin (432
cells), since core 5's cone stood 95 um east of the pin and register.

======= ============= ============= ============= ============ ==========
Build   Tree WNS      Route WNS     Route TNS     Overflow     Wire
======= ============= ============= ============= ============ ==========
H6      -35.4 ps      -221.5 ps     -27.8 ns      20           2.05
H7a     -41.9 ps      -307.8 ps     -35.9 ns      80           2.07
======= ============= ============= ============= ============ ==========

(global route figures on the route's own estimate, with the taps not yet
aligned; wire in millions of um). The overflow gathered at x 150 to
200 um, where beat stage 0's inverters now stood on its registers. With
ideal clocks on the placement's estimate both builds had 5 or 6 failing
endpoints, worst -42.2 ps (H7a, the request ports into the ready registers)
and -18.8 ps (H6, inside the staging unit), which puts the loss between
the tree stage and sign-off in the clock arrivals and the routed wires,
not in the placement's logic. The steps were not kept (commit ``8f136ff``
is merged without its changes).

8 The BIST, fill-write and idle stages at global route
======================================================

Commits ``5fc7b58``, ``38081b9`` and ``e3f7240`` add one stage each way on
every bank's BIST buses, one on the fill-write bus for each pair of banks
and one on each slice's idle flag (specification, sections 12, 13 and
15.2). Synthesis keeps 7,804 flops in the top.

======= ============= ============= ============= ============ ==========
Build   Tree WNS      Route WNS     Route TNS     Overflow     Wire
======= ============= ============= ============= ============ ==========
H7b     -43.9 ps      -270.4 ps     -37.8 ns      271          \-
H7c     -36.7 ps      -573.9 ps     -95.1 ns      5,213        2.36
H7d     \-            -315.1 ps     -46.7 ns      345          2.15
======= ============= ============= ============= ============ ==========

Left to the placer (H7b), BIST stage 3's 32 flops spread from x 297 to
748 um, the second fill-write stage's 139 from 161 to 518 um, and the idle
stages of slices 4 to 7 stood at 633 to 677 um, about 400 um from
``u_quiesce``. Boxes along each run (H7c: fill-write stages at 270 and
400 um, BIST stages halfway between ``u_bist`` and each bank's BIST pins,
idle stages halfway between each slice and ``u_quiesce``) put 4,600 of the
overflow at x 250 to 400 um, where the two fill-write stages' 256 bus wires
entered and left the band beside four request stages. Without the
fill-write boxes (H7d) 345 were left. Every one of these builds overflows
more than build H6, so none was taken further, and the guides were not
kept (the trial commits are merged without their changes). The fill-write stages need a place where their buses do not cross
the band.

9 Picture
=========

M6 and M7 of build H6's final stage are drawn in
``runs/weaver_gc_routed_r33.png``, written by ``flow/layout_image.tcl``
(``FLOW_STAGE=6_final``, ``FLOW_IMAGE_LAYERS="M6 M7"``, 1,400 pixels) and
reduced to 1,000 pixels and 16 colours with ImageMagick's ``convert``.

.. image:: weaver_gc_routed_r33.png

10 Next
=======

- The marker at the VDD via stack on M7: a move of the net's driver, a
  keep-out round the stack's pad on M7, or a policy that leaves the one
  marker for sign-off's routing check as the ECO's route does.

- Clock insertion: the taps' mean register arrival is 1,079.8 ps at SS
  against the 700 ps of the plan, and the full route of the ECO moves the
  taps by up to 250 ps from where the tree stage aligned them.
- The staging unit's reset registers, ``_42283_`` and the request ports
  into the ready registers, which no stage covers.
- A place for the fill-write stages (section 8), then the RTL with the
  BIST, fill-write and idle stages through the route.
- The workload's margin over 980 lines per 1,000 cycles.

11 Not run
==========

Sign-off was not run again after the final stage's reroutes, since none
of them left the net without a marker.

Sign-off's drc, mutants and record checks were not run on build H6, and
``make exit-bist`` and ``make handoff`` were not run on it. Builds H7a to
H7d were not routed in detail, and their own checks and sign-off were not
run.
