..
   ============================================================================
   r22_gatesim_resets.rst : the bank's gate-level reset failures
   ============================================================================

=========================================================
Run r22: the bank's gate-level reset failures
=========================================================

1 Failures
==========

The bank's sign-off run on the RTL of commit 52e65ec (run r20) failed
``gatesim`` in ``+test=resets`` from seed 1 on both bank netlists, while
the RTL passed from seeds 1 to 30 and from all ones. The two lines were
these:

.. code-block:: text

   synth: BENCH FAIL test=resets cycle=15217: reset_port_edges: core_req_ready never high after 3 edges of rst_n low
   final: BENCH FAIL test=resets cycle=921: unmapped address 0x020 reads 0x57474331 during traffic

Both were reproduced by building the gate-level bench with the command
lines of the sign-off run into a folder of its own, on copies of the two
bank netlists that the run had flattened. Copies of the bench with a
handshake trace and with printed port states found the causes. Both are
in the bench, and the RTL was not changed.

2 Ready before the reset count
==============================

``reset_port_edges`` applies ``rst_n`` 8 times under full traffic and
requires that some ``core_req_ready`` is still high after three edges have
sampled ``rst_n`` low, which shows that the count of four is not shorter
(Weaver-GC Interface, section 7.2). Every core requested in every cycle and
returned each credit within a cycle of its line. Under the request limit of
4 a core's ready is low while it holds 4 requests without a returned credit
(Weaver-GC Interface, section 2), and at this load a busy core holds 4 most
of the time. On the synthesized netlist from seed 1 every ready was low at
all 8 resets, and on the final netlist from the same start at 5 of them.
The design behaved as specified, and the stimulus did not reach the case.

The rounds now keep one core in turn idle. A first version idled the core
from the start of its round and still saw the ready in only 4 to 8 of 8
resets. Between the previous reset and the start of the round that core
had taken 4 requests, and misses among them were still unanswered at the
next reset. The core is now idle from the reset before its round, so it
holds no request when ``rst_n`` falls and its ready is high. The other
seven cores keep full traffic, which still catches ``core_rsp_valid`` and
``l2_req_valid`` high one edge before their count. The check and its count
are unchanged.

3 Unmapped read answered with ID
================================

The failure came in the test of ``ctrl_rst_n`` alone at its minimum
length, with AXI4-Lite traffic from ``axi_traffic`` running until the
reset. The trace of the master's handshakes, sampled before each
``clk_ctrl`` edge, showed this sequence:

.. code-block:: text

   [893] read of 0x020 returns 0x00000000
   [894] axi aw 01 w 01 b 00 ar 01 r 00 rdata 00000000 rst 0
   [910] axi aw 00 w 00 b 00 ar 00 r 00 rdata 00000000 rst 1
   [911] read of 0x020 starts
   [913] read of 0x000 starts
   [916] axi aw 01 w 01 b 00 ar 11 r 00 rdata 00000000 rst 1
   [920] axi aw 01 w 01 b 00 ar 00 r 11 rdata 57474331 rst 1
   [921] read of 0x020 returns 0x57474331

The traffic's read of 0x020 completed in the cycle in which the test
scheduled ``ctrl_rst_n`` and raised the stop flag. The traffic process ran
first in that time step, so it began another read of 0x020, which the
master holds until the reset ends. When ``ctrl_rst_n`` rose, that read
raised ARVALID, and two cycles later the test's own read of ``ID`` at the
end of the reset drove the same master and overwrote ARADDR. The slave
made one AR handshake, at address 0x000, and one R handshake with the ID
value, and both callers took that beat. The slave's behaviour matches the
Weaver-GC Interface, sections 5.1 and 7.2. The bank netlist only moved the
cycle at which the load before the reset ended, and with it the order of
the two processes.

The master now takes a flag that drops a transfer whose start falls in
``ctrl_rst_n`` instead of holding it, as the queue of a master reset with
the slave would be (Weaver-GC Interface, section 7.2). ``axi_traffic`` sets
it, so no traffic transfer is left to start after a reset beside the
test's own access. Every other caller keeps the old behaviour.

