..
   ============================================================================
   spec.rst : Weaver-GC specification, floorplan and clocking
   ============================================================================

========================
Weaver-GC Specification
========================

1 Design
========

Weaver-GC is the level-1.5 geometry cache of one GPU shader cluster. It
returns 64-byte lines to eight ray-tracing cores from 64 KB held in four
banks, merges misses to the same line, and reads missing lines from the L2
slice. Geometry is read-only, so a line is never dirty and an invalidation
clears every line at once. The chip has twelve clusters with one cache each.

The block is built in ASAP7 at 1,066 MHz as four placed copies of the bank
partition ``weaver_bank`` (``u_bank0`` to ``u_bank3``, west to east) and the
top level ``weaver_gc``. It holds about 117,000 cells and 34 SRAM macros, and
has memory BIST and full scan. The ports and registers are specified in the
Weaver-GC Interface.

A line address has 34 bits. Bits [1:0] select the bank, bits [7:2] the set
and bits [33:8] form the 26-bit line tag, so consecutive lines fall in
consecutive banks. A bank sees bits [33:2] of the address.

2 Units
=======

Every macro is reached through a wrapper that holds its BIST collar. The
design consists of the units in the following table.

===================== ====== ===================================================================
Unit                  Level  Contents
===================== ====== ===================================================================
Port slice (8)        top    Request skid buffer of 2, slot credits (2 per bank), count of
                             requests without a returned line credit, request bus driver, 5:1
                             beat mux into the response output register
Request crossbar      both   One request bus from each port slice to every bank, with a valid
                             per bank. In each bank, 8 input slots (one per core, 2 deep) and a
                             round-robin arbiter that grants in one cycle
Bank (4)              bank   Tags in 4 x fakeram7_64x28 (one per way), data in
                             4 x fakeram_256x128 (word {set, way}, macro k holds beat k),
                             valid bits and tree pseudo-LRU in flops, response queue of
                             ``RSP_QUEUE_DEPTH`` lines
Miss-merge directory  bank   8 entries, each a line address, an open bit and one waiter slot
                             per core (valid and 6-bit tag)
Staging buffer        top    2 x fakeram7_64x256 (macro 0 holds fill beat 0, macro 1 fill
                             beat 1), 64 line slots, fill-write bus, multicast queue
Response crossbar     top    Response scheduler at the middle of the strip, line credit
                             counters and the port slices' beat muxes
Transport stages      top    One register stage on each bank's beat bus, on the multicast
                             bus and on the select to each slice, on the request bus
                             and slot credit of every far pair, on the fill-write bus of
                             each pair of banks, on each slice's idle flag, and each
                             way on every bank's BIST broadcast and results (section
                             15.2)
L2 request arbiter    top    Round robin over the four banks' L2 reads
BIST controller       top    March sequencer, result registers, AXI4-Lite slave on
                             ``clk_ctrl``
Clock and reset       top    Clock gate for ``clk_ctrl``, reset synchronizers with scan
                             bypass, reset pipeline to the partitions
===================== ====== ===================================================================

Each bank holds 16 KB as 64 sets of 4 ways. The sizes are set in
``weaver_pkg``, where ``RSP_QUEUE_DEPTH`` is 6 (2 to 6 accepted, section 15.8).

3 Bank pipeline
===============

Edges are counted from the edge at which the port slice samples the request.
A hit from a core to a near bank passes the stages in the following table.

======== ======= ========== ===========================================================
Edge     Stage   Unit       Action
======== ======= ========== ===========================================================
0        \-      port slice Request sampled, request bus driven
1        \-      bank       Request held in its input slot
2        A       bank       Arbiter grant, response queue entry reserved, valid and
                            LRU read
3        T       bank       Tag macros sample the set
4        C       bank       Tag compare, valid, parity and directory lookup registered
5 to 8   D0..D3  bank       Data macro k samples {set, way} at edge 5 + k
6 to 9   Q       bank       Beat k captured in the response queue at edge 6 + k
g        \-      scheduler  Grant and port select registered, g >= 7
g + 1    \-      bank       Grant registered at the bank's port, select in its
                            transport stage
g + 2    \-      bank       Beat 0 in the bank's output flop on ``rsp_*``, select in
                            the slice's arrival register
g + 3    \-      top        Beat 0 in the bank's beat stage, the slice's four-beat
                            window opens
g + 4    \-      port slice Beat 0 in the output register on ``core_rsp_*``
======== ======= ========== ===========================================================

A hit is offered to the scheduler in the cycle after C, so the earliest grant
is at edge 7, by which time beat 0 is in the queue, and beat 0 reaches the
core port at edge 11. A far pair, a slice and a bank two or more banks
from the slice's home bank (section 15.2), adds a request stage at edge 1,
and every later edge of the table moves by one. Hit latency is therefore
11 cycles on a near pair and 12 on a far pair, against the limit of 14.
Every beat bus, the multicast bus and the select to every slice pass one
stage each, so the scheduler's booking holds at the port for every source
(review finding V2).

Valid bits and pseudo-LRU state are read at A and written at C, and the two
operations ahead on the same set are forwarded. Tags are read and written only
at T. Directory state (open bit and waiters) is read and written only at C. An
entry's line address is fixed while the entry is open, so the fill operation
reads it at A (review finding R11).

4 Arbiter and response queue
============================

Each bank's arbiter grants one operation per cycle. A fill operation goes
first, and requests are taken round robin over the heads of the 8 input
slots. A request is granted only when a response queue entry is free for it.
The entry is reserved at A and released at C if the request misses, or once
the line's beat 3 has left the queue.

Every line that a bank queues or the staging buffer multicasts has a line
credit waiting for it at the scheduler, because of the request limit of
section 7. A port slice takes a request only while its core has fewer than
``CORE_REQUEST_LIMIT`` requests without a returned line credit, and the limit
equals the port's 4 line credits. Each request is answered by exactly one
line, and a credit is spent only on a line for that core, so the requests of
a core that have not yet been granted a line never outnumber the scheduler's
credits for its port. A credit that the core returns reaches the scheduler
two cycles after the port counts it, and a request taken on it reaches stage
C four cycles after it is taken (five on a far pair), so the two counts
differ only while those requests are still on their way to a bank. No queued line and no waiter list
can therefore wait for a credit. A line waits only for its port's and its
bank's busy windows, whatever the core does with its credits.

The bank keeps two rules from before the limit (case C5). The last free
entry of a queue goes only to a core whose ``sched_credit`` bit is set, and
a core whose bit is clear is granted only while it holds no entry in that
bank. A bank judges both from a copy of ``sched_credit`` registered at its
port, and the scheduler can spend that credit on a multicast or on another
bank's line before the bank's grant is seen (case M3). Under a limit of 5
this left lines that no credit could pay for, and six cores that withheld
credits could fill a queue of 6 with them. Under the limit of 4 the credit
spent elsewhere pays for another line of the same core, which lowers both
counts by one, so the line in the last entry still has a credit. With the
counts equal, a core whose bit is clear has no request at a bank except for
a few cycles after it returns a credit, and the two rules act only then.

A request leaves its input slot when it hits, merges or allocates, and the
bank then returns the slot credit to the port slice on ``req_credit``. The
port slice sends a request to a bank only while it holds a slot credit for it.
On a far pair the request and the returning credit each pass the pair's
request stage, so the slot credit loop is 10 cycles there, against 8 on a
near pair (section 15.2).

5 Miss-merge directory
======================

Each bank has 8 directory entries. A request that misses is handled at C by
the first of these rules that applies:

1. If its line has an open entry and that core's waiter slot is free, it
   merges.
2. If its line has an open entry and that core's waiter slot is taken, it is
   rejected and retries after that entry closes.
3. If its line has no entry and an entry is free, it allocates the entry,
   which sends one L2 read.
4. If no entry is free, it is rejected and retries after any entry in the
   bank closes.

A rejected request stays in its input slot and is not offered to the arbiter
until the entry it waits for closes. A request whose line has an open entry
never allocates, so a line never has two entries, an L2 read is sent once per
line and a set never holds a line twice (review finding R1). The directory
match and the tag hit are each one-hot, and the testbench asserts both.

