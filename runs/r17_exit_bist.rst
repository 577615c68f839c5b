..
   ============================================================================
   r17_exit_bist.rst : BIST runs on the RTL and the gate-level netlists
   ============================================================================

========================================================
Run r17: BIST on the RTL and on the gate-level netlists
========================================================

1 Run
=====

``make exit-bist`` runs ``+test=bist`` and ``+test=bist_planted`` of the
top-level testbench twice, once on the RTL with the Verilator build of
``make sim`` and once on the netlists of both levels. The gate-level build
is a Verilator build of the same bench with the top netlist, the bank
netlist under its four instances ``u_bank0`` to ``u_bank3``, the bench's SRAM
models with fault injection, and the kit's RVT cell models prepared as for
the scan shift simulation (every threshold flavour on the RVT models, 50 ps
clock-to-output on every flop and latch). Icarus Verilog 13 was tried first
and does not read the bench:

.. code-block:: text

   model/weaver_ref_pkg.sv:67: sorry: Unpacked structs not supported.

Both builds start from a random state (``+verilator+rand+reset+2
+verilator+seed+7``) at a period of 0.938 ns. ``test_mode``, ``scan_en``
and ``scan_in`` are held at 0 by the bench, and neither netlist has supply
pins. The cells take no delay beyond the clock-to-output, so the run shows
function and not timing.

``+test=bist_planted`` plants the stuck bits given as ``+faultN`` plusargs,
runs one march and prints every macro whose ``FAIL_MASK`` bit is set, with
its ``MACRO_RESULT`` fields as read through the control port. The make
target then requires both runs to pass, the same ``BIST_CYCLES`` in every
run, and exactly the expected macros and addresses in both planted runs
(``EXIT_EXPECT``). It names each reported macro by its instance in the BIST
map that ``flow/macro_map.py`` writes from the netlists under test.

The top has not been routed, so its final netlist (``build/weaver_gc/weaver_gc.v``)
does not exist. A stand-in was written from the top's clock-tree database
of run r16 (``4_1_cts.odb``, with scan chains and the clock tree) by
``write_verilog`` with fill, decap and tap cells left out, as the finish
stage does. The bank is its signed-off final netlist of run r16. The run
was made on commit ``d42a429``:

.. code-block:: text

   make exit-bist SIM_JOBS=2 EXIT_TOP_NETLIST=build/standin/weaver_gc.v

The netlists that ran are given in the following table.

=========== ================================== ==================== ==================
Level       Source                             Cells and macros     sha256 (first 16)
=========== ================================== ==================== ==================
weaver_gc   stand-in from ``4_1_cts.odb``,     44,815 cells,        c12d2afb16b61b7a
            run r16                            2 macros, 4 banks
weaver_bank final netlist, run r16             30,748 cells,        cf9fbfae88e79399
                                               8 macros
=========== ================================== ==================== ==================

2 Result
========

Every run passes, and the march takes 5,204 cycles in each of them, as on
the RTL in run r10. The runs are given in the following table.

======================== ========= ========= ============= ============= ==========
Run                      Build     Result    March cycles  Run cycles    Wall time
======================== ========= ========= ============= ============= ==========
``+test=bist``           RTL       pass      5,204         32,569        3 s
``+test=bist``           gate      pass      5,204         32,580        654 s
``+test=bist_planted``   RTL       pass      5,204         5,877         0 s
``+test=bist_planted``   gate      pass      5,204         5,873         109 s
======================== ========= ========= ============= ============= ==========

On the netlists ``+test=bist`` passes every section that it runs on the
RTL. That includes the clean march, the two stuck bits in ``u_bank2`` and
``u_staging``, one fault in each of the 34 macros with every ``MACRO_RESULT``
read back and compared, and the marches cut by both resets:

.. code-block:: text

   FIGURE bist_cycles 5204
   bist_cut_by_both_resets: 13 marches cut, rst_n 6 cycles ahead to ctrl_rst_n 6 cycles ahead
   bist_start_cut_at_crossing: 25 of 25 writes accepted and read as aborted, the first at offset 0
   FIGURE cycles 32580
   BENCH PASS

