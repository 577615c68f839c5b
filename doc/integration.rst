..
   ============================================================================
   integration.rst : Weaver-GC integration notes for the chip
   ============================================================================

===========================
Weaver-GC Integration Notes
===========================

1 Design
========

Weaver-GC is placed once in each of the twelve shader clusters, between the
row of ray-tracing cores to the north and the L2 slice to the south. It is
handed over as one hard macro, ``weaver_gc``, which contains four placed
copies of the bank partition ``weaver_bank`` (``u_bank0`` to ``u_bank3``,
west to east, all R0). The chip sees only ``weaver_gc``. The partition's
views are handed over as well, because the top's GDS, timing and sign-off
rest on them.

Every port and register is specified in the Weaver-GC Interface, and the
floorplan and clocking in the Weaver-GC Specification. These notes give
what the chip needs to place, power, clock, reset, test and time the block.
The design is not signed off, and the open items are listed in section 12.

2 Outline and pins
==================

2.1 Outline
-----------

The outlines of both levels are given in the following table, each with the
build that produced it.

============ ===================== ============ ====== ===================================
Level        Outline               Area         Aspect Source
============ ===================== ============ ====== ===================================
weaver_gc    842.4 x 168.48 um     141,928 um2  5.0:1  Floorplan of run r38
weaver_bank  161.568 x 131.76 um   21,288 um2   1.2:1  Final DEF of the bank (section 2.3)
============ ===================== ============ ====== ===================================

The top is the 5:1 strip of the requirements, within the area goal of
142,000 um2. The four partitions stand in one row along the south edge from
x = 85.536 um, 8.208 um apart, under a north band of 32.4 um that holds the
port slices, and the end regions are 83.376 um (west) and 83.808 um (east)
wide. The regions are given in the Weaver-GC Specification, section 9.1.

2.2 Top-level pins
------------------

The pins of ``weaver_gc`` are spread evenly along their edges on the M4
and M5 tracks, in the groups and order of the following table.

====== ===== =========================================================== =========================================
Edge   Layer Pins, in order                                              Placement
====== ===== =========================================================== =========================================
North  M5    Per core: ``core_req_valid``, ``core_req_ready``,           Core i in the i-th eighth of the core
             ``core_req_addr``, ``core_req_tag``, then                   area's width, west to east
             ``core_rsp_valid``, ``core_rsp_credit``, ``core_rsp_data``,
             ``core_rsp_tag``
South  M5    ``l2_fill_*``, then ``l2_req_*``                            West region, under the staging macros
West   M4    ``clk``, ``ctrl_phase``, ``rst_n``, ``ctrl_rst_n``, then    South to north, above the staging macros
             ``csr_*``, then ``test_mode``, ``scan_en``, ``scan_in``,
             ``scan_out``
East   \-    None                                                        \-
====== ===== =========================================================== =========================================

The pins are placed by the floorplan stage, and no later stage moves them.
No final DEF of the top exists yet (section 12), so the coordinates below
come from the placed database of the top's build of commit ``257fe51``
(``3_2_place.odb``). It was written as a DEF by OpenROAD (``read_db``,
``write_def``) and the tables were generated from it with the following
command. The floorplan database of the same build gives the same tables.

.. code-block:: text

   make pin-tables-top PIN_TABLES_TOP_DEF=build/weaver_gc/3_2_place.def \
       PIN_TABLES_TOP_STAGE=placed \
       PIN_TABLES_SOURCE="the top's build of commit 257fe51 (3_2_place)"

.. include:: generated/weaver_gc_pins.rst

2.3 Partition pins
------------------

Every pin of ``weaver_bank`` is on its north edge on M5, in data-flow order,
and is driven by a flop or goes straight into one.

.. include:: generated/weaver_bank_pins.rst

3 Layers
========

The metal layers are divided between the levels as in the following table.
The chip may route over the block only on layers that the top leaves free,
and the abstract of ``weaver_gc`` blocks every layer that the top uses over
its whole outline.

=========== ================= =============================== ============================================
Level       Signal routing    Power                           Over the other level
=========== ================= =============================== ============================================
weaver_bank M1 to M5          M1 and M2 rails, M5 straps      \-
                              that are its supply pins
