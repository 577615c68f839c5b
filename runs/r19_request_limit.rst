..
   ============================================================================
   r19_request_limit.rst : request limit lowered to the line credits
   ============================================================================

=====================================================
Run r19: request limit equal to the line credits
=====================================================

1 Cause and fix
===============

Review finding F1 (case M3) showed a bank granting its last response queue
entry against its registered copy of ``sched_credit`` while the scheduler
spent that credit on a multicast or on another bank's line. With 5 requests
allowed per core against 4 credits, the line in that entry had no credit
left, and six cores that withheld credits filled a queue of 6 with such
lines (run r15). The claim rule that the specification required for it
needs new bank outputs and a paid mark in the bank's queue, and so a new
closure of the signed-off bank.

Commit ``ab01357`` instead sets ``CORE_REQUEST_LIMIT`` to
``CORE_LINE_CREDITS`` (4) in ``weaver_pkg``. A port slice then takes a
request only while its core's requests without a returned credit are fewer
than its credits, so a core's requests that have not been granted a line
never outnumber the scheduler's credits for it. A credit spent elsewhere pays
for another line of the same core, and every queued line and waiter list
keeps a credit (Weaver-GC Specification, sections 4 and 7). The argument was
worked through the port slice, the scheduler, the multicast queue and the
staging unit. A credit returned by a core reaches the scheduler two edges
after the port counts it, while a request taken on it reaches stage C four
edges after it is taken, so no line is offered during the difference. Every
waiter in a list comes from a request that the port counted, and a rejected
request retries without being counted again. No hole was found.

The bank does not read ``CORE_REQUEST_LIMIT``. Its synthesis from the flow
(``make synth-bank FLOW_ROOT=... FLOW_THREADS=3``) before and after the
change gave byte-identical netlists:

.. code-block:: text

   d7dfa59f0a2ed6525850d515905b2f6101c566ed33d4e06203fe5bcec14207d4  synth_before/weaver_bank/1_synth.v
   d7dfa59f0a2ed6525850d515905b2f6101c566ed33d4e06203fe5bcec14207d4  synth_after/weaver_bank/1_synth.v
       23364 9.26E+03 cells

The synthesis stamp moves with the package, but the next stage hashes the
netlist, so the signed-off bank is not rebuilt beyond synthesis. The top
was not synthesized or placed on the new RTL.

2 Tests as written
==================

The bench of commit ``2cc8659`` was run unchanged on the new RTL with
``make sim`` and ``make sim-open``. Four runs failed, each only on a step
that builds its case and now meets the limit. The outcomes are given in
the following table.

============================================== ====== ================================================================
Run                                            Result Lines of the log
============================================== ====== ================================================================
``+test=last_entry_credit_spent_by_multicast`` fails  ``core 1 had 4 requests taken, expected 5`` for cores 1
                                                      to 5 in every round. Core 0 answered in every round
                                                      (unanswered in 0 of 4 six-core rounds and 0 of 96
                                                      multicast rounds)
``+test=claim_returned_on_miss``               fails  ``claim, u_bank0: core 1 had 4 requests taken,``
                                                      ``expected 5``. All 4 misses and 4 hits reached core 0
``+test=modes``                                fails  ``invalidation waiting for core 1: STATUS 0x22``, since
                                                      the invalidation had already ended (case M1)
``+test=staging_held_by_stalled_core``         fails  ``core 1 had 4 of 9 misses taken and 4 lines sent,``
                                                      ``expected 5 and 4``, the limit of the reference package
============================================== ====== ================================================================

The bench then took the limit from its reference package (4), and the
setup steps of the two credit tests check that the port takes 4 requests
and holds the fifth. Their outcomes for core 0 are unchanged. Both first
went into the sign-off bench as runs of their own, and ``signoff run
--only lock,design,bench`` failed its design group on the count of runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 14 runs (at most 12)

They are therefore sections of ``+test=credit_stall`` and can still be run
alone. The M1 section of ``+test=modes`` became ``inval_waits_for_credit``,
which requires the invalidation to end while core 1 withholds, and
``request_limit_ready`` was added to ``+test=credit_stall``.

3 Results
=========

Every run of ``make sim`` passes, and ``make sim-open`` has no runs left. The
twelve runs took 17.0 s, of which 5.0 s for ``+test=credit_stall``. The
runs are given in the following table.

====================================== ====== =========================================================
Run                                    Result Figures and lines of the log
====================================== ====== =========================================================
``+test=workload``                     pass   990 lines per 1,000 cycles
``+test=latency``                      pass   10 cycles
``+test=bist``                         pass   5,204 cycles
``+test=random``, seeds 1 and 2        pass   903 and 885 lines per 1,000 cycles
``+test=modes``                        pass   ``invalidation ended with core 1 withholding and 4 of 4
                                              lines sent to it``
``+test=resets``, ``+test=merge``,     pass   \-
``+test=staging``, ``+test=l2_reset``
``+test=credit_stall``                 pass   ``core 2 withholding had 4 requests taken and
                                              core_req_ready high in 0 of 300 cycles``, ``core 0
                                              unanswered in 0 of 4 six-core rounds and 0 of 96
                                              multicast rounds``, 4 of 4 misses and 4 of 4 hits
                                              in the claim section
``+test=staging_held_by_stalled_core`` pass   core 0's 32 lines in 367 cycles with one core
                                              withholding, 386 with seven
====================================== ====== =========================================================

The workload run was repeated from 20 random start states
(``+verilator+rand+reset+2`` with seeds 1 to 20) and from all zeros and all
ones, on the RTL before and after the change. The figures are given in the
following table.

