..
   ============================================================================
   r21_withdraw_tests.rst : multicast tests and the power-on reset count
   ============================================================================

===========================================================
Run r21: multicast tests under slow credit returns
===========================================================

1 Tests added
=============

Run r19 left the mutant check at 24 of 30 over all modules against its bar
of 26, because no waiter list waits in the multicast queue for a
withholding core under the request limit of 4. A section of
``+test=staging`` now drives the cases that the limit still allows. Each
core sends its misses with two hits after each and returns its credits
slowly but always (core ``i`` consumes a line 2 + 2i to 12 + 6i cycles
after its last beat), so its port is often busy and all of its credits are
often in use. In each of 8 batches the cores miss on 12 new lines, each line
shared by two to eight cores chosen at random and every second line by core
1. The L2 holds its fills until every read is due and then sends them back
to back, so that several waiter lists queue at once. After each batch every
core that asked for a line must have received it, each line must have been
read from the L2 once, and every request must be answered. Each core's line
count must match its requests at the end. The sign-off bench takes at most
twelve runs, so the section is part of an existing run.

From the bench's start state the section passes with 419 requests for 96
lines, 80 of which reached their cores in more than one cycle. The whole
staging run takes 10,445 cycles.

2 Withdrawal of a shown list
============================

A shown list is withdrawn when none of its waiters holds a credit at the
scheduler (``credit_q``). Under the request limit this cannot happen, and
no input sequence that the Weaver-GC Interface allows reaches it. The
argument uses the port slice's count and the scheduler's credit counter.