weaver_gc   M1 to M7          M1, M2 and M5 to M7 in its own  M6 and M7 over the partitions, with the
                              rows, M8 and M9 mesh, bumps     east-west buses on M6
                              on M9
Chip        \-                Bumps on the M9 straps          Nothing, since the top blocks M1 to M9
=========== ================= =============================== ============================================

4 Power
=======

4.1 Hook-up
-----------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. The top
is fed from bumps that land on its M9 straps, and its supply pins are not
meant to be joined by chip routing. The grid of both levels is given in the
following table.

=============== ======== ========== ========== ================================================
Element         Layer    Width (um) Pitch (um) Notes
=============== ======== ========== ========== ================================================
Rails           M1, M2   0.018      0.540      Both levels, following the rows
Partition strap M5       0.216      5.400      The partition's supply pins
Top strap       M5       0.120      5.400      Top rows only
Top strap       M6       0.288      10.800     Top rows only, kept off the partitions
Top strap       M7       0.544      10.800     Top rows only, kept off the partitions
Mesh            M8       1.600      10.800     Whole die, joined to each partition's M5 pins
                                               by stacked vias
Mesh            M9       1.600      10.000     Whole die, the bump layer
Bumps           M9       16 (pad)   50.000     Each rail on its own square array, half a pitch
                                               from the other, with extra bumps over the
                                               staging macros
=============== ======== ========== ========== ================================================

The bump feed points that sign-off uses are generated from the top's grid by
``make bumps`` and included by the top's sign-off configuration. They follow
the die and are written again whenever the outline changes. For the 5:1 die
they hold 71 bumps of ``VDD`` and 53 of ``VSS``, five of them over the
staging macros.

4.2 IR drop budget
------------------

The requirements allow 3% static drop per rail in the functional and BIST
modes. Because a partition's cells see the top's drop at its M5 pins plus
their own, the limit is shared as in the following table. The figures are
from run r08, on its die of 739.6 x 183.6 um, and rest on the stated SRAM
powers, so they are estimates. On the routed 5:1 top the drop in ``func``
is 1.23% on VDD and 1.28% on VSS, and in ``bist`` 0.93% and 0.87%
(run r26).

=========== ======= ================================ ===================================
Level       Limit   ``func``                         ``bist`` (every macro active)
=========== ======= ================================ ===================================
weaver_bank 0.5%    0.35% (53.6 mW)                  0.35% (50.9 mW)
weaver_gc   2.5%    1.14% (VSS), 0.94% (VDD),        1.32% (VSS), 0.93% (VDD), 240.9 mW
                    36.7 mW in its own cells
=========== ======= ================================ ===================================

The chip's own grid and package drop come on top of these and are not
included. The macro loads are derived in the Weaver-GC Specification,
section 15.4.

5 Clocks
========

The block has one clock input, ``clk``, on the west edge. The clocks seen
inside are given in the following table.

============= =============== ========= ==========================================
Clock         Source          Period    Modes
============= =============== ========= ==========================================
``clk_core``  ``clk``         0.938 ns  func, bist
``clk_ctrl``  Gated ``clk``   1.876 ns  func, bist
``clk_shift`` ``clk``         10 ns     shift
============= =============== ========= ==========================================

``clk_ctrl`` is ``clk`` gated by an ``ICGx1_ASAP7_75t_R`` whose test enable
is ``test_mode``. Its enable is ``ctrl_phase_q``, a ``clk`` register of the
``ctrl_phase`` input beside the west pins. The gate and that register have
no reset, so ``clk_ctrl`` runs through either reset. The chip's clock
controller must drive ``ctrl_phase`` from a ``clk`` register, high in every
second ``clk`` cycle, and keep it alternating whenever ``clk`` runs.

The boundary rule is as follows. When the ``clk`` edge n samples ``ctrl_phase``
high, edge n + 1 is a ``clk_ctrl`` edge. ``ctrl_phase`` is therefore high
in the cycle before each cycle that ends with a ``clk_ctrl`` edge, and low
in that cycle. The AXI4-Lite master must run on the ``clk_ctrl`` edges so
defined. This is one cycle earlier than in the first pass, in which the
``clk_ctrl`` edge ended the cycle in which ``ctrl_phase`` was high, so a
clock controller built to that rule puts the master on the wrong phase.

