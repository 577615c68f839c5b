===========================================
Weaver-GC miss protocol and pipeline models
===========================================

1 Models
========

The miss handling of each bank and the fill path through the staging buffer
are checked with two Murphi models. Both are
explicit-state models checked with Rumur, at the smallest size at which
requests collide. ``make model`` generates each verifier, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads under ``build/model``. The target
fails when a model reports an error or does not finish within 300 s. It runs
outside CI.

The protocol model (``model/protocol.m``) works at the level of messages: one
rule moves one request, credit, read, fill or waiter list. A message that
arrives in a state that does not expect it is an error. The pipeline model
(``model/pipeline.m``) advances one bank clock edge per rule and holds every
table that the bank pipeline reads and writes, with the forwarding paths of
the plan and no stall.

1.1 Protocol model
------------------

The model contains two cores with their port slices, one bank with its input
slots, arbiter, tag array, valid bits, pseudo-LRU, directory and response
queue, the L2 read and fill, the staging buffer with its multicast queue, the
response scheduler with the line credits of each port, and the invalidation
command with quiescing. The sizes are given in the following table.

================================  ======  ===========
Item                              Model   Design
================================  ======  ===========
Cores                             2       8
Banks                             1       4
Sets x ways                       1 x 2   64 x 4
Distinct lines                    2       2^34
Directory entries                 2       8 per bank
Staging slots (L2 fill credits)   3       64
Multicast lists                   2       12
Tags per core                     2       64
Requests without a credit back    2       4
Skid buffer per port              1       2
Input slot depth (slot credits)   1       2
Response queue depth              2       4 (2 to 6)
Line credits per port             2       4
Frame epochs                      2       any
Tag parity faults per run         1       any
================================  ======  ===========

A core issues a read for any line with a free tag while the cache is not
quiescing and while its requests outstanding and lines held together are fewer
than ``REQUEST_LIMIT``, that is, fewer requests than the port's limit lack a
returned credit. ``REQUEST_LIMIT`` equals ``LINE_CREDITS``, as in the design.
The request waits in the skid buffer, crosses the request bus against a slot
credit and waits in its input slot. The arbiter grants the head of any input
slot if a response queue entry is free. The bank judges the last free entry
by a registered copy of ``sched_credit`` that the scheduler may already have
spent (case M3), so with ``STALE_CREDIT`` set the model gives the last entry
to any core. Lookup, parity, the
directory decision and the queue reservation are one atomic step: hit, merge,
reject and wait for that entry, allocate, or reject and wait for any entry. A
rejected request keeps its slot and is granted again only after the entry it
waits for closes. Hit, merge and allocate return the slot credit.

An allocated entry sends one L2 read. The L2 answers in any order and only with
a fill credit, and the fill takes a free staging slot. The fill op installs the
line (an invalid way first, else the pseudo-LRU way), closes the entry, wakes
the requests that wait for it and hands its waiter list to the multicast queue.
It runs only while the queue holds fewer than ``MCAST_LISTS`` lists.
A multicast is delivered to each waiting port that holds a line credit, one
port at a time and in any order between slots. The slot and its fill credit are
freed after its last waiter. A core consumes a line and returns its credit at
any later time, unless it has stalled.

An invalidation holds every ``core_req_ready`` low and clears the valid bits
once every skid buffer is empty, every slot credit has returned, the bank is
idle and the staging buffer is empty. The line data carries the frame epoch,
and the epoch advances at the clear, so a stale line is visible as a data
error.

1.2 Pipeline model
------------------

The model runs one bank cycle by cycle through stages A, T, C and D0 to D3. It
contains the tag words (line and parity flag), the valid bits, the pseudo-LRU
bit, the four data beats of each way, the directory with its waiter bits, the
input slots and the response queue reservations. The sizes are given in the
following table.

