..
   ============================================================================
   r08_top_routed.rst : the top routed to GDS and signed off whole
   ============================================================================

========================================
Run r08: the top routed to GDS, sign-off
========================================

1 Run
=====

The RTL of commit ``884559b`` was synthesized again for the top and taken
through every stage on the views of the routed bank of run r07, at 8 threads
and 10 for detailed routing. Timing is at SS in ``func`` unless stated.
Figures up to global route use estimated wires, and sign-off's use its own
extraction. Every path through an SRAM rests on its typical-only view, so
such figures are estimates.

2 North band
============

Run r07 left 879 overflow after global route, 832 of it in the north band,
and its detailed route did not converge. The band's logic sat in a clump
about 200 um wide west of the middle (up to 46% of the band's area in 40 um
bins at x = 240 to 320 um), and the east-west wires that feed it crowded M2,
M4 and M6 there. The band now grows from 34.56 to 47.52 um, as review
finding R9 asks before any bus is narrowed, and placement aims at a density
of 0.40 instead of 0.55. The die grows to 739.6 x 183.6 um.

The route of the two runs is compared in the following table.

================================= ================ ================
Figure                            r07              r08
================================= ================ ================
North band                        34.56 um         47.52 um
Global route overflow             879              0
Usage M2 / M4 / M6                47% / 48% / 28%  44% / 42% / 19%
Detailed route, markers by pass   43,518; 15,668;  25,840; 6,150;
                                  14,873 (stopped) 5,247; 336; 30;
                                                   10; 9; 9; 0
Detailed route time               over 80 min      48 min
================================= ================ ================

The routed wiring of M6 (east-west) and M7 (north-south) is shown in
``weaver_gc_routed_m6_m7.png``. M6 carries the buses along the band, and
little of it runs over the banks.

3 Clock tree and repair
=======================

Setup is now repaired at SS alone and hold at FF in a session of its own
(``flow/hold.tcl``). With both corners loaded the generated clock's latency
mixed the corners, and the flow repaired hold misses that one corner alone
does not have. The reports written at the end of the tree stage are now
taken with the test pins under case analysis again. One report of this run
(``4_1_cts_FF``) still read -190.1 ps of hold, because the constraints had
been read a second time in the same session; a fresh FF session on the same
database read +5.9 ps.

The top's tree is deep. At SS its registers see 861 to 1,168 ps of
insertion after the tree (median 942 ps), made of five repeaters from the
west clock pin (about 240 ps), eleven delay buffers that wait for the
partitions' own insertion (216 to 328 ps in their timing views) and ten
levels of the register tree. The banks' clock pins arrive at 551 to 606 ps.
Sink clustering limits, level balancing and obstruction awareness moved the
spread of the registers by less than 30 ps.

On global route's parasitics the register tree came out up to 150 ps slower
per hop than the tree builder's M5 model where its wires ran on M2 and M3.
Clock wires of the top now stay on M4 to M7. The slower register tree then
still left paths into the banks short and paths out of them long, so each
bank's clock pin gets a chain of buffers beside it that splits its worst
input and output setup slack, within its input hold slack less 60 ps
(``flow/global_route.tcl``):

=========== ============== =============== ============= =========
Partition   Setup in (ps)  Setup out (ps)  Hold in (ps)  Buffers
=========== ============== =============== ============= =========
``u_bank0`` -222.8         +122.3          +238.0        7
``u_bank1`` -197.1         +262.9          +213.4        6
``u_bank2`` -243.4         +14.2           +164.7        4
``u_bank3`` -309.8         -97.2           +177.7        4
=========== ============== =============== ============= =========

Setup repair after global route was tried and stopped: after half an hour
it had not moved the worst path (-342 ps), and hold repair with the route
kept up to date rerouted its nets for every buffer. The top's route repair
is therefore limited to slew and capacitance.

The top's figures by stage are given in the following table.