The constraints give ``ctrl_phase`` an input delay of 469 ps against
``clk_core``, half a core period, as for the resets and test pins. The
first pass's direct path from the pin to the gate's enable missed setup by
234.4 ps at SS in run r08. The path now ends at ``ctrl_phase_q``. Global
placement moves it to its pin, as it moves the registers of the
``core_*``, ``l2_*`` and ``csr_*`` ports. No run record gives the
registered path's slack yet (section 12).

The top's tree is designed: a trunk from the clock pin to the middle of the
strip, balanced branches to both ends and taps per partition and region
(Weaver-GC Specification, section 15.3). In run r12 the insertion at SS was
627.0 to 740.5 ps including the partition's own, on placement estimates of
the earlier 739.6 x 183.6 um floorplan, so the figure is an estimate. The
top's own Liberty view carries the block's insertion delay in its clock-tree
path arcs, with the rise value on both edges because every register is
rising-edge, so the chip's tree can balance the block's ``clk`` pin against
it. The view has no source latency.

6 Resets
========

Both resets are active low, asynchronous at the pins, and pass a two-flop
synchronizer in their own domain, which ``test_mode`` bypasses. Every flop
has a synchronous reset. The minimum lengths and effects are given in the
following table, with ``clk`` and ``ctrl_phase`` running throughout.

============== ============================ ===========================================
Reset          Minimum length               Clears
============== ============================ ===========================================
``rst_n``      16 ``clk`` cycles            Every core-domain register: port slices,
                                            credits, banks, valid and pseudo-LRU bits,
                                            directories, queues, staging, BIST results,
                                            ``PARITY_ERRORS`` and ``STATUS`` bits 0 to 3
``ctrl_rst_n`` 8 ``clk_ctrl`` cycles        The AXI4-Lite slave, the command request
               (16 ``clk`` cycles)          and ``STATUS.BIST_ABORTED``
============== ============================ ===========================================

Inside the block the synchronized ``rst_n`` passes two top flops and then a
tree of one register per region, while each partition has a pipeline of
three flops beside it and two flops of its own. The last partition flop is
reset 7 edges after the pin, and the minimum of 16 cycles covers this, the
registered ports between the levels and the control domain's view of the
core reset (Weaver-GC Specification, section 11).

The ports follow the resets as in the following table, in which an edge
count is one higher when the first edge falls in the synchronizer's setup
window.

============== ============================== ==================================================
Reset          Ports held                     Release
============== ============================== ==================================================
``rst_n``      ``core_req_ready`` 0 from the  ``core_req_ready`` rises at the ninth ``clk`` edge
               fourth ``clk`` edge that       after the first edge at which ``rst_n`` is high,
               samples ``rst_n`` low.         so a waiting request is transferred at the
               ``core_rsp_valid``,            tenth. The rise never comes later than the
               ``l2_req_valid``,              twelfth
               ``l2_fill_credit`` and
               ``STATUS.CORE_READY`` 0 from
               the fifth. ``core_rsp_credit``
               and ``l2_fill_valid`` ignored
               from the fifth
``ctrl_rst_n`` ``csr_awready``,               The readies rise at the second ``clk_ctrl`` edge
               ``csr_wready`` and             after the first ``clk_ctrl`` edge at which
               ``csr_arready`` 0 from the     ``ctrl_rst_n`` is high, so a waiting transfer is
               second ``clk_ctrl`` edge that  taken at the third
               samples ``ctrl_rst_n`` low,
               ``csr_bvalid`` and
               ``csr_rvalid`` from the third
============== ============================== ==================================================

Every ready is a register that takes its reset one stage ahead of the logic
behind it, so no port accepts a transfer at the edge that resets that logic.
A transfer that the far side starts in the first cycle after a reset ends is
held by its valid signal and accepted once the ready rises.

``rst_n`` is the cluster reset and must be applied together with the cores
and the L2 interface, because the line and fill credits restart with it.
``ctrl_rst_n`` must be applied together with the AXI4-Lite master, since a
transfer in flight is dropped. ``ctrl_rst_n`` alone leaves the cache
serving, and ``rst_n`` alone leaves the control port running.

7 Port budgets
==============

7.1 Top level
-------------

The block is timed with the external delays in the following table, so the
chip must deliver every input and take every output within them. They are
taken at SS with 28 ps setup and 10 ps hold uncertainty, and count from the
mean clock arrival at the block's registers.