Entries waiting to send their L2 read take turns from a rotating pointer, so a
waiting read is never passed over indefinitely. The pointer also moves on an
attempt that the L2 arbiter refuses, so the order is not strict round robin.

6 Tag parity
============

A tag word holds the 26-bit line tag and two even parity bits, over tag bits
[12:0] and [25:13]. Parity is checked in the valid ways at C. A parity error
disqualifies only its own way. That way's valid bit is cleared at C and
``ctl_parity_error`` pulses once for the access, which the top counts in
``PARITY_ERRORS``. The access still hits any other way that matches, and
otherwise misses.

An earlier rule made the whole access a miss. The fill then installed the line
in a second way while the first way kept it with a bad parity bit, and a later
access could hit both (case C4).

7 Fill and multicast
====================

An L2 fill carries its ID {bank, entry} and two 256-bit beats in consecutive
cycles. Each beat is registered at the port and written into a free staging
slot in the next cycle, since L2 writes take priority on the single-port
staging macros. The register keeps the port's input budget off the macros'
address and enable pins. The
staging control owns every other macro cycle. Each bus (fill-write and
multicast) has one 512-bit line buffer. A header on the fill-write bus, with
line beat k following 3 + k cycles after it (``FILL_DATA_OFFSET``), or a
multicast grant is issued once the first half of the line (macro 0's word) is
in the buffer. The second half is then read under a deadline, before beat 2
must leave. Second-half reads go ahead of every other read, in deadline order,
each with a window of at least 3 cycles. L2 writes never take one macro in two
consecutive cycles, so they can delay a second-half read but never make it
miss its deadline, and bus timing never depends on when a macro is free. The
half of the previous line is read again in the cycle before its last beat
leaves, so lines on one bus can follow each other every 4 cycles. Assertions
check that no staging macro sees two accesses in one cycle and that every
second half arrives by its deadline (review finding R8).

The fill operation takes stage A ahead of every request, so a bank never
back-pressures a fill. At T it writes the victim's tag, choosing an invalid way
first and else the pseudo-LRU way, with the state that the two operations
ahead of it leave. No request is granted while the fill header lands or while
the fill is at A, so no request reads the tags while the fill writes them. At C it sets the valid bit, updates the
pseudo-LRU state, closes the directory entry and sends the waiter list
{slot, core mask, tags} to the top. At D0 to D3 it writes beat k into data
macro k. A request ahead of the fill in the pipeline merges into the entry
before it closes, and a request behind it hits, so each line has one L2 read
and one copy.

On its way to the banks the fill-write bus passes one transport stage for
each pair of banks (section 15.2). Header and beats pass it alike, so a
bank sees them ``FILL_DATA_OFFSET`` apart, one cycle after the staging unit
sends them. While a fill is in the stage its directory entry is still open.
A request that reaches C meanwhile merges into the entry, or waits for it to
close when its core's waiter slot is taken, and the waiter list that the
fill sends at C names every merged core. The staging unit keeps the slot
and its entry reserved in the multicast queue until that list has arrived
and its last waiter is served, so the stage moves the list, the multicast
and the slot's release one cycle later and changes no rule of this
section. The testbench reads a line from a second core at every offset from
1 to 24 cycles after the line's first fill beat, which covers the cycles in
which the fill is in its stage.

The multicast queue holds up to 12 waiter lists. A list stays in the entry
it was pushed into until it is removed, and an age order over the entries
gives the oldest list with a credited waiter. A fill header is sent only
once an entry is reserved for its list. The scheduler grants a multicast
to the ports of its mask that are free and hold a line credit. The four beats
go out once on the 128-bit multicast bus. Every granted port slice loads them
on the bus's valid signal and takes its own tag. Ports that were not ready are
served by a later read of the same slot. Ports are held back from bank grants for a
multicast only once every remaining port of its mask holds a credit, which
lasts at most 4 cycles, and a later multicast may pass a blocked one. Without
this, one core without credits froze the ports of every multicast that named
it (review finding R7). The slot is freed two cycles after the grant to the
last waiter, and its L2 credit pulse follows that waiter's beat 0 on
``core_rsp_*`` (Weaver-GC Interface, section 4.2). Both halves of that line
have been read by its grant, so an L2 fill that reuses the slot writes its
first beat at least four cycles after the last read (review finding S2). Assertions check that no
L2 write lands in a half that a line buffer still has to read.

The fill path sustains one line per 4 cycles, against the L2's peak of one
line per 2 cycles. The 64 staging slots absorb bursts and the fill credits
pace the L2.

A core that withholds line credits may stall only itself. A line that
waits for its core would keep its response queue entry, or its staging slot,
fill credit and waiter list. Each port slice therefore counts the requests of
its core for which no line credit has come back, that is, the requests
transferred less the credits returned, and holds ``core_req_ready`` low while
the count is ``CORE_REQUEST_LIMIT``. The limit is 4, equal to the port's line
credits, so every line in flight has a credit at the scheduler (section 4)
and is sent without the core returning one. What a core that stops returning
credits holds is given in the following table.

======================================= ==============================================
Resource                                Held by a core that withholds credits
======================================= ==============================================
Lines in its own buffers                Up to 4, one per credit not returned
Requests taken before it stopped        None left. Each is answered with one of the
                                        credits it still holds
Response queue entries and waiter lists None, once those requests are answered
Staging slots and fill credits          None, once those requests are answered
Input slots and skid buffer entries     None, once those requests are answered
Further requests                        Held at its port by ``core_req_ready`` until
                                        it returns a credit
======================================= ==============================================

Any number of such cores leave every queue, list and slot to the cores that
return credits. A command also never waits for them, because quiescing needs
only the lines that are already paid for (case M1).

A limit on outstanding lines alone does not give this. With 8 lines per core,
8 x 8 = 64 slots would leave the last core its 8 slots, but 7 withholding
cores could hold 56 waiter lists. Two of them already fill the 12 lists, after
which no fill header can be sent, no directory entry can close and the misses
of every core stop. A queue of 57 lists needs about 2,900 more flops, and the
top's 8 scan chains, of 766 or 767 flops each in the first pass against the
limit of 800, cannot take them.

8 Response scheduling
=====================

Each bank drives one beat bus (data, tag, core and valid) along the strip,
and the staging buffer drives the multicast bus. Each port slice selects one of
these five buses into its output register. This replaces eight 128-bit return
buses past every bank with four bank buses and one multicast bus, about 740
signals instead of about 1,100.

The scheduler owns the eight line credit counters, which start at 4, and a
4-cycle busy window per port. Each bank presents on ``sched_ready`` the cores
for which it holds a hit confirmed at C and not yet granted.
The scheduler matches these to free ports with a credit and grants a whole
line, and the bank sends its oldest line for the granted core. A bank receives
at most one grant every 4 cycles. Order between lines is free because every
beat carries its tag, and a port without credit blocks only the lines for its
core. Presenting a mask of cores rather than the oldest line lets four banks at
one beat per cycle deliver one line per cycle when hits are spread (review
finding R5). The target is at least 980 lines per 1,000 cycles on the
testbench's workload (``+test=workload``), in which every core sends hits
at full rate, asks for every bank once in each group of four requests, in
a random order, and returns each line's credit two or three cycles after
its beat 3. The request limit of section 7 leaves each core 4 requests in
flight, and the workload gave 987 to 994 lines per 1,000 cycles over 20
random starts (run r19). With a bank drawn at random for every request the
banks conflict, and the same cores reached 856 to 911 lines per 1,000
cycles over 12 seeds on commit ``e3f7240`` (``+test=random``). That figure
is the throughput under bank conflicts of section 15.8.

A line is offered only once its hit is confirmed at C, not at grant, so a
scheduler grant never meets a line that a miss has withdrawn at C (case C2).
The grant reaches the queue after beat 0 has been captured. This lengthens a
queue entry's life by two cycles (section 15.8).

9 Floorplan
===========

9.1 Regions
-----------

The die is a strip of 842.4 x 168.48 um (5.0:1, 141,928 um2) between the
ray-tracing core row to the north and the L2 slice to the south. The banks
stand in one row along the south edge and the north band runs the full width
above them. The regions are given in the following table.

============ ===================================== ==============================================
Region       Place                                 Contents
============ ===================================== ==============================================
North band   Full width, 32.4 um tall              8 port slices under their cores with their
                                                   port registers at the north pins, response
                                                   scheduler, transport stages, bus repeaters
West region  West end, 83.376 x 131.76 um          Control and BIST near the west pins, clock
                                                   gate, reset synchronizers, L2 arbiter, staging
                                                   unit with its two macros stacked at the
                                                   south-west, pins facing east, L2 pins below
Banks        ``u_bank0`` to ``u_bank3`` in one     161.568 x 131.76 um each, 8.208 um channels,
             row from x = 85.536 um, all R0        pins on the north edge
East region  East end, 83.808 x 131.76 um          Repeaters and logic of the eastern port slices
============ ===================================== ==============================================

Inside a bank the four data macros stand upright along the south side. The
inner two face the centre, where the response queue lies, and the outer two
face narrow channels between them and the inner ones. Every macro's pins are
on one long edge and M1 to M4 are blocked over it, so a read-data net can only
pass round a macro's north end. With the outer macros facing the centre as
well, all 512 read-data nets crossed the north ends and global routing
overflowed; with this arrangement only the outer macros' 256 do. The tag
macros, the arbiter and the directory lie in the north strip near the pins,
with the tag macros two a side of a 22 um compare channel.

Everything that runs east and west inside a bank uses M2 and M4 in the north
strip above the data macros. A bank 112.3 um tall, sized at 53% from the
synthesized cells, left a strip of 28 um, and its global route overflowed by
10,202. The bank is therefore sized for its routed cells, which scan, the
clock tree and hold repair make about 1.48 times the synthesized area, in
steps of eight rows. Its core is 159.84 x 129.6 um, 45.3% used at the
floorplan and 53.4% routed, and its strip is 45.6 um tall. With its margins
the partition is 161.568 x 131.76 um.

9.2 Outline
-----------

The outline follows from the area goal of 142,000 um2, the 5:1 strip and the
bank. A 5:1 die within the goal is at most 168.52 um tall. The bank takes
131.76 um of it and the margins 4.32 um, so the north band can be at most
32.44 um. It is 32.4 um, a whole number of rows (120 of 0.27 um) and of the
0.432 um grid on which the partitions and their pins stand. The die is then
168.48 um tall and 842.4 um wide (5.0:1).

The bank row is 4 x 161.568 um plus 3 channels of 8.208 um, 670.896 um, which
leaves 167.184 um for the two end regions. The row is centred under the eight
core ports, so that the worst core and bank pairs of the transport paths
(core 0 with ``u_bank3`` and core 7 with ``u_bank0``) are equally long. The
west region is 83.376 um wide, on the partition grid, and the east region
83.808 um. The channels are 19 grid steps, within the 12 um limit.

The outline check of the floorplan holds the top's aspect between 4.9 and 5.1
and each level's die within its locked area goal.

9.3 North band
--------------

The band holds the eight port slices, the response scheduler and the
transport stages of the buses along the strip. Every port register stands
within a few microns of its pin (the placed top reads a mean of 3.7 to
5.4 um for the core ports, at most 9.9 um). The rest of a port slice
spreads along the band under its core. The band's 27,150 um2 hold 8,145 um2 of cells at the placement density
of 0.30, against 5,966 um2 for all of the top's cells after placement and
7,607 um2 after scan, the clock tree and hold repair (run r13). The density
was lowered from 0.40, at which the detailed route stalled where the
staging unit and the slices' registers filled 34 to 46% of the band
(runs r20 and r24). Every cell in the band also keeps two free sites on
each side at every legalization of every stage, which leaves M2 and M3
tracks between the pins of small gates. Set at placement alone, the
padding was lost at the clock tree stage, which packed the staging unit's
slot logic into whole rows under one M5 strap's via stack, where the
detailed route stalled. With the padding kept, the route ended with no
violation after 14 passes (run r26). The
margin was left for transport stages, about 1,500 flops of 0.29 um2 for each
stage on every bus. The stages of section 15.2 hold 1,577 flops, about
457 um2. The end regions add about 18,000 um2 for the logic that
does not need to sit under a core.

The buses along the strip run on M6, east and west, and reach the bank pins
and the port slices on M7. M6 has a 64 nm pitch. Over the banks the top owns
all of it, 2,058 tracks across the 131.76 um, less about 2 tracks for each of
the 24 rows of power via stacks from the M8 straps to the banks' M5 pins,
which leaves about 2,010. The band adds 506 tracks, less its own M6 straps
(two of 0.288 um every 10.8 um, about 36 tracks), about 470. By this count
the banks alone carry about 1,400 of the 1,505 signals at the busiest cut at
the 70% budget of section 15.5, and the band the rest. The global router
counts fewer M6 tracks over the banks (section 15.5), so the band's M2 and
M4 still carry part of the buses, and its height is set by the area goal.
M2 and M4 in the band are otherwise left to the port slices' own wiring.
Taking a further 30% of their capacity off in global route, to push the
buses onto M6 over the banks, sent the chained buses on detours down over
the partitions and back (run r18), so the band keeps the level's own
adjustment. Placement and repair time signal wires on M6 and M7 rather than
on the kit's average layer. Each port slice is placed under its own core, so
that the bank beat buses run the length of the strip and each slice selects
from them locally.

9.4 Staging unit and L2 pins
----------------------------

The fill has three buses: the 256-bit ``l2_fill_data`` from the L2 pins into
the two staging macros, the fill-write bus from the staging unit to every
bank, and the multicast bus from the staging unit to every port slice. The
staging macros are 33.25 x 46.8 um, so they fit neither the 32.4 um band nor
a channel of at most 12 um, and the staging unit sits in an end region.
Because the bank row is centred, the longest fill-write and multicast runs
are the same from either end. The staging unit's macros and data registers
are placed at the west end, with the L2 arbiter and the BIST controller that
it works with. Its slot, list and grant logic is placed in the band between
cores 2 and 5 (x of about 255 to 640 um in the global route of run r24's
build D), since it serves the port slices and the scheduler there, and its
reset registers stand with that logic (section 11). Its macros
are stacked at the south-west, 10.8 um above the south edge, with their pins
facing east, so the L2 fill pins below them keep rows for their port
registers. The L2 pins are placed along the south edge of the west region,
fill first from the west and the request pins at the east end beside the
arbiter.

The fill's worst paths in the placed top (run r13) are given in the
following table. The length is the distance from the start to the end of the
path along the axes, and the slack is at SS on estimated M6 and M7 wires.

=============================================== ========== ========== ==========
Path                                            Length     Data       Slack
=============================================== ========== ========== ==========
``port_data`` register to staging macro         109 um     172.7 ps   +590.8 ps
Staging unit to ``u_bank3`` fill-write pins     685 um     380.9 ps   +276.1 ps
Staging unit to port slice 7 (multicast)        817 um     647.7 ps   +118.7 ps
=============================================== ========== ========== ==========

The ``l2_fill_data`` registers stand 4.1 um from their pins on average. The
multicast path includes the port slice's beat multiplexer.

9.5 Pins and layers
-------------------

Core ports are placed on the north edge in core order, west to east, each
over its port slice. L2 ports are placed on the south edge under the staging
macros, and control, clock and test pins on the west edge. A partition's pins
are all on its north edge. The metal layers are divided between the levels as
in the following table.

=========== ============== ========================================================
Level       Signal layers  Power
=========== ============== ========================================================
Partition   M1 to M5       M1 and M2 rails, M5 straps that form its supply pins
Top         M1 to M7       M8 and M9 mesh, bumps on M9 at 50 um pitch per rail,
                           stacked vias from M8 to the partitions' M5 pins
=========== ============== ========================================================

The top owns M6 and M7 over the partitions. M6 carries the east-west buses
over the banks, and M4 in the north band is left to the port slices' local
wiring.

10 Clocks
=========

The design has the three clocks in the following table.

============= ============== =========== ========================================
Clock         Source         Period      Modes
============= ============== =========== ========================================
``clk_core``  port ``clk``   0.938 ns    func, bist
``clk_ctrl``  clock gate     1.876 ns    func, bist
``clk_shift`` port ``clk``   10 ns       shift
============= ============== =========== ========================================

``clk_ctrl`` is ``clk`` gated by an ``ICGx1_ASAP7_75t_R`` cell whose test
enable is ``test_mode``. Its enable is ``ctrl_phase_q``, a register of the
``ctrl_phase`` input on ``clk`` beside the west pins, so the enable path
starts at a flop next to the gate. The chip's clock controller drives
``ctrl_phase`` high in every second cycle, so the gate passes every second
pulse of ``clk`` and the AXI4-Lite master and the cache share one phase.
``clk_ctrl`` is declared at the gate output as a clock generated from
``clk_core`` with the master's edges 1, 2 and 5. The gate and its enable
register have no reset, so ``clk_ctrl`` runs through either reset.

The enable register is a port register, so its clock is balanced with the
other port registers at the mean arrival, while the gate's clock pin sits
near the root of the tree. The path from the register to the gate's enable
therefore takes the difference in insertion as skew, which its few microns
of wire leave room for. On an early tap beside the gate, the register would
instead take that difference from the 469 ps input budget of ``ctrl_phase``.
The first pass's direct path from the pin to the gate's enable missed setup
by 234.4 ps at SS.

The boundary rule is as follows. When the ``clk`` edge n samples
``ctrl_phase`` high, edge n + 1 is a ``clk_ctrl`` edge. ``ctrl_phase`` is
therefore high in the cycle before each cycle that ends with a ``clk_ctrl``
edge, and low in that cycle. This is one cycle earlier than in the first
pass, in which the gate took ``ctrl_phase`` directly and the ``clk_ctrl``
edge ended the cycle in which it was high. The chip's clock controller drives
it accordingly.

The two clocks are synchronous and timed together at one core period, with no
multicycle exception. The core domain reads a control-domain signal only
through a register enabled by ``phase_q``, a register of ``ctrl_phase_q`` that
is high in the core cycle after each ``clk_ctrl`` edge. It therefore takes
each control value once, at the end of the core cycle that begins with a
``clk_ctrl`` edge. Status returns to the control domain as core-domain levels.
Commands cross as a level request with a level acknowledge. No toggle, pulse
or edge detector crosses between the domains, so a reset of one domain alone
creates no event in the other (review findings R3 and R4).

11 Resets
=========

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` and ``ctrl_rst_n`` each pass a two-flop reset
synchronizer in their own domain, which is bypassed to the raw port when
``test_mode`` is 1.

The synchronized core reset passes two flops of the top (``top_reset_pipe``)
and then a tree of one register per region, so that no register drives the
whole strip. Every register of the tree is loaded from the second flop of
``top_reset_pipe``, so all of them leave reset on the same edge. The staging
macros stand at the west end, but the staging unit's control logic is
placed along the north band between the port slices of cores 2 and 5. Its
logic is therefore split into three groups, each with its own register,
and the L2 arbiter takes a separate register at the west end. The regions
and their registers are given in the following table.

====================== ========================== ========================================= =====
Register               Region                     Units                                     Loads
====================== ========================== ========================================= =====
``control_rst_n``      West end                   Quiescing and commands, BIST controller,    198
                                                  BIST stage of the staging macros
``l2_arb_rst_n``       West end, south            L2 request arbiter                           45
``staging_rst_n[0]``   North band, cores 2 to 4   Staging fill group: L2 fill beats, slot     217
                                                  free list, waiting lines, fill-write
                                                  buffer, bus and stages, macro reads and
                                                  their deadlines, fill credits, BIST
                                                  collars
``staging_rst_n[1]``   North band, cores 3 and 4  Staging list group: waiter list arrival,     40
                                                  multicast queue, list entries, multicast
                                                  bus valid, multicast stage
``staging_rst_n[2]``   North band, cores 4 and 5  Staging grant group: credit copy, grant      26
                                                  register, armed list to the scheduler
``slice_rst_n[g]``     North band                 Port slices 2g and 2g + 1 with their         76
                                                  select and request stages, beat stage
                                                  of bank g, and for g of 0 and 1 the
                                                  BIST stages of banks 2g and 2g + 1
``sched_rst_n``        Middle of the north band   Response scheduler                          140
====================== ========================== ========================================= =====

The loads are the cell inputs that each register drives through its
inverters and buffers in the top synthesized from commit ``0ed6753``,
before the transport stages, which add 1 to 11 valid and credit flops to
each register that resets them. The BIST stages add 6 flops each to
``control_rst_n``, ``slice_rst_n[0]`` and ``slice_rst_n[1]``. The
staging regions are where each group's registers were placed in the
globally routed top of run r24 (build D). In that run a single register
still reset the staging unit and the L2 arbiter, and its path through ten
buffers (1,067 ps in build C) was the top's worst.

No port may accept a transfer while the logic behind it is in reset. A ready
register that takes its reset with that logic still shows its old value in
the cycle that ends with the logic's reset edge, so a transfer at that edge
would be dropped. The ready registers therefore take their reset one stage
earlier, from the registers in the following table.

========================== ================== =================================
Register                   Source             Ready registers
========================== ================== =================================
``slice_ready_rst_n[g]``   ``top_reset_pipe`` ``core_req_ready`` of port slices
                           first flop         2g and 2g + 1
``staging_ready_rst_n``    ``top_reset_pipe`` The L2 arbiter's ready to each
                           first flop         bank (``l2_ready``)
Control synchronizer       \-                 ``csr_awready``, ``csr_wready``
                                              and ``csr_arready``
========================== ================== =================================

The rest of the AXI4-Lite slave takes its reset from ``csr_rst_n``, one
``clk_ctrl`` flop behind the synchronizer. On release each ready register
leaves reset one cycle before its logic and can rise no earlier than the
edge at which the logic leaves reset, so the first transfer lands in running
logic and the release counts are unchanged.

Each bank has its own pipeline of three flops placed beside it, so that its
``rst_n`` port leaves reset in the same cycle as the top units, and the
partition adds two flops of its own. The registers of the tree and of the
bank pipelines are kept apart in synthesis, since they are identical. Every
``core_req_ready`` stays low until every partition has left reset and one
cycle more (review finding R2).

``rst_n`` is the cluster reset. It clears every core-domain register, which
empties the port slices, input slots, pipelines, directories, response queues,
staging buffer and multicast queue, invalidates every line, restarts the line
credit counters at 4 and the fill credit count at 64, and clears the BIST
results and ``PARITY_ERRORS``. It must be applied with the cores and the L2,
because credits cannot survive a reset of one side. The L2 must discard the
fill of every read accepted before the first ``clk`` edge that samples
``rst_n`` high at the end of the reset, which includes reads taken while the
reset propagates to the L2 arbiter. Such a fill carries an ID that
the reset has freed, and the directory may already have given that entry to
another line, which the stale fill would then fill with the wrong data
(case C3). A BIST run cut by ``rst_n`` reads as aborted.

``ctrl_rst_n`` alone clears the AXI4-Lite slave, the command request and
``BIST_ABORTED``. The cache keeps serving, and a running invalidation or BIST
run completes with its status kept in the core domain.

The minimum lengths follow from the pipelines that each reset must clear:

* ``rst_n`` takes 7 edges to reach the last partition flop (2 synchronizer,
  3 top and 2 partition stages) and one more to clear the last registered port
  between the levels. The control domain then needs up to 4 ``clk`` cycles
  (two control cycles) to see the core domain in reset, mark a cut BIST run as
  aborted and withdraw a pending command request. These 12 cycles set the
  minimum at 16 ``clk`` cycles with margin. The valid and credit flops of
  the transport stages take their reset from the tree, whose registers fall
  at the fifth edge, so they are clear at the sixth, before the last
  partition flop, and add nothing to the count. Their sources leave reset
  on the same edge as they do or later, so no valid from before the reset
  can enter a stage after it.
* ``ctrl_rst_n`` takes 2 control cycles through its synchronizer and one to
  reach the slave through ``csr_rst_n``, one to clear it, and the core domain
  then needs 2 control cycles to see the command request fall and drop its
  acknowledge. These 6 control cycles set the minimum at 8 ``clk_ctrl``
  cycles (16 ``clk`` cycles).

Both minimums assume that ``clk`` and ``ctrl_phase`` run throughout the
reset.

12 Modes and mode changes
=========================

The design has three modes. In ``func`` the collars are held in functional
select and ``test_mode`` and ``scan_en`` are 0. In ``bist`` the pins are the
same and the collars select the BIST path while a run lasts. In ``shift``
``test_mode`` and ``scan_en`` are 1, ``clk`` runs at 100 MHz and every clock
gate is open.

An invalidation or a BIST start is accepted only when no command is busy and
the core domain is out of reset, and both begin by quiescing:

1. Every ``core_req_ready`` falls and ``ctl_hold`` is raised to the banks.
2. The top waits until every port slice's skid buffer is empty and every slot
   credit has returned, so every accepted request has left its input slot.
3. The top then waits until every bank has reported ``ctl_idle`` for longer
   than the transport from its input slots to the top, and the staging buffer
   and the multicast queue are empty.

Steps 2 and 3 are ordered because a request still in a skid buffer or on the
request bus leaves every bank idle. A request takes its slot credit when it
leaves the skid buffer and the credit returns only once the bank has freed its
input slot, so a request anywhere between a slice and a bank, in a transport
stage included, keeps step 2 waiting (review finding V3). A credit on its
way back through a far pair's stage has not reached the slice's count yet,
so it keeps step 2 waiting as well. A fill in its stage keeps its
directory entry open and its staging slot taken, so it keeps step 3
waiting. The last request can be taken one edge after step 1 begins, and
its slice reads busy from the next edge until the credit is home, which
restarts the 8 idle cycles that step 2 counts. Each slice's idle flag
passes one transport stage on its way to the quiescing logic, whose
register takes the busy reading two edges after the slice, at the fourth
edge after step 1 begins. Step 2 has counted at most 4 idle cycles from
before the last request by then. A slice cannot turn busy
again once ``core_req_ready`` is low and its last request has left, so a
later idle reading is never stale. With 5 or more stages on the idle path,
such as a registered AND chain along the band, the stale count would reach
8 and step 2 could end while the last request was still on its way to a
bank. An
assertion (``stages_empty_in_hold``) checks that no request stage holds a
request or a credit while ``ctl_hold`` is high. An earlier rule
sampled the banks alone, so such a request could meet the collars during a
BIST run, or be served from the macros after the march had overwritten them
(case C1).

An invalidation then pulses ``ctl_clear``, which clears every valid bit in
one cycle and keeps the pseudo-LRU state. A BIST run raises ``bist_mode``,
runs the march (section 13), lowers ``bist_mode`` and pulses ``ctl_clear``
with ``ctl_clear_lru``, since the march leaves the macros holding test
patterns. Either command then sets its status, releases ``ctl_hold`` and lets
``core_req_ready`` rise.

Scan test is entered and left by the tester with ``test_mode`` and
``scan_en``, and both resets must be applied before functional use after it.

13 Memory BIST
==============

Every macro's wrapper holds a collar with muxes on address, write data, write
enable and chip enable, an address counter of the macro's own depth and a
comparator. The comparator takes the read data in parallel with the
functional capture flop, in the cycle after the read, so no BIST logic lies
between a macro's read data and its functional capture flop. Each collar keeps
a sticky fail flag and the background, element and address of its first
failure.

The controller broadcasts March C- elements over a registered bus, and all
34 macros run at once. Each collar steps through its own depth, and the
controller starts the next element once every collar reports done. The
elements are given in the following table, where 0 is the background and 1
its inverse.

======= ========= ==============
Element Order     Operations
======= ========= ==============
0       up        w0
1       up        r0, w1
2       up        r1, w0
3       down      r0, w1
4       down      r1, w0
5       up        r0
======= ========= ==============

The march runs with the solid background (every bit 0) and then with the
checkerboard, in which even words hold 0x5...5 and odd words 0xA...A. Bank
``b``'s tag ways have indices 8b to 8b + 3 and its data macros 8b + 4 to
8b + 7, and the staging macros are 32 and 33. The full map is given in the
Weaver-GC Interface, section 9.2. A bank's results leave on ``bist_fail``
and, for the macro chosen by ``bist_select``, on ``bist_result``.

13.1 Broadcast and result stages
--------------------------------

Each bank's copy of the broadcast (``bist_mode``, ``bist_start``,
``bist_element``, ``bist_background``, ``bist_clear`` and ``bist_select``)
passes one BIST stage on its way along the strip, and the partition registers
it again at its port. The bank's ``bist_done``, ``bist_fail`` and
``bist_result`` come back through the same stage (section 15.2). The staging
macros' collars stand beside the controller at the west end and have no port
register, but their copy passes two stages each way, one in place of the
bank's stage and one in place of its port register. Every collar therefore
acts on each broadcast at the same edge, the third after the controller's
register, and each collar's done and fail flags pass two registers on their
way back to the controller's arrival registers, whichever unit holds the
collar. Every collar then runs each element in the same cycles, so one
count serves them all in the march length and the clear below.

In each stage the mode, start and clear flops take a synchronous reset from
the reset tree (section 11), each bank's copy from ``slice_rst_n[b/2]`` and
the staging copy from ``control_rst_n``. They leave reset on the same edge as
the controller, so no start, clear or mode from before a reset can reach a
collar. The element, background and select flops and every result flop have
no reset. Element and background are read only with a start and the select
only by a result read, which waits for the stages. The results carry the
units' reset values for as long as ``rst_n`` lasts, and the partitions leave
reset two edges after the controller, so the controller never reads a result
from before the reset. A BIST run cut by ``rst_n`` still reads as aborted,
since the control domain decides that from ``CORE_READY`` alone.

13.2 March length
-----------------

The march length is set by the 256-word data macros. It takes 10 operations
per word x 256 words x 2 backgrounds = 5,120 cycles, and each of the 12
elements adds the 9 cycles of the following table, in which cycle 1 is the
controller's start state. ``BIST_CYCLES`` therefore reads 5,120 + 12 x 9 =
5,228 against the limit of 8,000. Before the stages each element added 7
cycles and the march took 5,204 (run r10).

===== =============================================================
Cycle Register loaded at the end of the cycle
===== =============================================================
1     Controller's ``bist_start``
2     BIST stage
3     Partition's port register
4     Collar's element and address, the first operation follows
\-    One cycle per operation of the element
5     Collar's finish register
6     Collar's done flag
7     Partition's ``bist_done``
8     BIST stage
9     Controller's arrival register, the next start state follows
===== =============================================================

13.3 Guards and waits
---------------------

After each start the controller ignores done for ``GUARD_CYCLES`` = 8 cycles,
because each collar's done of the previous element is still on its way back.
Counting the edge that loads the controller's ``bist_start`` as edge 0, a
bank's cleared done reaches the arrival register at edge 5, since the
partition forces ``bist_done`` low while the start is in its port register,
and a staging macro's at edge 6. The controller first judges done on the
value loaded at edge ``GUARD_CYCLES`` + 1 = 9, three edges after the last
cleared done arrives, and a guard of 5 would still cover it. A guard has no effect on
the march length as long as it is shorter than an element.

``bist_clear`` takes the same path as the start and clears the fail flags at
edge 3 after the controller's register. The controller loads the first
start at edge 10, so every flag is clear before the first read. At the end
of the march ``bist_mode`` falls at the controller, and every collar's muxes
return to the functional path three edges later. The controller reports the end five edges
after ``bist_mode`` falls, quiescing pulses ``ctl_clear`` to the partitions
at the sixth, and ``core_req_ready`` rises no earlier than the twelfth, so
no request reaches a macro on the BIST path and every valid bit is clear
before the first one arrives.

A ``MACRO_RESULT`` read selects the macro through ``bist_select`` and
gathers the result through the registers of the following table, in core
edges from the ``clk_ctrl`` edge that loads the macro index. The slave waits
``RESULT_WAIT`` = 4 control cycles before it loads ``csr_rdata``, at core
edge 10, so the result may arrive as late as edge 9. It arrives at edge 8, one
edge of margin, where it arrived at edge 6 before the stages. A staging
macro's result needs no select and arrives at edge 4.

==== ===============================================================
Edge Register
==== ===============================================================
0    ``result_index`` in the slave
1    Controller's index, in the core cycle after the ``clk_ctrl`` edge
2    Controller's ``bist_select`` and source select
3    BIST stage
4    Partition's port register
5    Partition's ``bist_result``
6    BIST stage
7    Controller's masked result beside its source
8    ``result_value``
10   ``csr_rdata``, after ``RESULT_WAIT``
==== ===============================================================

14 Scan
=======

Scan is inserted after synthesis. Each partition has 10 chains and the top
10 of its own, each inside one level and at most 800 flops, with about 600
planned in a partition (review finding R12). The 48 chains of the RTL
before the transport stages held 31,779 flops in run r28, and the banks'
4 x 6,382 (run r07) left 6,251 of them to the top's 8 chains, up to 782 in
one. The beat, multicast, select and request stages of section 15.2 add
1,089 flops to the RTL, and the top synthesized from commit ``cf71fc6``
holds 7,328 flops (``make synth-top``), 1,077 more, since the 12 that feed
only an assertion fall away. The BIST stages add 202 flops, of which
synthesis keeps 190, and the top synthesized from commit ``5fc7b58`` holds
7,518. The fill stages add 278 and the idle stages 8, and the top
synthesized from commit ``e3f7240`` holds 7,804. 8 chains of 800 hold at
most 6,400, so the top has 10 chains, about 780 flops each, on
``scan_in[49:40]`` and ``scan_out[49:40]``. That leaves about 200 flops for
further stages before the top needs an eleventh chain and a scan port of
its own.

Every clock gate is an ``ICGx*`` cell with its
test enable on ``scan_en``, except the ``clk_ctrl`` gate, whose test enable is
``test_mode`` so that ``clk_ctrl`` runs through capture as well. The first
stage of each reset synchronizer stays off the chains, and in test mode the
synchronizer is bypassed to the raw reset port.

15 Sizes and margins
====================

Every figure in this section is a plan estimate unless it names the run
that measured it.

15.1 Partition port budgets
---------------------------

Every partition port is registered within a few microns of its pin. The top
gets 70% of the 0.938 ns period for transport between the levels and the
partition 30%. Each partition port therefore has an input delay and an output
delay of 657 ps against ``clk_core``, which leaves the partition 281 ps, or
253 ps after the 28 ps setup uncertainty, for a flop's clock-to-output or
setup and its few microns of wire. Flat timing checks the whole path against
the period.

15.2 Transport along the strip
------------------------------

The buses between the port slices, the scheduler, the staging buffer and the
banks run east and west with repeaters. The delay of a repeated wire on M6
and M7 was measured at SS with ``make wire-delay`` on the flow's layer
resistance and capacitance (commit 7183832), with the results in the
following table in ps/um.

=================== ======= ======= ===========
Repeater, spacing   M6      M7      Per stage
=================== ======= ======= ===========
BUFx12f, 150 um     0.417   0.385   62.6 ps
BUFx16f, 150 um     0.437   0.405   \-
BUFx8, 150 um       0.533   0.489   \-
BUFx12f, 100 um     0.438   \-      \-
=================== ======= ======= ===========

These figures hold for wire that the router keeps on M6, such as a run
through the channels between the partitions. The routed tops of runs r26
and r28 keep the chained buses in the north band instead, where their
wires lie about 20% on M2, 27 to 29% on M4 and 34 to 35% on M6, and the
repeated stages of the multicast bus took 95 to 146 ps each, about
1 ps/um at SS (run r28, section 6). The segments below are therefore
derived from 1 ps/um. The figure was read on routed
wires with their detours and with repeaters where the band has room for
them, so no allowance is added to it.

A segment from a top register to a partition pin has the partition port
budget of section 15.1, 657 ps from the launching edge to the pin, and a
segment from a partition pin to a top register has the same 657 ps up to the
capturing edge. A segment between two top registers has the whole period.
The flop's clock-to-output is that of DFFHQNx1_ASAP7_75t_L in the kit's LVT
Liberty at SS, 55.9 ps at a 20 ps clock transition into 0.72 fF, and its
setup there is about 20 ps. Half of the 80 ps skew falls on a segment that
ends or starts at a partition pin, and the other half on the partition's
253 ps.

The 5% derate also falls on the clock paths. For a launch and a capture
register at opposite ends of the strip, only the trunk from the west clock
pin to the middle, about 420 um, is common. At the M7 figure above the trunk
takes at least 160 ps, so with an insertion of at most 700 ps at SS, bank
included, each end has up to 540 ps of its own. The derate then costs
0.05 x (540 + 540) = 54 ps. The derate on the top's clock-to-output and
driver adds 6 ps, or 3 ps where the launching flop is inside the partition.
The longest segment that closes in one cycle follows as in the following
table.

===================== ================= ================= =====================
Item                  Register to pin   Pin to register   Register to register
===================== ================= ================= =====================
Available             657 ps            657 ps            938 ps
Setup uncertainty     \-                \-                28 ps
Setup                 \-                20 ps             20 ps
Clock-to-output       56 ps             \-                56 ps
Clock skew            40 ps (half)      40 ps (half)      80 ps
Clock derate          54 ps             54 ps             54 ps
Driver and mux        60 ps             60 ps             60 ps
Data derate           6 ps              3 ps              6 ps
Left for the wire     441 ps            480 ps            634 ps
Longest segment       440 um            480 um            630 um
On M6 (0.55 ps/um)    800 um            870 um            1,150 um
===================== ================= ================= =====================

The last row is the segment of the earlier derivation, at 0.42 ps/um with
the 5% late derate and an allowance of 25% for routes that are not
straight. The clock derate rests on the trunk's wire alone. A trunk that
is slower shares more and lengthens every segment, so the table is the
short end until the tree is measured.

The main runs along the strip are given in the following table. They are
Manhattan estimates on the floorplan
of section 9, with the port slices' registers at the middle of the band
under their cores (x = 52.65 + 105.3 k um), the bank pins at the middle of
each bank's north edge (x = 166.3 + 169.8 b um), a rise of 16 um from the
bank pins to the middle of the band and the scheduler at the middle of the
strip. The staging runs are the lengths along the axes measured on the
placed top of run r13.

================================= ================ ======= ======= ========================
Run                               Segment          Length  Limit   Stage
================================= ================ ======= ======= ========================
Port slice 0 to ``u_bank3``       register to pin  639 um  440 um  Request stage
Port slice 0 to ``u_bank2``       register to pin  469 um  440 um  Request stage
Port slice 1 to ``u_bank2``       register to pin  364 um  440 um  Request stage (far pair)
Port slice 3 to ``u_bank3``       register to pin  323 um  440 um  Request stage (far pair)
Port slice 0 to ``u_bank1``       register to pin  299 um  440 um  None, longest near pair
``u_bank3`` to port slice 0       pin to register  639 um  480 um  Beat stage, slot credit
                                                                   stage
``u_bank1`` to port slice 7       pin to register  470 um  480 um  Beat stage
Staging unit to port slice 7      register to      817 um  630 um  Multicast stage
(multicast)                       register
Scheduler to port slice 0         register to      368 um  630 um  Select stage, to match
(select)                          register                         the beats
Scheduler to ``u_bank0``          register to pin  271 um  440 um  None
(grant)
Staging unit to ``u_bank3``       register to pin  685 um  440 um  Fill stage, halfway
(fill-write)
BIST controller to ``u_bank3``    register to pin  650 um  440 um  BIST stage, halfway
(broadcast)
``u_bank3`` to BIST controller    pin to register  650 um  480 um  BIST stage, halfway
(results)
================================= ================ ======= ======= ========================

The runs of port slices 4 to 7 mirror those of slices 3 to 0. A port slice
and a bank two or more banks from the slice's home bank (core / 2) form a
far pair. The 12 far pairs are slices 0 and 1 with ``u_bank2`` and
``u_bank3``, slices 2 and 3 with ``u_bank3``, slices 4 and 5 with
``u_bank0``, and slices 6 and 7 with ``u_bank0`` and ``u_bank1``
(``far_pair`` in ``weaver_pkg``). A far pair's run is 323 to 639 um, and
the longest of them exceed a register-to-pin segment, while no near pair's
run is longer than 299 um, about two thirds of the segment. Staging every
far pair, not only those over 440 um, keeps the rule to the bank distance
and leaves the near pairs that margin for the band's detours. Each slice
has one request stage, whose address and tag copy serves all of its far
banks because the slice drives one address and tag to every bank. Valid
and the returning slot credit are registered for each far pair.

The beat buses of ``u_bank0`` and ``u_bank3`` reach the far port slices over
639 um, beyond a pin-to-register segment, and ``u_bank1``'s reaches slice 7
within 10 um of it. Every bank therefore gets one beat stage, which also
keeps the stages from every bank to every port equal (review finding V2).
The multicast bus gets one stage, and the scheduler's select to each slice
gets one more register so that the slice's four-beat window opens with the
staged beat 0. The grant and the ready mask between the scheduler and the
banks stay without a stage.

Each stage must stand within one segment of the registers or pins on
either side of it, which leaves it a window along the band. The beat stage
of ``u_bank0`` must lie between x of about 160 and 630 um, to reach
slice 7 and its own bank's pins, and the request stage of slice 0 between
about 250 and 680 um. The floorplan puts each beat stage over its bank's
response pins, the multicast stage about 170 um from the staging buffer,
and each request stage about 60% of the way from its slice to its farthest
bank. Beat stages at the middle of the strip carried each bank's bus twice
between its pins and the middle (run r31). A multicast stage at the band's
west end, which spares its bus the run back to slices 0 and 1, stood up
to 730 um from port slice 7's registers, beyond a register-to-register
segment, and its paths to slices 4 to 7 missed setup by up to 274.3 ps
after the detailed route (run r32). The stages and their flops are
given in the following table.

===================================== ======= ================ ==============================
Stage                                 Copies  Flops per copy   Instance
===================================== ======= ================ ==============================
Beat stage (valid, data, tag, core)   4       138              ``g_beat_stage[b].u_beat_stage``
Multicast stage (valid, data, tags)   1       177              ``u_mcast_stage``
Select stage (valid, source)          8       4                ``g_slice[c].u_select_stage``
Request stage (address and tag)       8       38               ``g_slice[c].u_request_stage``
Request stage (valid and credit)      12      2                ``g_slice[c].u_request_stage``
BIST stage of a bank                  4       32               ``g_bist_stage[b].u_bist_stage``
BIST stage of the staging macros      1       74               ``u_staging_bist_stage``
Fill stage of a pair of banks         2       139              ``g_fill_stage[p].u_fill_stage``
Idle stage of a slice                 8       1                ``g_slice[c].idle_q``
Total                                         1,577
===================================== ======= ================ ==============================

The core index of a beat feeds only an assertion in the slice, so
synthesis can remove its 12 flops. The BIST stages are described in
section 13.1. Each bank's copy stands about halfway between the controller,
taken at the middle of the west region, and the bank's pins, which leaves
about 325 um on either side of ``u_bank3``'s copy. The staging copy stands beside the controller,
and synthesis removes its 12 result flops whose address bits are constant
for the 64-word staging macros, so the top synthesized from commit
``5fc7b58`` holds 190 BIST stage flops (``make synth-top``). Without a
stage the BIST bus from the controller into ``u_bank3`` was the worst path
of build H6 at global route, at -221.5 ps (run r32). Each slice's idle
flag into the quiescing logic, -195.0 ps in the same build, takes an idle
stage placed about halfway from the slice to the west end (section 12).

The fill-write bus runs 685 um to ``u_bank3`` on the placed top of run
r13, and its data into ``u_bank3`` failed at 77 endpoints in build H4
(run r32). It gets one stage for each pair of banks, placed about halfway
from the staging unit's data registers to the pins of the pair's far bank,
which leaves about 315 um on either side of the copy for ``u_bank3``. Each
copy carries the entry, slot and data once and the valid of each of its
two banks, 139 flops. A copy for each bank would take 274 flops more and
the top's scan chains past 800 (section 14). The L2 arbiter's request and
ready to ``u_bank3`` also exceed their segment at 1 ps/um from the west
end, and have no stage in this revision. A stage on
``l2_ready`` would need the arbiter to offer ready one cycle earlier for a
holding register that is free by then, since the bank takes ``l2_ready``
and ``l2_valid`` in the same cycle at its port. The check of every segment
is placed timing at SS (review finding V1).

No placement of these stages has been routed yet. Left to the placer, and
with boxes along each run, the top's global route overflowed where the
fill stages' buses enter and leave the band beside the request stages (271
and 5,213 against 20 without the new stages, run r33), so where the fill
stages stand is still open.

With the stages the cycle counts on these buses are those of the
following table, counted at the ports of the slices.

================================ ================================= ===================================
Count                            Near pair                         Far pair
================================ ================================= ===================================
Hit latency                      11 (section 3)                    12
Slot credit loop                 8                                 10
Line credit loop                 7                                 7
Multicast hold                   4 at most                         4 at most
Quiescing                        8 with every slice idle, then 8   The same
                                 with every bank, the staging
                                 buffer and the L2 arbiter idle,
                                 at least
================================ ================================= ===================================

The slot credit loop runs from a request on the request bus to the next
request that reuses its credit. The request reaches the input slot at edge
1 and leaves it at C, the bank returns the credit on ``req_credit`` at edge
5, the slice registers it at 6 and counts it at 7, and the next request is
on the bus at 8. A far pair adds its request stage and its credit stage.
The line credit loop runs from the edge that samples ``core_rsp_credit`` to
the first beat of a line that the credit pays for. The credit reaches the
scheduler's count two edges later, a grant can follow at the third, and
the beat leaves four edges after the grant (section 3). The multicast hold
is counted at the ports, where every source has the same one stage, so it
is the scheduler's own 4 cycles. The quiescing waits count cycles of status
at the quiescing logic, where each slice's idle flag arrives through its
stage (section 12), and the minimum reset lengths are those of section 11.

15.3 Clock tree and skew
------------------------

The top's tree is built so that most of every register's insertion lies on
wire that all registers share. An unbranched trunk of ``BUFx12f_ASAP7_75t_L``
repeaters, 80 um apart with the climb from the pin to the band counted in the
first spacing, runs from the clock pin on the west edge toward the middle of
the strip, along the north band's south edge, just above the partitions.
A quarter of the band's height up, each segment took 64 to 222 um of M7
round the band's crowded M6 at global route, and the strip's ends came
about 200 ps apart (run r32). Its
last wire ends at the middle at the first buffers of two branches, which
have the same repeaters every 100 um out to the two ends. The trunk and branch nets carry a rule of
twice the width and spacing on M6 and M7 at the tree stage. Global route
takes that rule off again, since with overflow left the router drops it net
by net and starts its rounds again after each (run r16). Without the rule
each branch stage takes about 110 ps on the route's parasitics instead of
45 ps. Before the transport stages the taps' delay buffers were set
again on those parasitics at global route, which brought the register
taps within 32 to 58 ps of one another (run r24). With the stages' more
crowded route, those rounds had the router take the west branch again on
M4 and M5, 300 ps late, so the taps are now aligned only after the ECO's
route, by threshold flavour on extracted parasitics (run r32). A spacing
of 150 um is about 5%
faster per micron (run r09), but it left 107 ps of slew at TT at the branch
buffers (run r12).

Every sink hangs from a tap on the branch wire nearest to it. Each
partition's clock pin has a tap beside it. In each eighth of the strip one tap
feeds the top's registers and memories and one its clock gates, because the
registers behind a gate arrive a gate delay and a tree later. The ``clk_ctrl``
gate has a tap of its own, and behind it region taps of the same kinds. The
tree builder builds only below the taps. Each tap is then delayed by
``BUFx4_ASAP7_75t_L`` buffers of about 25 ps at SS until the middle of its
sinks' arrival window meets that of the latest tap. A partition's window is
its pin arrival plus the insertion of its timing view, 218.1 to 324.3 ps at
SS. The latest tap is the partition at the far end of a branch, whose tap
has no delay buffer, so the insertion is set by the unpadded path to it.

The delays along that path are given in the following table, at SS with
5% late derate and clock wires estimated on M5 and M6 after placement (run
r12).

====================================== =========== ============
Stage                                  Delay (ps)  Arrival (ps)
====================================== =========== ============
Clock port and trunk buffer at the pin 37.2        37.2
Four trunk buffers, 321 um             152.5       189.7
Four branch buffers, 381 um            177.6       367.3
End of the branch and partition tap    39.8        407.1
Partition insertion, timing view       221.5-327.7 628.6-734.8
====================================== =========== ============

Insertion is therefore about 735 ps at SS including the partition's own,
35 ps over the 700 ps of the plan, and the partition's own 324 ps is its
largest part. On the 5:1 strip of run r13 the far tap comes at 426.8 ps and
the insertion at about 754 ps (run r12). Since the far partitions' pins lie about 770 um of wire from
the clock pin, the limit needs a partition insertion of at most about 290 ps.
On the parasitics of a global route the far partitions' taps came about
130 ps later, because the router does not hold the trunk and branches to
M6 and M7 (run r12), so the trunk needs layers of its own.

The derates of the trunk cancel through clock reconvergence pessimism
removal, since every path shares it. Between registers on opposite
branches the part that two clock paths do not share is the insertion less
the trunk, about 545 ps, and the 5% early and 5% late derates cost 10% of
it, about 55 ps of setup or hold margin. Between two registers of one tap the
unshared part is the tree below the tap, 100 to 160 ps, which costs 10 to
16 ps.

Skew is limited to 80 ps between any two registers at SS, across both levels
and timed flat, as the plan budgets it. Each level's registers on port paths
must lie within 5% of the period, 46.9 ps, of their mean arrival. The
partition's own registers spread over 73.9 ps at SS (run r12, timed flat),
which leaves the top 6 ps either side of them. The
top's tap windows are centred on the partitions' windows, so that the top
widens the spread as little as it can. On hold, the tap mismatch and the 10 ps
hold uncertainty fall on the short paths between a partition's port flops
and the port slices just north of them, which get hold buffers at FF.

15.4 Static IR drop
-------------------

The 3% limit per rail is shared between the levels, because a partition's
cells see the top's drop at its M5 pins plus its own. The split is 0.5% in a
partition and 2.5% in the top. The review found that bumps modelled as single
points gave about 2.1% over the banks and 3.3% at the staging macros, both
over the top's former 2.0%, while a partition's own drop was about 0.2%
against its former 1.0% (review finding R10). The bumps are therefore modelled
over their pad area on the M9 straps, and extra bumps sit over the staging
macros. The macro loads with every macro active are given in the following
table.

=================== ===== ========= ==========
Macro               Count Per macro Total
=================== ===== ========= ==========
fakeram_256x128     16    4.0 mW    64.0 mW
fakeram7_64x28      16    0.6 mW    9.6 mW
fakeram7_64x256     2     3.0 mW    6.0 mW
Total               34              79.6 mW
=================== ===== ========= ==========

A bank's macros draw 18.4 mW and the staging buffer 6.0 mW over about
3,100 um2, the densest load in the top. IR is run in ``func`` and in ``bist``,
in which every macro is active, and the macros' Liberty power is counted as
well, which overstates the load.

15.5 Routing over the banks
---------------------------

The busiest cut across the strip lies between ``u_bank1`` and ``u_bank2``.
The signals that cross it are given in the following table.

================================ ======= ==========================================
Bus                              Signals Made of
================================ ======= ==========================================
Requests                         340     8 x (32 address + 6 tag) + 32 valid
Bank beat buses                  550     4 x (128 data + 6 tag + 3 core + 1 valid)
Multicast                        190     Data, tags, port mask and valid
Fill-write                       140     128 data, entry, slot and 4 valid
Waiter lists                     120     Banks 2 and 3
L2 requests                      75      Banks 2 and 3
Scheduler and BIST               90      Ready, grant and credit masks, BIST bus
Total                            1,505
================================ ======= ==========================================

M6 has a 64 nm pitch, so the 131.76 um over the banks holds 2,058 tracks and
the 32.4 um north band 506. Each row of power via stacks from M8 to the
partitions' M5 pins costs about 2 tracks, and the 24 rows over the banks take
about 48. The band's own M6 straps take about 36. The budget is 70% of the
remaining 2,480 tracks, about 1,736, against 1,505 signals (review finding
R9). The global router counts less. Its congestion report gives M6 over the
banks 4 tracks per 0.57 um cell, about 925 across the bank height, and the
first global route on this outline overflowed (run r13). The north band
cannot grow within the area goal (section 9.2).

The placed top first carried 2,322 nets across the middle of the strip for
1,614 distinct signals, because placement's buffers stayed where global
placement had left them when the unit guides moved their loads, so that a
bank's beat bit crossed the strip three or four times. Each net of 3 to 24
loads spread over more than 200 um is therefore rebuilt after the guides as
one chain each way from its driver, with a buffer at every group of loads
within 30 um, which drives that group and the rest of the chain. A
partition's output pin first drives a buffer beside the pin, since the
route to the first groups detours over the partition, and every chain
buffer is a ``BUFx12f_ASAP7_75t_L``. The middle then carries 1,636 nets, and
the global route of the tree-stage top ends its rounds with 35 overflow in
14 minutes, where it had not converged before (run r18). The buses then use
the band and the upper 45% of M6 over the banks.

15.6 Cells and utilization
--------------------------

A bank holds about 25,000 cells and the top about 17,000 of its own, about
117,000 in all. Utilization is the cell and macro area over the partition
area, as the placer reports it, and the target is 53%. A bank core of
159.84 x 129.6 um (20,715 um2) at 53% holds 10,979 um2. Its macros take
5,970 um2 (4 x 16.72 x 84 um and 4 x 14.63 x 6 um), which leaves about
5,000 um2 for the routed cells, 0.20 um2 each on average for 25,000 cells.
About 6,400 of them are scan flops of 0.36 um2 at a queue depth of 6, and a
NAND2 takes 0.06 um2. The target is
held on the routed bank. Scan, the clock tree and hold repair, whose hold
cells on scan inputs alone take about 0.7 points, add about 48% to the
synthesized cell area. The floorplan is sized for 53% with the cells grown
by 1.45, which rounds up to the same step of eight rows, and the bank reads
about 45% when it is placed.

15.7 Threshold voltage
----------------------

SLVT cells are limited to 25% of the cells in each level, about 6,250 in a
bank and 4,250 in the top. Cells are taken from the RVT and LVT libraries
first, and SLVT only on paths that fail without it. The paths most likely to need it are the tag read into the
compare at C (218 ps macro clock-to-output before a 10% derate), the collar
muxes ahead of the macro address and write data, the multicast fan-out to
eight port slices, and the repeaters of the transport paths.

15.8 Response queue depth
-------------------------

The response queue is the largest flop array in a bank, about 530 flops per
entry (4 beats of 128 bits with tag, core and beat state). An entry is
reserved at A (edge 2) and freed once beat 3 leaves, so it lives about 11
cycles when the port is free (review finding R6). A bank then sustains at most
``RSP_QUEUE_DEPTH`` / 11 lines per cycle against the 0.25 it needs, but a line
can only leave for a port that is free and holds a credit, so the spare
entries decide how often a bank finds one. The depths accepted by the
requirements were measured as in the following table, on the testbench's
``+test=workload`` run (section 8) and ``+test=random`` run
(random banks, misses and merges), each from random start states. Cells and
flops are Yosys's generic count of one bank with the macros left out, before
technology mapping.

===== ======== ======= ===================== =====================
Depth Cells    Flops   Workload lines per    Random lines per
                       1,000 cycles          1,000 cycles
                       (min / mean, 20 runs) (min / mean, 12 runs)
===== ======== ======= ===================== =====================
4     20,401   5,293   800 / 986             860 / 875
5     21,993   5,836   941 / 997             893 / 915
6     23,762   6,381   1,000 / 1,000         884 / 935
===== ======== ======= ===================== =====================

At depths 4 and 5 some start states lock the scheduler into a rhythm in which
a bank seldom holds a line for a free port, and the workload falls below the
target of 980. ``RSP_QUEUE_DEPTH`` is therefore 6, which meets the target
from every start state tried and brings a bank nearest its planned 25,000
cells after mapping and buffering. The table predates the request limit. With
the limit of 4 the workload at depth 6 gave 987 to 994 lines per 1,000
cycles over 20 random starts (run r19).