================================ ========= ========== ========= ======== ==========
Stage                            WNS (ps)  TNS (ns)   Hold (ps) Cells    Cell area
================================ ========= ========== ========= ======== ==========
Placed                           -58.6     -0.59      +4.3      34,101   4,467 um2
Scan                             -51.1     -4.66      +10.3     34,422   5,020 um2
Clock tree, setup repair at SS   -127.7    -86.8      \-        40,303   5,802 um2
Hold repair at FF (FF figures)   +56.1     0          +5.9      43,353   6,113 um2
Global route, partition clocks   -272.2    -118.5     -16.4     43,374   6,118 um2
Route repair (slew)              -240.3    -117.6     -16.4     43,478   6,148 um2
================================ ========= ========== ========= ======== ==========

4 Bank ECO
==========

The bank of run r07 missed setup by 23.5 ps at SS on ``req_addr`` inputs
into ``u_slots.land_q``. With only the FF corner loaded, that path had
+50.1 ps of hold and two HB4xp67 hold cells of 30 to 35 ps each at FF and
80 to 90 ps at SS. The flow's repair had inserted them in sessions with
both corners loaded, where the port budgets' reference clock mixes the
corners. ``flow/eco.tcl`` now repairs the routed bank in OpenROAD sessions
with one corner each, on parasitics read from extracted SPEF files:

1. A survey records, at FF, each hold cell's delay and the worst hold slack
   through it, with the test pins held and free.
2. At SS, the hold cells on paths within 12 ps of a setup miss are removed
   or made smaller where FF keeps 10 ps of hold (70 removed, 87 smaller).
   Nets over the transition limit are split or their drivers sized up
   (31 split buffers, 142 drivers), then ``repair_design`` and
   ``repair_timing -setup`` run with the remaining hold cells fixed.
3. At FF, hold is repaired with an 8 ps margin (404 buffers).
4. The bank is routed again on its unchanged placement (35 minutes),
   since an incremental route stopped on a pin without access (DRT-1231)
   and left 92 nets without guides.
5. On the routed wires, threshold flavours are swapped without touching a
   wire: one cell to SLVT for setup and 20 to RVT for hold.

Sign-off of the bank before and after is given in the following table.

=================== ================== ==================
Figure              r07                r08
=================== ================== ==================
Setup, SS           -23.5 ps (104)     +2.5 ps
Hold, FF            -0.3 ps (1)        +1.4 ps
Hold, SS            +11.0 ps           +7.7 ps
Transition misses   35 pins, 406 ps    0 (worst 296 ps)
Clock pin slew      52.3 ps            58.1 ps
Port skew           38.1 ps            39.6 ps
Cells, cell area    30,383, 4,859 um2  30,748, 4,888 um2
=================== ================== ==================

The margins are thin. Flat timing reads hold inside a partition a few ps
worse than the partition alone. The RVT cells are the first in the bank,
and the top's database, built on the bank abstract from before the ECO,
lacks their implant obstructions (section 5).

5 Sign-off of the top
=====================

The bank was signed off again on the ECO's database with ``--record``:
SIGNOFF PASS, 27 checks passed (setup +2.5 ps at SS, hold +1.4 ps at FF,
0 DRC markers judged, IR drop 0.35% at 53.6 mW, skew 70.4 ps). The top was
run whole on its routed database and the new bank's GDS and views, also
with ``--record``. The verdict is SIGNOFF FAIL with 23 checks passed;
``slack``, ``clocks``, ``electrical`` and ``drc`` stand in
``signoff/pending``. The last lines of the two runs read:

.. code-block:: text

   SIGNOFF PASS weaver_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   SIGNOFF FAIL weaver_gc (not signed off): 23 passed; failed: macros,
   levels; open: drc, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, faults, record

The top's checks are given in the following table.

=================== ======================================================
Check               Result
=================== ======================================================
routing, lvs        pass: 0 router markers, every port on its net
equiv, rtl          pass: the final netlist proved equal to the RTL
gatesim             pass: all 22 runs on the synthesized and final netlists
power, ir           pass: 36.7 mW in the top's own cells, IR drop 1.14%
                    in ``func`` (limit 2.5%)