================================== ============= ========== ========== ================== =======
Ports                              Clock         Input      Output     Driver             Load
================================== ============= ========== ========== ================== =======
``core_*``                         ``clk_core``  330 ps     330 ps     BUFx2_ASAP7_75t_R  4 fF
``l2_*``                           ``clk_core``  420 ps     420 ps     BUFx2_ASAP7_75t_R  10 fF
``csr_*``                          ``clk_ctrl``  940 ps     940 ps     BUFx2_ASAP7_75t_R  6 fF
``ctrl_phase``, ``rst_n``,         ``clk_core``  469 ps     469 ps     BUFx2_ASAP7_75t_R  6 fF
``test_mode``, ``scan_*``
``ctrl_rst_n``                     ``clk_ctrl``  469 ps     \-         BUFx2_ASAP7_75t_R  \-
Every port, shift mode             ``clk_shift`` 4 ns       4 ns       BUFx2_ASAP7_75t_R  6 fF
================================== ============= ========== ========== ================== =======

``test_mode`` and ``scan_en`` are held constant in the functional and BIST
modes. Setup is not checked from ``scan_in`` or to ``scan_out`` in those
modes, because the chains carry no data while ``scan_en`` is 0.

7.2 Partition
-------------

Every port of ``weaver_bank`` has 657 ps of input and output delay against
``clk_core`` in the functional and BIST modes, driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. This leaves the top 70% of the
0.938 ns period for transport between the levels, as derived in the
Weaver-GC Specification, section 15.1. In shift mode every partition port
has 4 ns against ``clk_shift`` with a 6 fF load.

8 Credits and the L2 after reset
================================

Each core port starts with 4 line credits after ``rst_n``, and the core
returns one on ``core_rsp_credit`` for every line it has consumed. A port
holds ``core_req_ready`` low while its core has 4 requests for which no
line credit has come back, as many as its credits. A core that withholds
credits therefore receives the lines of the requests already accepted and
then stalls only itself, holding nothing in the cache. The full rules are
given in the Weaver-GC Interface, sections 2 and 3.2.

The L2 must discard the fill of every read accepted before the first
``clk`` edge that samples ``rst_n`` high at the end of a reset. This
includes reads accepted while ``rst_n`` is applied, because
``l2_req_valid`` falls only after the fifth edge that samples it low. The
cache reuses each read ID for a different line once the reset has freed it,
so a stale fill would write the wrong data into that line. After ``rst_n``
the L2 starts again with 64 fill credits, and the cache returns none at
start-up. At most 32 reads are outstanding, each with its own ID. The full
rules are given in the Weaver-GC Interface, section 4.

9 Memory BIST
=============

9.1 Programming
---------------

A BIST run is started and read back through the AXI4-Lite control port.
The sequence is as follows.

1. Read ``STATUS`` until ``CORE_READY`` is 1 and ``BUSY`` is 0.
2. Write 0x2 (``BIST_START``) to ``COMMAND`` with ``csr_wstrb[0]`` set.
3. Keep returning L2 fills while the block quiesces, since every request
   accepted before ``core_req_ready`` fell is completed first. Line credits
   need not be returned meanwhile.
4. Read ``STATUS`` until ``BUSY`` is 0. ``BIST_DONE`` is then 1, and
   ``BIST_FAIL`` is 1 if a macro failed. ``BIST_ABORTED`` instead shows that
   ``rst_n`` cut the run. When ``ctrl_rst_n`` was applied at any time
   after the command was accepted, ``STATUS`` reads 0x20 once both have
   ended (Weaver-GC Interface, section 6).
5. Read ``BIST_CYCLES``, ``FAIL_MASK_LO`` and ``FAIL_MASK_HI``, and the
   ``MACRO_RESULT`` of every macro whose mask bit is set.

The run ends by clearing every valid and pseudo-LRU bit, so the cache
starts empty afterwards. The march of all 34 macros takes 5,228 cycles with
the BIST stages, in the testbench's ``+test=bist`` run on commit
``5fc7b58`` as the Weaver-GC Specification, section 13.2, derives it,
against the limit of 8,000.

9.2 Result registers
--------------------

The result registers are given in the following table, at byte addresses on
the control port.