4 Results
=========

The figures of ``reset_port_edges`` on the fixed bench, for ``+test=resets``
on both bank netlists, are given in the following table. Each cell gives the
resets, of 8, in which ``core_req_ready``, ``core_rsp_valid`` and
``l2_req_valid`` were high one edge before their counts.

=================== =============== =============== =================
Start               Synthesized     Final           Result
=================== =============== =============== =================
All ones            8, 8, 5         8, 8, 5         both pass
Seed 1              8, 8, 8         8, 8, 5         both pass
Seed 2              8, 8, 5         8, 8, 7         both pass
Seed 3              8, 8, 5         8, 8, 5         both pass
=================== =============== =============== =================

The sign-off check was then run alone on the bank with the fixed bench
(commit ``45f060c``), with ``signoff run signoff/weaver_bank.toml --only
gatesim --out build/so_gs -j 4``. Its first run passed every simulation and
failed only because the pending row of ``gatesim`` stood with nothing
failing under it. With the row removed it passed:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 334 s

``make sim`` passes its twelve runs with the figures of run r20 (workload
990 lines per 1,000 cycles, latency 10 cycles, BIST 5,204 cycles,
conflicts 892 and 899). The top's mutant check, ``signoff run signoff/weaver_gc.toml
--only mutants -j 4 --out build/so_mut``, catches the same mutants as in
run r20 (25 of 30 over all modules against 26, 16 of 20 in control logic
against 14, 878 s), with the same five survivors over all modules. The results before and after are compared in the
following table.

=========================== ================================= ===========================
Check                       Run r20 (RTL 52e65ec, old bench)  This run (RTL 52e65ec)
=========================== ================================= ===========================
``gatesim``, bank           FAIL, ``+test=resets`` from seed  PASS, 22 of 22 items
                            1 on both netlists
``reset_port_edges`` ready  0 of 8 (synthesized, seed 1),     8 of 8 on both netlists
                            3 of 8 (final, seed 1)            from every start
``make sim``                12 of 12 pass                     12 of 12 pass
=========================== ================================= ===========================

5 Checks seen failing
=====================

Each check failed on the old bench or on a copy with one change, built
apart from the repository. The copies are not kept. The cases and their
first lines are given in the following table.

============================ ============================================ ===============================================================
Check                        Input                                        First line reported
============================ ============================================ ===============================================================
Ready before the reset       Old bench, synthesized netlist, seed 1       ``core_req_ready never high after 3 edges of rst_n low`` at
count                                                                     cycle 15217, 0 of 8
Ready before the reset       Fixed bench, RTL copy whose slice ready      the same line at cycle 14847, 0 of 8, from the start of
count                        registers reset from ``top_reset_pipe[0]``   ``make sim``
                             directly, one edge early
Unmapped read returns 0      Old bench, final netlist, seed 1             ``unmapped address 0x020 reads 0x57474331 during traffic`` at
                                                                          cycle 921
Unmapped read returns 0      Fixed bench, RTL copy that answers word      the same line at cycle 183, from the start of ``make sim``
                             0x008 with the ID value
============================ ============================================ ===============================================================

6 Whole run of the bank
=======================

The bank's whole sign-off run was then made on the merged sources (RTL of
52e65ec, this bench) with ``--record``, at 8 jobs in 22 minutes, after the
pending row for ``record`` was taken out:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 871 s
   SIGNOFF PASS weaver_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures moved by the request limit were written to ``runs/signoff.csv``:
workload 998 to 989 and conflicts 881 to 900 lines per 1,000 cycles, bench
cycles 5,778 to 5,750, and the workload window 1,621 to 5,373 ns becoming
1,605 to 5,357 ns. Setup (+2.5 ps at SS) and hold (+1.4 ps at FF) are those
of the unchanged layout.

7 Not run
=========

- ``make coverage`` was not run, because only the bench changed.
- On the RTL the fixed ``+test=resets`` passes from seeds 1 to 30, all
  zeros and all ones. On the netlists it was run from the four sign-off
  starts only.