=============================  =====
Item                           Model
=============================  =====
Cores (input slots)            2
Sets x ways                    1 x 2
Distinct lines                 3
Directory entries              2
Response queue depth           2
Input slot depth               1
Tag parity faults per run      1
=============================  =====

Between two edges, requests arrive in empty input slots, a fill header may
arrive for an open entry, a queued line may leave, and a parity fault may
strike a valid tag. At each edge the model does the following, in this order:

* D0 to D3: data macro k is written by a fill or read by a hit, one access per
  macro.
* C: the op leaving T compares its tags, applies parity, decides against the
  directory, writes valid and LRU, and a fill sets valid, updates the LRU and
  closes its entry.
* T: a request reads every tag word, and a fill chooses its victim and writes
  the victim's tag word.
* A: a pending fill op is granted ahead of any request. It reads its entry's
  line address. A request is granted only with a free queue entry, which it
  reserves.

Valid and LRU are sampled at the A edge from the values before that edge.
The write made by the op at C in the same edge is forwarded into the sample
(the op two ahead), and the write of the next edge is forwarded when the op
reaches T (the op one ahead). Each forward copies only the bits that the C
stage wrote.

2 Properties
============

The checks of each model are listed in the following table. An assertion
fails in the rule that breaks it, an invariant in every reached state.

=========================  ========  ==============================================================
Check                      Model     Condition
=========================  ========  ==============================================================
Ownership (R1)             both      at most one open directory entry per line
Ownership (R1)             both      at most one valid way per line in the set
Ownership                  protocol  no line is open in the directory and hit in the tag array
One-hot hit                both      a tag hit selects one way
Data                       protocol  every response carries its request's line and frame epoch
Data                       pipeline  every beat of a hit carries the line that hit
Order                      protocol  hits of one core in one bank arrive in request order
Credits                    protocol  line credits, slot credits and fill credits are conserved,
                                     and no message arrives at a full slot or queue
Unexpected message         protocol  fill header for an entry not waiting, fill with no free slot,
                                     response for a tag with no request
Deadlock freedom           protocol  once new work stops, every request completes, also those of
                                     cores that have stopped returning credits
Request limit              protocol  no core has more requests outstanding than unspent line
                                     credits
Forwarding                 pipeline  valid and LRU at C, and the victim at T, equal the values of
                                     a sequential order
Fill order                 pipeline  a request one or two ahead of a fill merges (or waits on the
                                     entry), a request one or two behind it hits
Single install             pipeline  a fill never installs a line that is valid in another way
No stall                   pipeline  one tag macro access per cycle, one access per data macro per
                                     cycle, a queue entry reserved for every captured line, and
                                     the fill op always granted in the cycle after its header
=========================  ========  ==============================================================

The order that the design promises is narrow. Lines of one core that hit in
one bank arrive in the order the core sent the requests, because a core's
requests reach one bank through a FIFO skid buffer and input slot, only the
head is granted, and the bank sends its oldest line for the granted core. A
miss is served by a multicast whenever its slot is read, and a later multicast
may pass an older one, so there is no order between a miss and any other line,
nor between lines from different banks. Cores tell lines apart by tag.

Deadlock freedom is checked in a drain phase. A rule may start the drain at any
state, after which no core issues a request, no command or fault arrives and
no core stalls. Every drain rule moves a request or a credit forward, so the
drain graph has no cycles and the only failure is a state with no enabled rule
while a request is outstanding for a core that returns credits. The verifier
is generated with stuck-state detection, and an empty rule is enabled once the
drain is complete. This shows that from every reachable state the outstanding
requests can finish. It does not show that the arbiters and the scheduler are
fair.

Case C5 is checked by letting any core stall at any time, and both may stall.
A stalled core keeps every line credit it has and may still send requests.
The drain check then requires every request to finish, the stalled cores'
included.

3 Decisions
===========

The plan, the review findings and the interface rules leave the following
points open. Each is modelled as stated here and belongs in the
specification.