============ ================= ====================================================
Address      Register          Contents
============ ================= ====================================================
0x008        ``STATUS``        ``BUSY``, ``BIST_DONE``, ``BIST_FAIL``,
                               ``BIST_ABORTED`` and ``CORE_READY``
0x00C        ``BIST_CYCLES``   Core cycles of the last march
0x010        ``FAIL_MASK_LO``  Bit m set when macro m failed (m = 0 to 31)
0x014        ``FAIL_MASK_HI``  Bits 0 and 1 for macros 32 and 33
0x100 + 4m   ``MACRO_RESULT``  Bit 31 fail, bit 27 background, bits 26:24
                               element, bits 7:0 word address of the first
                               failure of macro m
============ ================= ====================================================

Bank ``b``'s tag ways have indices 8b to 8b + 3, its data macros 8b + 4 to
8b + 7, and the staging macros are 32 and 33. The hand-off macro map
(section 11) gives every index with its instance path in the final netlist,
its level, its macro, its word range and its registers.

10 Scan and test mode
=====================

The block has full scan in 50 chains, 10 in each partition copy and 10 in
the top, each inside one level and at most 800 flops. The chains are
connected to the top pins as in the following table. In run r08 the bank's
chains held 638 or 639 flops and the top's 766 or 767, on the RTL of commit
``884559b``, before the registers of the revision were added.

============================= =============================================
Top pins                      Chains
============================= =============================================
``scan_in/out[10b + j]``      ``u_bank<b>`` chain ``j`` (b = 0 to 3, j = 0 to 9)
``scan_in/out[40 + j]``       Top chain ``j`` (j = 0 to 9)
============================= =============================================

In shift mode ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at
100 MHz. ``test_mode`` holds every clock gate open, ``clk_ctrl`` included,
and bypasses the reset synchronizers. ``rst_n`` still passes the reset
pipeline, 2 flops ahead of the ready registers, 3 ahead of the top's other
registers and 5 ahead of the partitions' logic, and ``ctrl_rst_n`` reaches
the rest of the AXI4-Lite slave through one flop. Capture
cycles (``test_mode`` 1, ``scan_en`` 0) also run at the shift clock. Both
resets must be applied before functional use after scan test.

The scan flops have only an inverted output, so alternate flops along a
chain hold the complement of the bit shifted in, while ``scan_out`` gives
every bit upright. Where a top chain passes between ``clk_core`` and
``clk_ctrl`` flops, a lockup latch holds the bit for half a cycle and adds
no shift cycle. The hand-off scan chain maps give each chain's level, ports
and length and its flops in shift order with their polarity.

11 Hand-off views
=================

``make handoff`` collects the views of both levels from the final databases
into ``build/handoff``, and ``make signoff`` runs it after the sign-off runs.
``FLOW_ROOT`` names the build folder that is read and ``HANDOFF_DIR`` the
folder that is written. The target fails, naming each missing file, when a
level has not been finished, and never starts a flow stage. The views are
given in the following table, where ``LEVEL`` is ``weaver_bank`` or
``weaver_gc`` and ``C`` is SS, TT or FF.

=================== ============================== ===================================================
View                File                           Content
=================== ============================== ===================================================
GDS                 ``LEVEL.gds``                  The top with the partitions merged, the partition
                                                   alone
LEF                 ``LEVEL.lef``                  The partition abstract that the top was built on,
                                                   and the top's abstract for the chip
Liberty             ``LEVEL_C.lib``                Timing views, one corner per session, written
                                                   without port drivers. The partition's are those
                                                   that the top was timed with
Netlists            ``LEVEL.synth.v``, ``LEVEL.v`` Synthesized, and final with scan
SPEF                ``LEVEL_C.spef``               Extracted parasitics, one file per corner
SDC                 ``LEVEL.MODE.sdc``             ``func``, ``bist`` and ``shift``, resolved on the
                                                   final layout
Scan chain map      ``LEVEL.scan_chains.txt``      Chains with level, ports and length, then the flops
                                                   in shift order
BIST macro map      ``weaver_gc.macro_map.txt``    Index, instance, level, macro, word range, result
                                                   register and fail mask bit
Manifest            ``MANIFEST``                   Size and SHA-256 of each file, and the commit
=================== ============================== ===================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same wires, and the corners differ in their cells only. Every path
through an SRAM rests on the macros' typical-only timing views, so the
Liberty figures through them are estimates.