For one core let T be the requests that its port has taken, R the credits
that the port has counted, R' the credits that the scheduler has counted
and G the lines that the scheduler has granted to the core. The scheduler
holds 4 - G + R' credits. The port takes a request only while T - R is less
than 4 (Weaver-GC Specification, section 7), and a credit reaches the
scheduler two edges after the port counts it. If j requests were taken in
the last two cycles, then T - R is at most 4 + j - (R - R'), so the
scheduler's credits are at least (T - G) - j. T - G counts the requests
not yet answered, and the j recent ones have not reached stage C, which
takes four edges. The credits therefore never fall below the core's
unanswered requests that have passed C. A waiter in a list passed C when
it merged or allocated, long before its fill, and each grant lowers both
counts by one. A shown list's mask holds only waiters not yet granted,
because the queue takes back a partly granted list with its remaining
mask and cannot pick it in between. Every waiter of a shown list therefore
has a credit at every edge from its C stage to its grant, and
``credit_q``, which lags the counter by two edges, reads 1 for it
throughout. The interface forbids the only inputs that break this: a core
that returns more credits than the lines it has consumed, or credits at
start-up.

A copy of the RTL that counted the cycles with ``withdraw`` asserted gave
0 in all twelve runs of ``make sim``, in 72 variants of the new section
with other credit returns, L2 delays and hit counts, and in 16 variants of
the random traffic of ``+test=staging``. Coverage agrees (section
4). The two surviving mutants in the withdrawal (``weaver_staging.sv`` lines
590 and 607) are therefore equivalent under the interface and stay in the
draw. No sby cover proof was run, because the argument spans the port
slices, the scheduler, the banks and the staging unit.

3 Reset count at power-on
=========================

From random start states with seeds 18 and 19 the workload run failed the
bench's AXI4-Lite reset count at power-on:

.. code-block:: text

   BENCH FAIL test=workload cycle=3: AXI4-Lite readies 010 (aw w ar) after 2 clk_ctrl edges with ctrl_rst_n low, expected 0 from 2

A copy of the bench that printed every edge showed the cause. ``clk`` is
set to 0 at time 0, and with a random start value of 1 this is a falling
edge. The monitor counted edges at falling edges, and at that one it found
``ctrl_phase`` of its own clock controller high, so it counted a
``clk_ctrl`` edge at the first rising edge of ``clk``. The design's gate
is enabled from a register at the pin that has no reset, and no earlier
edge had sampled ``ctrl_phase``, so that edge is not a ``clk_ctrl`` edge
(Weaver-GC Interface, section 7.1). With seed 18 the first ``clk_ctrl``
edge came at the third ``clk`` edge and the second at the fifth, and the
readies were 0 from the second, as section 7.2 requires. The bench was
wrong and the RTL was not changed.

The monitor now counts edges at the rising edge of ``clk``. It does not
count the first ``clk`` edge as a ``clk_ctrl`` edge, and every later edge
counts when the cycle it ends was marked by the clock controller. The
``rst_n`` count at power-on had the opposite fault, one edge short unless
the falling edge at time 0 occurred, and is now exact. The counts after a
reset during a run are unchanged. The results over the seeds are given in
the following table.

========================== ================== ======================================
Run                        Starts             Result
========================== ================== ======================================
``+test=workload``         seeds 1 to 30      all pass, 987 to 994 lines per 1,000
                                              cycles (18 and 19 failed before)
``+test=resets``           seeds 1 to 30      all pass
Both runs                  all zeros and ones all pass
========================== ================== ======================================

4 Results
=========

The runs of this section used the bench of commit ``8149309``. The
commit after it changes only the alignment and a comment of the new
section.

Every run of ``make sim`` passes, with the figures of run r19 (workload
990, latency 10, BIST 5,204 cycles, random 903 and 885 lines per 1,000
cycles). ``make coverage`` passes with 99.3% of lines and 99.3% of branches,
as in run r19, and the same six points are not reached. Three of them are
the withdrawal (``weaver_staging.sv`` lines 603 and 606,
``weaver_mcast_queue.sv`` line 106), which section 2 argues is unreachable.

``signoff run signoff/weaver_gc.toml --only mutants -j 3 --out
build/so_mut`` drew the same mutants as in run r19 and caught the same
ones. The counts are given in the following table.

====================== =================== =================== ==========
Draw                   Run r19             This run            Bar
====================== =================== =================== ==========
All modules            24 of 30            24 of 30            26
Control logic          15 of 20            15 of 20            14
Time                   1,275 s             1,152 s             \-
====================== =================== =================== ==========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1152 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors over all modules are the withdrawal's two, the position of
a pushed list's mask at ``weaver_mcast_queue.sv`` line 159, one bit of ``all_credit``
in ``weaver_rsp_sched.sv`` line 129, and three that survived before the
request limit as well (``phase_q`` in ``weaver_gc.sv``, ``command_ack`` in
``weaver_quiesce.sv`` and ``idle`` in ``weaver_port_slice.sv``). A hand
copy of the ``all_credit`` mutant was caught at the bench's start state by
the multicast hold section of ``+test=staging`` (7 of 60 shared lines
together against its floor of 10). Over ten other starts it gave 6 to 15
against 18 to 27 without it, so it stays a matter of the start state.
That mutant only lets a multicast go out in parts, which the specification
allows (section 7), so no exact outcome at the ports can catch it.

``signoff run signoff/weaver_gc.toml --only lock,design,bench -j 2 --out
build/so_wd`` on the twelve runs:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 180 s
   figures: bench_lines_per_kcycle=989 ... bench_hit_latency_cycles=10
     bench_bist_cycles=5204 bench_conflict_lines_per_kcycle=900

5 Checks seen failing
=====================

Each new check failed on a copy of the RTL with one change, built apart
from the repository with the committed bench and run from the bench's own
start state. The copies are not kept. The checks and their first lines are
given in the following table, the first three for the new section.

================================ ====================================== =================================================================
Check                            Broken input                           First lines reported
================================ ====================================== =================================================================
Line read once                   Valid bit never set in sets 40 to 42   ``multicast backlog: line 0x00036b0a3 read 2 times from the L2,
                                 (later requests miss again)            expected once``, the first failure of the run
Every waiting core served        Remaining mask of a partly granted     ``multicast backlog: core 0 never received line 0x00036b0a0``,
                                 list written back as empty             after the drain of the first section failed on the same copy
Line count per core              The same, once only, for the first     ``multicast backlog: core 4 received 173 lines, expected 174``,
                                 partly granted list after cycle 8,000  after ``core 4 never received line 0x00036d0a6``
AXI4-Lite readies at power-on    Readies reset from ``csr_rst_n``, one  ``AXI4-Lite readies 010 (aw w ar) after 2 clk_ctrl edges with
                                 ``clk_ctrl`` stage late                ctrl_rst_n low, expected 0 from 2`` at cycle 5, seeds 11, 18, 19,
                                                                        20 and 25 of 30, and in ``+test=resets`` at cycle 835
``core_req_ready`` at power-on   Slice ready registers reset from the   ``core_req_ready 0x37 after 4 edges with rst_n low, expected 0
                                 second pipeline stage, one edge late   from 4`` at cycle 4 with seed 11, and in ``+test=resets``
================================ ====================================== =================================================================

6 Not run
=========

The multicast queue reached 6 of its 12 lists at most, in every run and in
every variant tried. The two survivors at ``weaver_mcast_queue.sv`` line 159
act only at one entry each. Hand copies of them, one entry at a time, were
caught by ``+test=staging`` on entries 0 to 5 and missed on 6 and 7, so the
sign-off draw's entries are probably 6 or deeper. Whether the limit allows a
deeper queue was not settled. No gate-level run was made, and the top was
not built.