1. Tags: a core keeps its outstanding tags distinct. The models identify a
   response by core and tag.
2. Invalidation: the frame's data changes only inside the quiesced window.
   A request sent before the command must be answered with the old frame's
   data, which the drain of skid buffers and slot credits ensures (C1).
3. A stalled core: invalidation does not wait for it. Quiescing needs the
   response queues and the multicast queue empty, and every line in them has
   a credit under the request limit, so ``STATUS.BUSY`` falls while a core
   withholds credits (case M1).
4. Request limit: each port slice holds a core to 4 requests without a
   returned credit, equal to its 4 credits, so a core that withholds credits
   receives the lines of its accepted requests and then keeps no queue entry,
   waiter list or staging slot (cases M2 and M3). The model holds 2 requests
   against its 2 credits, with 2 lists and 3 slots.
5. Last queue entry: the bank may give its last free entry against a
   ``sched_credit`` bit that the scheduler has already spent elsewhere. Under
   the request limit the credit spent elsewhere paid for another line of the
   same core, so the line in the last entry still has a credit (case M3). The
   model leaves the bank's copy of the bit free.
6. Near forward: the forward from the op one ahead has two parts. The valid
   bit and LRU written by a fill one ahead must be forwarded, or the request
   directly behind the fill misses and opens a second entry for the line. The
   fill's victim is known at its T, so this path is short. The LRU and parity
   writes of a request one ahead depend on its tag compare, which ends in the
   same cycle as the fill's tag write. Without that part the victim can
   differ from the sequential order, but every other check passes (a run
   with only the fill part forwarded and the forwarding checks off gave
   10,943,123 states and no error). The RTL may therefore drop it if the path
   (tag read, compare, LRU, victim, tag write) misses timing, and must then
   relax the forwarding check of its testbench to the fill part.
7. Victim window: between a fill's T and C, the victim way is valid with the
   new tag and the old data. No request can observe it, because the only op
   that reads the tag in that window is the one directly behind the fill, and
   its data reads come after the fill's writes. Any testbench assertion that
   scans the tag array must leave the victim way out in that window (case M4).
8. Parity (C4): a parity error clears only its own way's valid bit at C, in
   every lookup of the set, whatever the request's outcome.
9. Allocation picks any free entry. Arbitration and scheduling pick any ready
   candidate, which covers round robin.

4 Counterexamples
=================

Every counterexample that the checks produced is given below with its answer.
Each one becomes a directed test with the name shown.

4.1 M1 invalidation stalled by a core without credits
-----------------------------------------------------

Found by the first protocol run, as a state with no enabled rule. Core 1
misses on line L and is the only waiter. Core 1 spends its credit and stops
returning credits. An invalidation is written. The multicast for core 1 waits
in its slot, quiescing waits for the staging buffer, and core 0 is held off by
``core_req_ready``. Nothing moves until core 1 returns a credit.

The first answer was that the invalidation waits for the core, which must
return credits without waiting on any other response. It changed with the
request limit of decision 4. Core 1 can only have sent the miss with a
credit to spare for its line, so the multicast is sent, the staging buffer
empties and quiescing ends while core 1 still withholds. The model now
requires every request of a stalled core to complete in the drain, and the
state of the first run is no longer reachable.

Test ``inval_waits_for_credit``, a section of ``+test=modes``: core 1
withholds credits with a multicast pending (a miss whose fill takes 300
cycles) and further hits, of which its port takes only the first three.
COMMAND.INVALIDATE is written, and a BIST start written while it is busy
must be ignored. ``INVALIDATE_DONE`` must follow while core 1 still
withholds, with all 4 of its accepted requests answered and no core request
accepted in the busy window. The next read of the missed line must miss. The
original outcome, ``BUSY`` held until the credit returns, can no longer be
built.

4.2 M2 staging slots held by one stalled core
---------------------------------------------