12 Open items
=============

The block is not signed off. The partition passes its sign-off run on the
RTL of ``d7167a5``, whose fill chooses its victim at T, and the testbench
of ``eb6bf00``, with every check and ``--record`` (run r38). On that
partition the top has reached global route (run r38). The last top made
final, from its detailed route without its ECO, stands on the partition
of run r36, one eight-row step lower, and was built at ``3b982c0`` (run
r37); its ECO's route has not converged. The top on the RTL of
``0ed6753`` was routed with no router violation, repaired by its scripted
ECO, routed again, its clock taps aligned again and judged (runs r28 and
r30). The RTL with the transport stages (``80b7c04``) is routed, repaired
by the scripted ECO, routed again, its clock taps aligned again and judged
(run r33). The misses are given in the following table, each with its
latest figure and the run that made it.

========================== ================================================================ ===========
Item                       Figure                                                           Run
========================== ================================================================ ===========
Top setup, before stages   -231.5 ps at SS in ``func`` and ``bist`` (198 of 15,049          r30
                           endpoints), led by the staging unit's grant into its macros'
                           address pins. -14.4 ps at FF. Flat across both levels
                           -231.5 ps
Top hold, before stages    -33.9 ps at FF (231 endpoints), -46.1 ps at SS and in            r30
                           ``shift``. Flat -31.7 ps at FF
Clock skew                 148.6 ps flat across both levels against 80 ps, insertion        r30
                           816.0 to 964.6 ps at SS against the planned 700 ps
Port registers             Up to 59.3 ps from the mean clock arrival at FF against          r30
                           46.9 ps (209 of 2,489), within it at SS
Transitions                73 pins over 320 ps at SS, worst 543.6 ps                        r28, r30
Top with stages, setup     -233.6 ps at SS in ``func`` and ``bist`` after the ECO (402 of     r33
                           17,200 endpoints), led by the staging unit's reset registers,
                           the fill-write bus into ``u_bank3`` and the core request ports
                           into the slices' ready registers
Top with stages, hold      -8.6 ps at FF, -79.1 ps at SS, -90.3 ps in ``shift``             r33
Top with stages, clocks    Port registers up to 79.7 ps from the mean clock arrival at FF,  r33
                           taps' mean register arrival 1,079.8 ps at SS
Top with stages, slews     306 pins over 320 ps at SS, worst 629.2 ps                       r33
Top on r36 bank, no ECO    Setup -465.3 ps at SS (983 endpoints), hold -76.3 ps at SS and    r37
                           -65.2 ps at FF, 3,580 pins over 320 ps, port registers up to
                           77.8 ps from the mean clock arrival, clock skew 258.1 ps flat
Workload                   979 lines per 1,000 cycles at one start, against 980, on the     r33
                           synthesized top netlist and on the RTL of ``e3f7240``. Every
                           start passes on the synthesized and final netlists of the top
                           on the bank of run r36 (run r37)
DRC, M4.W.3                1,403 markers on the 289 windows checked of the top, all inside  r28, r32
                           the partitions, on the partitions' V4 pads of two rows on the
                           memories' M4 supply pins. The pads are legal over the memory
                           pin bars, which the top's check does not draw inside a
                           partition. With the pins drawn the rule had no marker over the
                           whole die of the top of run r26
========================== ================================================================ ===========

M4.W.3 can be removed at the partition with single-row V4 arrays on the
memory pins, which halves the cuts on each pin and needs a new IR drop
figure and a new sign-off run of the partition. This has not been tried.

The findings of the Weaver-GC Design Review that are not yet shown to hold
are the following:

* V1 and F5 need placed timing at SS of every transport segment on the
  current RTL, with the L2 arbiter within 750 um of ``u_bank3``'s pins.
* P1 and P2 need ``func`` timing at SS of the registered ``ctrl_phase`` and
  of the reset tree on a layout.
* V4 and F10 need the outline goal in a sign-off run of the top, and V5 and
  F6 its ``clocks`` check and the flat skew and insertion check at SS.

The top's LEF, Liberty, SPEF, netlists, SDC and its scan and macro maps are
written by ``make handoff``, which wrote them for the ECO'd top of run r28
(run r30). Its final pin table is written by ``make pin-tables-top``.
The partition's views come from its current build.
