..
   ============================================================================
   r37_top_routed_final.rst : top on the bank of r36, routed, final and judged
   ============================================================================

======================================================================
Run r37: the top on the bank of run r36, routed, made final and judged
======================================================================

1 Runs
======

The build folders of run r36 were kept. On the RTL of ``d7167a5``, the
testbench of ``eb6bf00`` and the flow of ``3b982c0``, with the bank's final
views of run r36:

- the top's detailed route from its global route,
  ``make FLOW_THREADS=12 route-top``;
- its final stage and GDS from that route, without the ECO,
  ``make FLOW_THREADS=12 FINAL_FROM_weaver_gc=5_2_route final-top``;
- the top's sign-off (signoff 1.6d) in four runs of their own:
  ``--only design,bench,coverage,mutants,size -j 2`` while the route ran,
  every layout, logic and timing check after the final stage (``-j 4``),
  ``--only bench,goals -j 2`` and ``--only drc -j 10``;
- the project's own checks on both final netlists (``make signoff-targets
  signoff-reset-x signoff-scan signoff-skew signoff-flat``);
- the ECO (``make FLOW_THREADS=8 build/weaver_gc/5_3_eco.odb``), with its
  incremental route, beside sign-off, which was stopped in the first pass
  of that route (section 5).

This top has not been repaired by the ECO. Every timing figure below is
that of the routed top as the router left it.

2 Detailed route
================

The route repeated run r35 in every figure. It ended with no violation
after 15 passes (45,708, 9,596, 8,764, 986, 276, 132, 89, 48, 38, 36, 28,
28, 1, 1 and 0), with 966,275 vias and 2.105 million um of wire, and found
no antenna violation:

.. code-block:: text

   [INFO DRT-0267] cpu time = 26:01:02, elapsed time = 03:26:22, memory = 20744.72 (MB), peak = 28339.10 (MB)
   [INFO ANT-0002] Found 0 net violations.

The same route took 2 hours 2 minutes in run r35. From the fourth pass on,
each pass kept only about two of the 12 threads busy (for example 14 min
47 s of processor time in 7 min 47 s for the seventh).

The final stage, the Verilog netlist, the macro map and the GDS took under
two minutes. The layout picture (M6 and M7, ``flow/layout_image.tcl`` at
1,000 pixels, reduced to 700) is ``runs/weaver_gc_routed_r37.png``.

3 Sign-off at the top
=====================

The runs gave these verdicts:

.. code-block:: text

   PASS  size         2 of 2 items passed, 18 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        15 of 15 items passed, 940 s
   PASS  coverage     3 of 3 items passed, 973 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  lock, placement, structure, grid, equiv, crossings, parasitics, corners,
         lvs, macros, power, routing, rtl, ir, exceptions, constrained, sdc, levels
   OPEN  electrical   1 of 19 items passed, 804 s
   OPEN  slack        36 of 54 items passed, 806 s
   OPEN  clocks       15 of 21 items passed, 2165 s
   FAIL  gatesim      24 of 25 items passed, 1852 s
           fail pending/*: nothing fails under the pending row weaver_gc:gatesim: remove the row
   ERROR goals        1 of 4 items passed, 0 s
   SIGNOFF FAIL weaver_gc (not signed off): 18 passed; failed: gatesim, goals; open: slack, clocks, electrical

The check after the final stage took 36 minutes. Its figures and the
figures of the other runs are given in the following table.

================================== ===========================================================
Check                              Result
================================== ===========================================================
``gatesim``                        all 12 bench runs pass on the synthesized and the final
                                   netlist from three random starts and from all ones; the
                                   ``weaver_gc:gatesim`` row was removed from
                                   ``signoff/pending``
``mutants``                        26 of 30 over all modules, 17 of 20 in control logic
``slack``                          setup -465.3 ps at SS in ``func`` and ``bist`` (983 of
                                   18,156 endpoints, TNS -70.9 ns), -166.9 ps at TT, -29.1 ps
                                   at FF; hold -76.3 ps at SS, -65.2 ps at FF, -69.2 ps in
                                   ``shift`` at FF, output hold -18.8 ps at FF
``clocks``                         port registers up to 77.8 ps from the mean arrival at FF
                                   against 46.9 ps (382 of 2,489), 455 over at SS
``electrical``                     3,580 pins over 320 ps at SS (worst 888.2 ps), 32 drivers
                                   over their capacitance limit (worst 65.5 fF)
``power``, ``ir``                  270.1 mW; 1.19% on VDD and 1.31% on VSS, against 2.5%
``goals``                          the die area in the run after the final stage; workload,
                                   latency and BIST cycles in ``--only bench,goals``, which
                                   passed them (``3 of 4 items passed``); no single run judged
                                   all four
================================== ===========================================================

The worst setup path is the one of run r35, from ``g_slice[0].idle_q``
into the quiesce unit's ``slices_idle_q``. Power and IR rest on the SRAMs'
stated power and their typical-only views, so they are estimates. The
goals errors come from splitting the run: the goal check reads the figures
that the same run measured, so each run lacked the other's.

4 Project checks
================

.. code-block:: text

   FLOORPLAN TARGETS FAIL: weaver_bank (6_final.odb)
   FLOORPLAN TARGETS PASS: weaver_gc (6_final.odb), SLVT judged on cell count
   RESET X PASS: weaver_bank, 9 control outputs sampled on core cycles 8 to 39 after a 16-cycle reset
   RESET X PASS: weaver_gc, 9 control outputs sampled on core cycles 8 to 39 after a 16-cycle reset
   SCAN SHIFT PASS: weaver_bank, 10 chains, 6379 flops, longest 638, 1276 shift cycles at 10 ns
   SCAN SHIFT PASS: weaver_gc, 50 chains, 33320 flops, longest 781, 1562 shift cycles at 10 ns
   CLOCK SKEW FAIL: 258.1 ps between registers, limit 80.0 ps (extracted parasitics)

The bank's target miss is its utilization of 54.2% (run r36). The top
reads 0.8% SLVT cells, channels of 8.208 um, a die of 842.4 x 166.32 um and
an aspect of 5.065. Across both levels the register clock arrives from
829.5 to 1,087.5 ps at SS, the top's own registers over 204.9 ps and each
bank's over 93.9 ps. Flat timing across both levels with the extracted
parasitics of both sign-off runs failed as well:

.. code-block:: text

   FLAT TIMING FAIL: func SS, setup WNS -465.3 ps TNS -72730.3 ps, hold WNS -102.2 ps TNS -33274.8 ps, extracted parasitics
   FLAT TIMING FAIL: func FF, setup WNS -29.1 ps TNS -29.1 ps, hold WNS -76.6 ps TNS -47097.8 ps, extracted parasitics
   FLAT TIMING FAIL: shift SS, setup WNS 4720.0 ps TNS 0.0 ps, hold WNS -105.1 ps TNS -32590.4 ps, extracted parasitics

``bist`` gives the figures of ``func``, and ``shift`` at FF reads
-96.1 ps of hold.

5 ECO with the incremental route
================================

The ECO's sessions before its route repeated run r35, and the route ran
in incremental mode at the top for the first time:

===================================== ============== ========== ============ =========
Step                                  Setup (SS)     TNS        Hold         Cells
===================================== ============== ========== ============ =========
Routed database                       -465.3 ps      -70.9 ns   -76.3 ps SS  208,854
Setup session, estimated wires        -97.5 ps       -2.6 ns    -60.9 ps SS  210,957
Hold session at FF, estimated wires   \-             \-         +8.0 ps FF   213,364
===================================== ============== ========== ============ =========

.. code-block:: text

   ECO changed 8175 cells
   ECO route: 14825 of 52366 nets routed again
   Total         11097182       1492106           13.45%            12 /  5 / 1559

The global route of the 14,825 nets ended its overflow rounds with 1,559
overflow, since the kept wires of the other nets fill the tracks they
need. The detailed route stood at 30% of its first pass with 38,303
violations after 19 minutes. On the bank's trial in run r36 the first pass
ended with 6,573. The ECO was stopped there, so that sign-off's drc could
run at 10 jobs, and it has no routed database. No ``DRT-1231`` error came
up in that time.

6 Mutant survivors at the top
=============================

The mutant check caught 26 of 30 over all modules (bar 85%) and 17 of 20
in control logic (bar 70%). The four survivors over all modules are those
that run r25 worked through, here numbered 0, 8, 10 and 29. The three in
control logic were worked through the Weaver-GC Specification and the
Weaver-GC Interface in the same way. None of them changes an outcome that
the documents fix, so no testbench step was added. The findings are given
in the following table.

====== ======================================= =============================================== =============
Number Mutant                                  Change inside the design                        Result
====== ======================================= =============================================== =============
92     ``weaver_bist_ctrl.sv`` line 187, the   The macro index is taken one core edge later,   Equivalent at
       enable of ``index_q`` inverted          so a ``MACRO_RESULT`` reaches the slave at      the ports
                                               edge 9 instead of 8, still before
                                               ``csr_rdata`` is loaded at edge 10
95     ``weaver_bist_collar.sv`` line 152,     ``u_bank0.u_data3`` reads the collar's address  Equivalent at
       ``op_read`` stuck at 1 in ``ram_ce``    in every BIST-mode cycle without a march        the ports
                                               operation, and nothing takes that read
110    ``weaver_bist_collar.sv`` line 73,      Elements 0 and 5 take two cycles a word on      Equivalent at
       ``!(has_read && has_write)`` stuck at   ``u_bank0.u_tag3`` (128 cycles), still within   the ports
       0 in ``last_op``                        the data macros' 256, and the second write
                                               of element 0 stores the same value
====== ======================================= =============================================== =============

Mutant 92 uses the one edge of margin that the Weaver-GC Specification,
section 13.3, gives the result. The register map has no index register
that a write could load, and the Weaver-GC Interface, section 5.1, leaves
the read latency free, so no earlier read can be written. A copy of the RTL
with the mutation made by hand, built outside the repository, passed all
12 bench runs from both start states with the same figures, and its port
traces of ``bist``, ``modes``, ``resets`` and ``workload`` matched the real
RTL's. A trial sequence of 164 result reads at the earliest edge, with a
different fault in every macro, returned the expected value on both.
Mutant 110 leaves ``BIST_CYCLES`` at 5,228 (section 13.2) and every
``FAIL_MASK`` bit and ``MACRO_RESULT`` the same once ``BIST_DONE`` is 1.
Mutant 95 adds reads that the static IR analysis of ``bist`` already counts
(section 15.4).

Only mutant 92 was simulated by hand. The hand copies meant for 95 and 110
did not apply their mutations, so the arguments for those two rest on the
reasoning above and on the mutant check's own runs, in which both passed
every bench run. The trial's second half, reads during a march, failed on
the real RTL as well, from a fault in the trial sequence, and was not run
again.

7 DRC
=====

The drc run (``--only drc -j 10``, 45 minutes) left the one rule of the
``tool:`` row in ``signoff/pending``:

.. code-block:: text

   OPEN  drc
           fail rule/M4.W.3: 1238 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           note: the deck ran on 289 of the die's 1445 windows; --seed draws others

No other judged rule failed. Where the markers lie was not checked in this
run, and ``make signoff-drc-memories`` was not run on this GDS.

8 Open
======

- The ECO's route at the top. With the tracks full around the repaired
  nets, the incremental mode starts from far more violations than on the
  bank, and its convergence was not seen.
- The top's setup, hold, transitions and port skew (section 3), which the
  ECO has repaired before (runs/r35).
- No top sign-off run has judged every check in one run.