Found with 2 staging slots and 2 tags. Core 1 misses on line A and stalls,
after spending its only credit on a later hit of A. A parity fault clears A,
so core 0's read of A misses and opens a new entry. Core 1 then misses on
line B. The fills of core 1's two misses hold both staging slots and wait for
core 1. Core 0's entry has sent its L2 read, but the L2 holds no fill credit,
so core 0 never completes.

At full size one core may have 64 tags outstanding against 64 staging slots,
so one core that withholds credits with 64 misses in flight stops every fill
in the cache. This breaks R7 and case C5 whenever the withholding core keeps
issuing misses.

Answer: each port slice counts the requests of its core for which no line
credit has come back and holds ``core_req_ready`` low while the count is
``CORE_REQUEST_LIMIT``. The limit was first 5, the core's 4 credits and one
more, which left a withholding core at most one line that it could not take,
with one staging slot, one fill credit and one list. Case M3 then set it to
4, equal to the credits, so a withholding core has no line that it cannot
take and holds none of them once its accepted requests are answered.

Under the first limit the multicast queue was the resource that decided the
rule. A plain limit of
8 outstanding lines per core would leave the last core 8 of the 64 slots, but
two withholding cores with 8 misses each fill the 12 lists, and then no fill
header is sent and no directory entry closes. The protocol model now holds
the queue as ``MCAST_LISTS`` lists, and a fill op runs only while one is free.

The model holds the rule at its smallest colliding size: 2 cores, 2 line
credits each and ``REQUEST_LIMIT`` 2, with 2 lists and 3 staging slots. Either
core or both may stall at any time. Section 5 gives the runs with the rule or
the lists broken.

Test ``staging_held_by_stalled_core``, run twice, with core 1 withholding
credits and with cores 1 to 7 withholding. Each withholding core sends misses
to distinct lines until ``core_req_ready`` stays low and keeps its credits,
and core 0 then sends misses and hits. Every response of core 0 must arrive
while the others still withhold, and every response of the others after they
return their credits.

4.3 M3 last response queue entry taken against a spent credit
-------------------------------------------------------------

Found with 3 tags, 4 staging slots and the rule as first stated (the last free
entry goes to a core whose ``sched_credit`` bit is set). Core 1 holds one line
credit. It misses on line L, then sends two more reads of L, which hit after
the fill and take both response queue entries. The second one takes the last
entry because core 1's credit is not yet spent. The multicast of L then spends
that credit. Core 1 stalls, the queue holds two lines for it, and core 0's
next request is never granted.

The first answer was a claim: a request that takes the last free entry
spends a line credit of its port at once, and that credit pays for its
core's oldest line in the bank. It needed new bank outputs and a paid mark in
the bank's queue, and was not built. The answer taken is the request limit of
decision 4. A credit that the scheduler spends elsewhere then pays for
another line of the same core, so the lines in the queue never outnumber the
core's credits, and the bank's registered view of ``sched_credit`` can be
stale without harm. The model leaves that view free (``STALE_CREDIT``) and
checks that outstanding requests never exceed the unspent credits.

Test ``last_entry_credit_spent_by_multicast``, in the six-core and
multicast forms of the Weaver-GC Design Review: cores 1 to 6 spend their
credits, core 6 keeps one for a line of ``u_bank1``, and each sends a read
of ``u_bank0``, which its port must hold back. Core 0's read of ``u_bank0``
must be answered while they withhold. The case of the first run, two lines
queued for a core with one credit, can no longer be built at full size.

4.4 M4 victim tag rewritten before its valid bit
------------------------------------------------

Found by the first pipeline run, in the single-install check. A fill for line
L replaces way 0 and writes its tag at T. At C the check counted way 0, which
was still valid from its old line and now carried tag L, as a second copy of
L.

Answer: the design is right and the check was wrong. It now leaves the victim
way out. The window is described in decision 7.

