..
   ============================================================================
   r35_top_victim_route.rst : top routed on the bank's final views
   ============================================================================

=====================================================
Run r35: the top routed on the bank's final views
=====================================================

1 Runs
======

Build T3 of run r34 (the top on the RTL of ``d7167a5``, on the bank's
final views of that run) went on from its global route with
``make FLOW_THREADS=12 final-top``. Its detailed route finished, and its
ECO ran up to the route of its repairs, which was stopped unconverged when
the session ended. The top has no final database and no sign-off run on
this bank. The figures below are read from the flow's own reports
(``5_2_route.log``, ``5_3_eco.log``) and are at SS in ``func`` unless a
corner is named.

2 Detailed route
================

The route ended with no violation after 15 passes (45,708, 9,596, 8,764,
986, 276, 132, 89, 48, 38, 36, 28, 28, 1, 1 and 0) in 2 hours 2 minutes
at 12 threads, with a peak of 28.8 GB and 966,275 vias. The last markers
were M2 shorts in one spot near x = 170 um, y = 145 to 152 um.

Extracted, the routed top is much slower than its global route predicted:

===================================================== ============== ==============
Path                                                  Global route   Routed
===================================================== ============== ==============
``g_slice[0].idle_q`` to ``u_quiesce.slices_idle_q``   -210.1 ps      -465.3 ps
``g_slice[7]`` request stage address to bank 0        -232.3 ps      -403.9 ps
``staging_rst_n[1]`` to the staging unit              \-             -339.3 ps
Worst slack                                           -244.9 ps      -465.3 ps
TNS                                                   -26.2 ns       -70.9 ns
===================================================== ============== ==============

Along the idle path every wire load grew by 30 to 40% (for example 31.6
to 43.0 fF at the OR4 that gathers four slices) and the launch clock
arrived 110 ps later (941.8 against 1,052.2 ps). The estimate that the
global route uses therefore reads this top 220 to 255 ps optimistic on its
longest paths, so a top judged at global route needs that allowance.

3 ECO
=====

The ECO's setup session stopped at its first run (``RSZ-3006``):
``repair_design`` could not buffer net ``_00155_``, whose loads include a
hold cell held by ``dont_touch``. Commit ``4d7766d`` runs
``repair_design`` again with the hold cells freed after that error, and
gives any hold cell that it sized its own master back (none was). Where
``repair_design`` passes, as on the bank, the session runs as before, so
the bank's ECO stamp was written again for the new script without a new
run. The bank's ECO log of run r34 was overwritten when its ECO had been
started by mistake on the new script and stopped at its survey.

The second run's sessions, before the route of their repairs:

=================================== ============== ========== ===========
Step                                Setup (SS)     TNS        Hold
=================================== ============== ========== ===========
Routed database                     -465.3 ps      -70.9 ns   -65.2 ps FF
Setup session, estimated wires      -97.5 ps       -2.6 ns    -60.9 ps SS
Hold session at FF, estimated wires \-             \-         +8.0 ps FF
=================================== ============== ========== ===========

The setup session added 2,103 cells (208,854 to 210,957), and SLVT cells
rose from 935 to 2,403. The ECO's route had reached its 12th pass with 262 markers
after about 2 hours 30 minutes (build H6 took 96 minutes), and was stopped with
the session.

4 Open
======

- The ECO's route, the final stage and sign-off at the top on this bank.
- The allowance between global route and routed timing at the top.
- No layout picture of this build was made.