structure,          pass, with the control port's constant responses and
crossings           unread address and data bits listed under ``[[allow]]``
levels              fail in this run, which judged it at its start while
                    the bank's run was still going; alone afterwards
                    (``--only levels``) it passes
slack               open: setup -235.4 ps at SS in ``func`` and ``bist``
                    (1,795 of 14,798 endpoints, TNS -121.9 ns); hold
                    -100.9 ps at FF (1,115 endpoints) and -48.6 ps at SS
clocks              open: port registers up to 284.6 ps from the mean at
                    SS (limit 46.9 ps); 10 clock pins at 187 ps at TT
electrical          open: 194 pins over 320 ps at SS, worst 770 ps
drc                 open: 54,473 M5.AUX.3 and 1,408 M4.W.3 markers
macros              fail: the top's database holds the bank abstract from
                    before the ECO, whose obstructions differ on 11
                    layers (section 4)
=================== ======================================================

The worst setup paths at SS are listed by family in the following table
(global route's parasitics, before detailed route).

================================================== ========= ==========
Paths                                              WNS (ps)  Endpoints
================================================== ========= ==========
``u_staging.fill_data`` to ``u_bank3.fill_data``   -306.0    125
``g_slice[*].bus_addr`` to ``u_bank3.req_addr``    -301.7    53
``l2_fill_data`` to ``u_staging.port_data``        -267.3    170
``ctrl_phase`` to the ``clk_ctrl`` gate enable     -234.4    1
``top_reset_pipe`` to the port slices              -220.4    about 100
``u_staging.fill_data`` to ``u_bank2.fill_data``   -206.0    62
Staging release slots to the multicast queue       -177.8    527
================================================== ========= ==========

The fill and request buses leave the west end of the strip and must reach
the far banks, 400 to 550 um away, in one cycle. Such a path spends about
740 ps in wire and repeaters at SS against a period of 938 ps, so no sizing
recovers it; it needs a pipeline stage on the bus, which the plan places in
the north band as bus repeaters but the RTL does not have. The hold misses
at FF come from ``u_staging.port_data``, whose leaf wires put its clock
250 ps after the mean, so the hold cells on ``l2_fill_data`` that the tree
stage inserted no longer cover it after routing.


6 Own checks
============

The project's own checks were run on both routed levels (``make
signoff-flat signoff-skew signoff-scan signoff-reset-x signoff-targets``),
with the netlists and parasitics that the two recorded sign-off runs
extracted.

==================== ====== ================================================
Check                Result Figures
==================== ====== ================================================
Flat timing          fail   ``func`` and ``bist``: setup -307.7 ps at SS,
                            hold -82.7 ps at FF; ``shift``: setup +4.67 ns,
                            hold -81.8 ps at FF
Clock skew           fail   370.9 ps between registers (limit 40 ps);
                            insertion 900.6 to 1,271.6 ps at SS, mean
                            1,002.6 ps; each bank 73.9 ps
Scan shift           pass   48 chains, 31,659 flops, 1,534 shift cycles
Reset to known state pass   9 control outputs at both levels
Floorplan targets    pass   SLVT 0.8% at the top, channels 8.2 um
==================== ====== ================================================

Power and IR drop with every macro active (``bist``) gave 50.9 mW and
0.35% at the bank, and 240.9 mW with 0.93% on VDD and 1.32% on VSS at the top, where each
bank copy counts with the 53.6 mW of its own whole run in ``func``.


7 Open
======

- Top setup and hold, skew, transitions and the two DRC rules stand in
  ``signoff/pending`` with their figures. The M5 markers lie in the top's
  own rows, whose M5 straps are 0.120 um wide against the bank's 0.216 um;
  the M4 markers lie inside the partitions' outlines, which the bank's own
  run does not show. Neither cause was confirmed.
- The top was built on the bank views from before the ECO. It must be
  taken through its flow again on the final views, which also clears the
  ``macros`` check.
- No ECO was run on the routed top: a whole reroute of the top takes about
  50 minutes at 10 threads.
- The die is 4.0:1 against the 5:1 strip of the requirements.