=============================== ============== ==============
Start                           Before         After
=============================== ============== ==============
Seeds 1 to 20, lowest           995            987
Seeds 1 to 20, highest          999            994
Seed 7 (``make sim``)           996            990
All zeros and all ones          997 and 996    989 and 989
=============================== ============== ==============

``make model MODEL_THREADS=3`` passed both models. The protocol model now
has 2 credits and a limit of 2 per core, no claim, the bank's copy of
``sched_credit`` left free, any number of stalling cores, and a drain that
requires every request to complete, the stalled cores' included:

.. code-block:: text

   protocol   2925378 states, 15984152 rules fired in 60s.   No error found.
   pipeline   9873438 states, 39707074 rules fired in 109s.  No error found.

``make coverage`` passed with 99.3% of lines and 99.3% of branches
(``weaver_bank`` 100% and 100%, ``weaver_gc`` 98.9% and 98.9%), against
99.7% and 99.6% in run r15. Six points are not reached. Three of them are
the withdrawal of a multicast whose waiters all lack a credit
(``weaver_staging.sv`` lines 603 and 606, ``weaver_mcast_queue.sv`` line
106), which the limit no longer lets a core reach.

``signoff run signoff/weaver_gc.toml --only lock,design,bench -j 3`` on the
twelve runs, with the bench's own start state:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 186 s
   figures: bench_lines_per_kcycle=989 ... bench_hit_latency_cycles=10
     bench_bist_cycles=5204 bench_conflict_lines_per_kcycle=900

``signoff run signoff/weaver_gc.toml --only mutants -j 3`` fails its bar
over all modules. The same command on the sources of commit ``2cc8659``
drew the same mutants and passed with 27 of 30 and 17 of 20. The figures are
given in the following table.

====================== =================== =================== ==========
Draw                   Commit ``2cc8659``  This change         Bar
====================== =================== =================== ==========
All modules            27 of 30            24 of 30            26
Control logic          17 of 20            15 of 20            14
Time                   1,039 s             1,275 s             \-
====================== =================== =================== ==========

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1275 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The five new survivors were all caught before by lists that waited in the
multicast queue for cores that withheld credits, four by
``+test=staging_held_by_stalled_core`` and one by ``+test=staging``. They
are the withdrawal of a list whose waiters all lack a credit
(``weaver_staging.sv`` lines 590 and 607), the position of a pushed list's
mask and tags in ``weaver_mcast_queue.sv`` line 159, and one bit of
``all_credit`` in ``weaver_rsp_sched.sv`` line 129, which lets a multicast
to cores 0 and 1 go out split (11 of 60 lines reached both together under
the mutant, 26 without it, against the test's floor of 10). Under the limit a
waiter always holds a credit, so the withdrawal appears unreachable and no
test can catch its two mutants. The others need a test that holds several
lists in the queue at once without withholding cores. Neither the RTL nor a
test was changed for them, and the miss stands in the pending list.

4 Checks seen failing
=====================

Each new or changed check failed on a broken copy of the RTL, built apart
from the repository with the current bench and run from the same start
state. The copies are not kept. The checks and their first lines are given
in the following table.

================================ ====================================== =================================================================
Check                            Broken input                           First lines reported
================================ ====================================== =================================================================
Extra read held at the port      ``CORE_REQUEST_LIMIT`` back at 5       "six-core form, u_bank0 read 1 cycles after the hit: core 1 had
(both credit tests)                                                     5 requests taken, expected 4", and "claim, u_bank0: core 1 had
                                                                        5 requests taken, expected 4"
Core 0 answered (M3)             The same copy                          "core 0 unanswered in 4 of 4 six-core rounds and 16 of 96
                                                                        multicast rounds", as in run r15
inval_waits_for_credit           The same copy                          "M1: core 1 had 5 of 6 requests taken and 4 lines before the
                                                                        command, expected 4 and 3", then "command 0x0 still busy after
                                                                        400 status reads"
Multicast pass                   The same copy                          "R7 pass: core 0 had 5 of 5 requests taken and 4 lines while
                                                                        withholding, expected 4 and 4"
Staging with withholding cores   The same copy                          "1 withholding: core 1 had 5 of 8 misses taken and 4 lines
                                                                        sent, expected 4 and 4"
request_limit_ready              Ready computed from the count before   "request_limit_ready: core_req_ready 0 and core_req_valid 1 in
                                 the edge as well as after it, so it    the cycle after the credit taken at edge 10706", the only
                                 rises a cycle late                     failure of the run
================================ ====================================== =================================================================

The protocol model was run with ``REQUEST_LIMIT`` 3 against 2 credits. It
broke the new invariant after 5,940 states, and with that invariant off it
reached a state with no enabled rule in the drain after 245,264 states, a
stalled core's request whose line has no credit. A multicast queue of 1 list
now passes (2,300,558 states), since no list waits for a credit. With the
old limit, the old drain and one stalling core the model passes as well
(7,454,058 states), because a queue of 2 cannot be filled by one core's
unpaid line, so the model alone does not reach case M3.

5 Not run
=========

Gate-level runs were not made. The top was not synthesized on the new RTL,
so its cell count and timing are those of commit ``c42ddd7``. From random
start states with seeds 18 and 19, the workload run fails the bench's
AXI4-Lite reset-edge check at power-on (``AXI4-Lite readies 010 (aw w ar)
after 2 clk_ctrl edges with ctrl_rst_n low, expected 0 from 2``) on the RTL
both before and after the change. That check is not related to the limit
and was not investigated here. ``+test=random`` was run only with its two
seeds.