The run cycles differ because the bench's control master draws the order
of ``AW`` and ``W``, the lead between them and its ``BREADY`` and
``RREADY`` delays from ``$urandom``, and that stream differs between the two
builds. With ``+axi_trace`` on the planted run, the first difference after
``ctrl_rst_n`` is at cycle 36, where the gate build's master drives
``WVALID`` two ``clk_ctrl`` edges sooner than the RTL build's, with the same
ready outputs of the design in both. ``BIST_CYCLES`` is counted by the
design, and it is the same in every run.

The planted faults and what both planted runs reported are given in the
following table. The index is that of the BIST map of the netlists.

========================= ===== ================ ======= === ===== =================
Instance                  Index Macro            Address Bit Stuck Reported
========================= ===== ================ ======= === ===== =================
u_bank1/u_tag2.u_ram      10    fakeram7_64x28   19      5   1     address 19,
                                                                   element 1
u_bank2/u_data1.u_ram     21    fakeram_256x128  90      17  0     address 90,
                                                                   element 2
u_staging.u_stage1.u_ram  33    fakeram7_64x256  33      200 1     address 33,
                                                                   element 1
========================= ===== ================ ======= === ===== =================

.. code-block:: text

   EXIT BIST gate         +test=bist_planted PASS  bist_cycles 5204
   EXIT BIST gate         reported macro 10 u_bank1/u_tag2.u_ram         address 19
   EXIT BIST gate         reported macro 21 u_bank2/u_data1.u_ram        address 90
   EXIT BIST gate         reported macro 33 u_staging.u_stage1.u_ram     address 33
   EXIT BIST PASS: march 5204 cycles in every run, 3 planted faults reported by macro and address

3 Failures seen
===============

The target was run three times on a bad input, and failed each time. The
cases are given in the following table.

====================================== ================================ ==========
Input                                  Outcome                          make
====================================== ================================ ==========
``EXIT_EXPECT="10:19 21:91 33:33"``    3 misses, address 90 reported    exit 2
                                       where 91 was expected
No top netlist at the default path     fails before the build           exit 2
``EXIT_TIMEOUT=20`` on the gate runs   both gate runs stop with status  exit 2
                                       124, 7 misses
====================================== ================================ ==========

.. code-block:: text

   EXIT BIST miss: expected macro 21 (u_bank2/u_data1.u_ram) address 91 is not a planted fault
   EXIT BIST miss: rtl: macro 21 (u_bank2/u_data1.u_ram) reported at address 90, expected 91
   EXIT BIST miss: gate: macro 21 (u_bank2/u_data1.u_ram) reported at address 90, expected 91
   EXIT BIST FAIL: 3 misses

   EXIT BIST FAIL: build/weaver_gc/weaver_gc.v is missing

   EXIT BIST miss: gate: +test=bist did not pass, see build/exit_bist/gate_bist.log
   EXIT BIST FAIL: 7 misses

The timed-out runs had left only their exit status in their logs, so the
runs now write their output line by line (commit ``d42a429``). The logs of
a run that did not exit with 0 are dated back, and the next make ran both
gate runs again with the results above.

4 Build
=======

The gate-level build took 29 minutes. Verilator wrote 1,958 C++ files in
about 9 of them, at a peak of 4.96 GB, and the compiler took the rest with
two jobs at ``-O1``. Verilator exits before the compiler starts, because a
first build with two compiler jobs beside it passed 6 GB. The model runs
at about 50 cycles per second in 107 MB.

5 Not checked
=============

* The stand-in is not the final top netlist. The exit criterion needs the
  same run on the routed top, which is ``make exit-bist`` without
  ``EXIT_TOP_NETLIST`` once the flow has written it. The stand-in has no
  hold buffers or repair that routing and ECO will add.
* One random start state was run on each build, and no run started from all
  ones.
* Cells have no delay, and the SRAM models read and write at the clock
  edge, so nothing here bears on at-speed timing of the march.