Test ``hit_behind_evicting_fill``: with both ways valid, a fill evicts line X
while one request for X runs directly behind it and another directly ahead.
The request ahead gets X's data, the request behind misses and opens a new
entry for X.

5 Error injection
=================

Each check was made to fail once on a deliberately broken copy of a model.
The copies are not kept. The results are given in the following table.

===============================================  ========  ==============================================  =========
Broken rule                                      Model     Failure reported                                States
===============================================  ========  ==============================================  =========
Quiescing ignores skid buffers and slot credits  protocol  response carries stale data                     4,491
A request whose waiter slot is taken allocates   protocol  invariant one directory entry per line          367
Parity error keeps the way's valid bit           protocol  invariant one copy per set                      21,521
Bank sends its youngest line for a core          protocol  hits from one bank out of order                 6,642
Near forward (op one ahead) removed              pipeline  forwarded valid differs from sequential         944
Same, with the forwarding checks off             pipeline  request behind a fill misses                    447
Far forward (op two ahead) removed               pipeline  forwarded valid differs from sequential         930
Fill writes its tag at C instead of T            pipeline  tag macro accessed twice in one cycle           271
Request limit raised to 3 against 2 credits      protocol  invariant request limit                         5,940
Same, with that invariant off                    protocol  state with no enabled rule in the drain         245,264
===============================================  ========  ==============================================  =========

The last two rows were run on the current model and the others on earlier
versions of it. A multicast queue of 1 list, which gave a state with no
enabled rule under the limit of 5 (67,167 states), now passes with 2,300,558
states, because no list waits for a credit.

The broken R1 rule reproduces the review's case: one core reads a pending
line a second time and opens a second entry. The broken quiescing rule
reproduces case C1: a request still in its skid buffer when the clear happens
is served with the next frame's data.

6 Runs
======

The runs of ``make model MODEL_THREADS=3`` (run r19) are given in the
following table.

========  ==========  ============  ===========  ========
Model     States      Rules fired   Time         Result
========  ==========  ============  ===========  ========
protocol  2,925,378   15,984,152    60 s         no error
pipeline  9,873,438   39,707,074    109 s        no error
========  ==========  ============  ===========  ========

The protocol model had 2,681,448 states under the limit of 5 with one
credit per port and one stalling core. Two credits per port and a second
stalling core give the present count.

The protocol model at the suggested sizes (3 lines, input slots 2 deep, a
separate request bus stage and a credit return stage) passed 61 million
states in 15 minutes without finishing. It was cut to 2 lines, single-entry
input slots, and a request bus and slot credit return folded into the
transfer to the input slot. Rumur's own liveness check was also dropped for
the drain phase, because its proof pass over 11 million states ran at about
2,000 states per second.

7 Limits
========

The models leave out the following, and the testbench must cover them:

* more than one bank, so the L2 request arbiter, the fill-write bus shared by
  banks and order between banks are not modelled;
* the response scheduler's busy windows, the at most 4 cycles of port hold
  for a multicast, and fairness of any arbiter;
* the timing of the staging macros (R8), the fill-write bus offset and the
  bus's transport stage, since a fill header may arrive in any cycle in
  which its entry is open;
* ``rst_n`` and ``ctrl_rst_n`` (including case C3) and BIST;
* input slots 2 deep and skid buffers 2 deep, which allow a second request of
  a core to wait behind a rejected head;
* in the pipeline model, L2 latency, ``sched_credit`` (always set) and the
  response scheduler, which are free inputs;
* eviction in the protocol model, which never occurs with 2 lines in 2 ways
  except after a parity fault (the pipeline model evicts with 3 lines);
* the cycles in which a returned credit has reached the port but not the
  scheduler, since a credit return is one step in the model;
* a queue filled by several withholding cores, because the bank's queue
  holds 2 lines and the model has 2 cores. The request limit is checked per
  core, which covers any number of them.
