# Weaver-GC

Weaver-GC is the level-1.5 geometry cache of one GPU shader cluster. It serves
64-byte lines to eight ray-tracing cores from 64 KB in four banks, merges
misses to the same line into one L2 read, and multicasts each fill to every
waiting core. It is built in ASAP7 at 1,066 MHz as four placed copies of the
bank partition `weaver_bank` and the top level `weaver_gc`, with memory BIST
over its 34 SRAM macros and full scan. The design is **not signed off**. The
bank partition is signed off again (SIGNOFF PASS, 28 checks, with
`--record`, runs/r38) on the RTL of `d7167a5`, in which a fill chooses its
victim at T with the state of both operations ahead of it, and on the
testbench of `eb6bf00`, which tests that choice on a hit one ahead on each
way, the invalid way and a parity clear: setup +1.5 ps at SS and hold
+1.0 ps at FF, workload 986 and conflicts 873 lines per 1,000 cycles. Its
core is sized for its routed cells, which scan, the clock tree and the
ECO's hold cells make about 1.48 times the synthesized area, so the
partition is 161.568 x 131.76 um and the floorplan target check reads
53.4% on the final bank (runs/r38). Its scripted ECO puts hold cells on
close scan inputs, repeats long nets of few loads and takes faster clock
buffers for late port registers (runs/r34). The top has been revised (transport derivation, registered `ctrl_phase`,
reset tree, request limit, a 5:1 strip, a designed clock tree, buses built
as chains along the strip). On the RTL of `0ed6753` the top's detailed
route ended with no violation after 13 passes, and the scripted ECO
repaired the routed database and routed it again (runs/r28). The ECO now
aligns the clock taps again on the final wires by threshold swaps, which
took the worst setup path from -348.4 to -231.5 ps at SS and hold at FF
from -65.4 to -33.9 ps on the same wires (runs/r30). Judged by `signoff
run`, that top passes 24 checks, among them layout, routing, equivalence,
LVS, gate-level simulation, power and IR; slack, clocks and electrical
stay open. The chained buses' routed wires run at about 1 ps/um in the
north band against the 0.42 ps/um on which the transport derivation
rested, so the longest runs need the transport stages that the plan
reserves cycles for (runs/r28). Commit `cf71fc6` adds them to the top's
RTL: one stage on every bank's beat bus, on the multicast bus and on the
select to every slice, and one on the request bus and slot credit of
every far pair (Weaver-GC Specification, section 15.2). Hit latency
becomes 11 cycles on near pairs and 12 on far pairs (runs/r29), and the
top takes 10 scan chains of its own. Commits `5fc7b58`, `38081b9` and
`e3f7240` add one stage each way on every bank's BIST buses, one on the
fill-write bus of each pair of banks and one on each slice's idle flag,
which lengthens the BIST march from 5,204 to 5,228 cycles. With the first stages, guides that spread their cells evenly and bus drivers
moved to their stage registers, build H6 reached global route with 20
overflow (runs/r32), its detailed route ended with no violation in 58
minutes, and its scripted ECO repaired it, routed it again and aligned its
clock taps again (runs/r33). It misses setup by 233.6 ps at SS (402
endpoints, TNS -25.5 ns) and hold by 8.6 ps at FF, about the figures of
the top before the stages, but the beat stages' paths, 317 failing
endpoints before the ECO of build H4, are down to 6. The worst paths now
run from the staging unit's reset registers, on the fill-write bus into
`u_bank3`, from the core request ports into the slices' ready registers and
from the `l2_req_ready` port. The RTL with the BIST, fill-write and idle
stages overflowed its global route under each placement tried: 271 to
5,213 on the earlier bank (runs/r33), and 379 as committed and 9,089 with
the fill-write stages over their banks' pins on the rebuilt bank
(runs/r34). On the bank of runs/r34 the top (379 overflow) was routed
with no violation, extracted at -465.3 ps, 220 ps under its global
route's estimate, and its ECO's setup session reached -97.5 ps before
the ECO's route, which was stopped unconverged (runs/r35). The ECO's route of the
top now keeps the wires of every net that touches no new or resized cell;
on a copy of the bank's ECO that took half the router's processor time of
a full route and ended with no violation, and hold at FF read +5.9 ps after
it against -7.6 ps after the full route (runs/r36). On the bank of
runs/r36 the top was routed again with the figures of runs/r35 and made
final from that route without the ECO (`FINAL_FROM_weaver_gc=5_2_route`).
Judged by `signoff run` in parts, that unrepaired top passes every bench
run on its synthesized and final netlists, and routing, LVS, equivalence,
power, IR and 18 checks in all, while setup (-465.3 ps at SS), hold
(-76.3 ps at SS), transitions and port skew stay open. Its scan shift
(50 chains) and reset checks pass, and its clock skew across both levels
(258.1 ps) fails. Its ECO reached +8.0 ps of hold at FF before its route,
whose incremental mode started from 1,559 overflow on the kept wires and
was stopped in its first pass (runs/r37). The placement estimate of the
top's signal wires read that routed top at -83.3 ps against -465.3 ps
extracted: its long nets route with about twice the resistance and 1.5
times the capacitance of the M6 and M7 estimate. Scaled by those ratios,
the estimate reads -440.7 ps, and placement, the clock tree stage and the
ECO now use it at the top. Registers that synthesis leaves unnamed join
the guide of the unit that they drive, since seven of the staging unit's
had stood 260 to 460 um east of it. On the bank of runs/r38, so sized,
the top now reads -274.4 ps after its clock tree with TNS -3.3 ns, where
the unscaled estimate had read -32.7 ps, and its worst paths are the
staging unit's waiter pick and its reset registers (runs/r38).

![Routed top level before its ECO on the bank of runs/r36, built at 3b982c0, M6 and M7](runs/weaver_gc_routed_r37.png)

## Targets and results

The targets of the requirements and the figures measured so far are given in
the following table. Each figure names the run or commit that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit throughput, each core asking for every bank once in each four requests | at least 980 lines per 1,000 cycles | the bar met by every start of the workload on the synthesized and the final netlist of the top on the bank of runs/r36 (sign-off's gatesim, runs/r37); 986 at the bank's sign-off on the RTL of `d7167a5` (runs/r34, runs/r36); 979 at seed 1 on the synthesized top netlist with the transport stages (sign-off's gatesim, build H6, runs/r33); 979 to 987 over the same 20 starts on `e3f7240`, with the BIST, fill and idle stages, 979 at one of them; 980 to 988 over 20 random starts with the transport stages, against 987 to 992 without them on the same starts (commit `531a39b`); 987 to 994 in runs/r19 | bench `+test=workload`, runs/r29 |
| Hit latency without contention | at most 14 cycles | 11 cycles on the near pairs, 12 on the far pairs (core 0 to bank 3, core 7 to bank 0), with the transport stages; 10 on every pair without them (runs/r10) | bench `+test=latency`, runs/r29 |
| BIST of all 34 macros | at most 8,000 cycles | 5,228 cycles with the BIST stages (commit `5fc7b58`, and the bank's sign-off bench of runs/r34 and runs/r36), 5,204 without them (runs/r10) | bench `+test=bist` |
| BIST on the netlists | passes, planted faults named by macro and address | 5,204 cycles before the BIST stages, tag, data and staging faults named, on the ECO'd top's final netlist of runs/r28 with the final bank netlists (runs/r30); on the routed top's netlist before its ECO (runs/r26) | `make exit-bist`, runs/r26, runs/r30 |
| Throughput under bank conflicts | reported | 873 at the bank's sign-off (runs/r34, runs/r36); 856 to 911 lines per 1,000 cycles over 12 seeds on `e3f7240`; 860 to 919 over 12 seeds with the transport stages (commit `4ba26ce`), 851 to 908 without them (commit `531a39b`); 871 to 932 at commit 1105639 | bench `+test=random`, runs/r29 |
| Bank setup at SS, routed, extracted | met in every mode | +1.5 ps in `func` and `bist` on the bank sized for its routed cells (runs/r38); +4.8 ps in `func` and `bist` on the bank with the fill victim at T (runs/r34, runs/r36); +2.5 ps in `func` and `bist`, +5.7 ns in `shift` before it | `signoff run`, runs/r34, runs/r08, runs/r16 |
| Bank hold, routed, extracted | met in every mode | +1.0 ps at FF on the bank sized for its routed cells (runs/r38) and on the bank with the fill victim at T (runs/r34, runs/r36); +1.4 ps at FF, +7.7 ps at SS and TT before it | `signoff run`, runs/r34, runs/r08, runs/r16 |
| Bank routing and DRC | no marker | 0 router markers after the ECO's route, 0 DRC markers judged, on 48 of 238 windows (runs/r38), on 45 of 221 windows (runs/r34, runs/r36); 0 and 0 before (runs/r08) | `signoff run`, runs/r34, runs/r08 |
| Bank static IR drop | at most 0.5% | 0.35% (2.43 mV, the worse rail) in `func` (runs/r38); 0.33% on VDD and 0.35% on VSS in `func` (runs/r34, runs/r36); 0.35% in `func` and in `bist` before (runs/r08); SRAM power an estimate | `signoff run`, `make signoff-ir`, runs/r34, runs/r08 |
| Top setup at SS, routed, extracted (first pass) | met in every mode | -235.4 ps in `func` and `bist` (1,795 endpoints); -307.7 ps flat across both levels | `signoff run`, `make signoff-flat`, runs/r08 |
| Top hold, routed, extracted (first pass) | met in every mode | -100.9 ps at FF (1,115 endpoints), -48.6 ps at SS; -82.7 ps flat at FF | `signoff run`, runs/r08 |
| Top routing and DRC (first pass) | no marker | 0 router markers; 54,473 M5.AUX.3 and 1,408 M4.W.3 DRC markers | `signoff run`, runs/r08 |
| Die | 5:1 strip, at most 142,000 um2 | 842.4 x 168.48 um (5.0:1), 141,928 um2, on the bank of runs/r38, 161.568 x 131.76 um, as on the bank before the fill victim change; 842.4 x 166.32 um on the bank of runs/r34, 129.6 um tall | runs/r38, runs/r34, runs/r13 |
| Top setup at SS, revised RTL and strip, routed | met in every mode | -465.3 ps in `func` and `bist` on the bank of runs/r36, routed and not repaired (983 of 18,156 endpoints, TNS -70.9 ns), -166.9 ps at TT (runs/r37); -233.6 ps in `func` and `bist` with the transport stages after the ECO and its tap alignment (402 of 17,200 endpoints, TNS -25.5 ns), -40.7 ps at TT, on `80b7c04` (build H6, runs/r33); -231.5 ps in `func` and `bist` with the clock taps aligned after the ECO's route (198 of 15,049 endpoints, TNS -9.6 ns), -14.4 ps at FF, on `0ed6753` (runs/r30); -348.4 ps before that alignment (434 endpoints, TNS -19.5 ns); -231.5 ps flat across both levels with the taps aligned (runs/r30); -348.4 ps flat across both levels; build E on `52e65ec` before its ECO -357.1 ps (runs/r26) | `signoff run`, `make signoff-flat`, runs/r28 |
| Top global route | reported | on the rebuilt bank with the BIST, fill-write and idle stages 379 overflow as committed on its final views, -244.9 ps (build T3), 358 on its first views and 9,089 with the fill-write stages over their banks' fill pins (builds T1 and T2, runs/r34); with the BIST, fill-write and idle stages 271, 5,213 and 345 overflow under three placements (builds H7b to H7d, runs/r33); with the transport stages 20 overflow, 2.05 million um, on `69aa8ce` (build H6, runs/r32); 59 on `d483a32` (build H2), against 9,966 on `9bf47d0` (runs/r31); 3 overflow on `0ed6753` and on `52e65ec` with the band padded at every legalization (runs/r26), 8 in the ECO's route (runs/r28); 17 at commit `33c24f1` (runs/r24) | runs/r26, runs/r28 |
| Top detailed route | no violation | on the bank of runs/r36 0 violations after 15 passes in 3 hours 26 minutes at 12 threads, the passes of runs/r35, and the ECO's incremental route stopped at 30% of its first pass with 38,303 violations (runs/r37); with the transport stages 0 violations after 10 passes in 58 minutes at 14 threads (build H6, runs/r33), and one short left after the 30 passes of the ECO's route, routed again by the final stage (runs/r33); with the transport stages 0 violations after 10 passes, 1 hour 48 minutes at 14 threads (build H4, runs/r32); 0 violations after 13 passes, 1 hour 26 minutes at 12 threads, on `0ed6753`, and 0 after 10 passes in the ECO's route (2 hours 13 minutes with its global route); 30 after 21 passes, stalled, at commit `a00712d` (runs/r24) | runs/r28 |
| Top hold, revised RTL and strip, routed | met in every mode | -76.3 ps at SS, -65.2 ps at FF and -69.2 ps in `shift` at FF on the bank of runs/r36, routed and not repaired (runs/r37); -8.6 ps at FF, -79.1 ps at SS and -90.3 ps in `shift` with the transport stages (build H6, runs/r33); -33.9 ps at FF with the taps aligned (231 endpoints), -46.1 ps at SS and in `shift` (13 endpoints in `shift`) (runs/r30); -65.4 ps at FF before (448 endpoints, TNS -12.5 ns); -65.4 ps flat at FF in `func`, `bist` and `shift`; build E before its ECO -83.7 ps (runs/r26) | `signoff run`, `make signoff-flat`, runs/r28 |
| Top transitions, revised, routed | at most 320 ps | 3,580 pins over at SS, worst 888.2 ps, and 32 drivers over their capacitance limit, routed and not repaired (runs/r37); 306 pins over at SS with the transport stages after the ECO, worst 629.2 ps (build H6, runs/r33); 73 pins over at SS after the ECO, worst 543.6 ps; build E before its ECO 1,689 pins (runs/r26) | `signoff run`, runs/r28 |
| Top port registers, revised, routed | within 46.9 ps of the mean clock arrival | 77.8 ps at FF, 76.2 ps at TT and 75.3 ps at SS (382, 380 and 455 of 2,489 over), routed and not repaired (runs/r37); 79.7 ps at FF and 57.4 ps at TT with the transport stages (273 and 187 of 2,489 over), met at SS (build H6, runs/r33); 59.3 ps at FF (209 of 2,489 over), met at SS, with the taps aligned (runs/r30); up to 104.4 ps at SS (1,012 over) before, every clock pin within its slew limit; build E before its ECO 55.3 ps (runs/r26) | `signoff run`, runs/r28 |
| Top routing, layout and DRC, revised | no marker | on the bank of runs/r36, routed and not repaired: router 0, `routing`, `lvs`, `equiv`, `grid` and `parasitics` pass, drc fails M4.W.3 alone with 1,238 markers on 289 windows (the `tool:` row), `make signoff-drc-memories` not run (runs/r37); with the transport stages (build H6) one short of a signal net to a VDD via stack on M7 left by the ECO's route, which fails `routing` and `lvs`, while `equiv`, `grid` and `parasitics` pass (runs/r33); router 0; `routing`, `lvs`, `equiv`, `grid` pass after the ECO; drc fails M4.W.3 alone, 1,403 markers inside the partitions (the `tool:` row, runs/r28), 0 with the memories' pins drawn on build E (runs/r26) | `signoff run`, `make signoff-drc-memories`, runs/r26, runs/r28 |
| SLVT share per level | at most 25% | bank 0.2% of its cells (63 of 32,764, runs/r38); top 0.8% of its cells (369 of 45,474) before its ECO (runs/r37); top 9.5% of its cells (4,147 of 43,475) after its ECO, whose sessions swapped 2,099 cells in setup repair and 1,711 after its route (runs/r28) | `make signoff-targets`, runs/r08, runs/r28 |
| Partition utilization | 53% | 53.4% routed by the floorplan target check (cells, taps and macros over the core, without fill and decap) on the bank sized for its routed cells (runs/r38); 54.2% on the bank of runs/r36, one step of eight rows lower, where that check failed (runs/r36); 53.7% from sign-off's cell area (4,978 um2) and the macros alone (runs/r34); 52.9% routed before (runs/r08) | `make signoff-targets`, runs/r38, runs/r36, runs/r08 |
| Channels between partitions | at most 12 um | 8.2 um | `make signoff-targets`, runs/r08 |
| Scan chains | at most 800 flops | bank 10 of 638 or 639, whose shift simulation passes through all 10 chains (6,379 flops) on the bank's final netlist (runs/r36, runs/r38); top 50 chains, whose shift simulation passes through all 33,320 flops on the final netlist of the top before its ECO (runs/r37); top 8 of up to 782; shift simulation passes through all 48 chains (31,779 flops) on the ECO'd top (runs/r28); with the transport stages the top has 10 chains of 732 or 733 (runs/r31, placed only), and with the BIST, fill and idle stages its 7,804 synthesized flops (`e3f7240`) make about 780 a chain | `make signoff-scan`, runs/r28, runs/r31, runs/r36 |
| Clock skew | at most 80 ps between registers at SS across both levels | 258.1 ps flat on the top on the bank of runs/r36, routed and not repaired (insertion 829.5 to 1,087.5 ps at SS, each bank's registers over 93.9 ps, runs/r37); 148.6 ps flat on the ECO'd top with its taps aligned (insertion 816.0 to 964.6 ps at SS, runs/r30); 243.2 ps before (insertion 780.4 to 1,023.6 ps, banks 2 and 3 about 120 ps later than banks 0 and 1), banks alone 73.9 ps; build E before its ECO 199.6 ps (runs/r26); 370.9 ps on the first pass (runs/r08) | `make signoff-skew`, runs/r28, runs/r30 |
| Cells | ceilings 50,000 (bank) and 34,000 (top), locked at twice the estimates of about 25,000 and 17,000 | bank 22,890 synthesized with the fill victim at T (runs/r34), bank 23,356 synthesized, 30,748 routed; top 25,695 synthesized, 43,478 routed (without fill) on the first pass (runs/r08), 24,509 synthesized and 43,475 after its ECO on `0ed6753` (runs/r28); 26,868 synthesized with the transport stages on `cf71fc6` (runs/r29), 27,621 with the BIST, fill and idle stages on `e3f7240` (`make synth-top`) | runs/r08, runs/r28, runs/r29 |
| Line and branch coverage | at least 90% | lines 99.8%, branches 99.4% with the transport stages (99.7% and 99.4% on `0ed6753`); the line figure counts the withdraw branch, which the reset copies reach once at power-on and no traffic reaches | `make coverage` on `4ba26ce`, runs/r29 |
| Static IR drop | 3% (0.5% bank, 2.5% top) | bank 0.35%; top on the bank of runs/r36 before its ECO 1.19% on VDD and 1.31% on VSS at 270.1 mW (runs/r37); top with the transport stages after its ECO 1.11% on VDD and 1.14% on VSS at 270.1 mW (build H6, runs/r33); top after its ECO 1.24% in `func` at 265.3 mW (runs/r28); build E before its ECO 0.93% and 0.87% in `bist` at 240.9 mW (runs/r26); SRAM power an estimate | `signoff run`, runs/r26, runs/r28 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 28 checks, with `--record` on the RTL of `d7167a5` and the testbench of `eb6bf00`, sized for its routed cells (runs/r38), and before on the bank one step lower (runs/r36), and on the testbench before the victim step's cases for each way (runs/r34), after two runs that failed slack, clocks and electrical on the way (runs/r34); top on the bank of runs/r36, routed and not repaired, judged in four runs: after the final stage SIGNOFF FAIL with 18 checks passed, among them routing, LVS, equivalence, power and IR, `gatesim` passing every bench run and failing only on its pending row, which was removed, `goals` judged in two parts, slack, clocks and electrical open; design, bench, coverage, size and mutants (26 of 30, 17 of 20 in control logic) passing on the RTL (runs/r37); SIGNOFF PASS at `6f569d8` before the fill victim change (runs/r31); at `bea924a` before the transport stages (runs/r26); top with the transport stages after its ECO (build H6): SIGNOFF FAIL without drc, mutants and record, 21 checks passed, `gatesim` failing on the workload (979), `routing` and `lvs` on the one short, slack, clocks and electrical open (runs/r33); top after its ECO: SIGNOFF PARTIAL without drc, mutants and record, 24 checks passed, slack, clocks and electrical open, drc alone open on M4.W.3 (runs/r28), and the same 24 with the clock taps aligned (runs/r30); mutants 26 of 30 passing on the RTL with the transport stages after a new step of the latency run (runs/r31), 26 of 30 before them (runs/r27); first pass SIGNOFF FAIL, 23 checks passed (runs/r08) | runs/r08, runs/r22, runs/r26, runs/r28, runs/r30, runs/r31, runs/r34, `signoff/pending` |

Figures resting on the SRAMs' typical-only timing views and on their stated
power are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `weaver_pkg.sv` holds the sizes |
| `tb/` | Self-checking testbench (`weaver_tb`) and the SRAM simulation models with fault injection |
| `model/` | Reference model for the scoreboard and the two Murphi models |
| `constraints/` | SDC per level and mode (`func`, `bist`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, design review table and model notes; `doc/generated/` holds the pin tables that `make pin-tables` writes |
| `runs/` | Run table and a record of each run that decided something |
| `tests/cases/` | Test inputs written by the project (the top's bump feed points, from `make bumps`) |

## Building and testing

The tools are the machine's installed Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (Debian package) and the
ASAP7 platform under `$FLOW_HOME`. The project's sign-off is the installed
`signoff` command, which the project requires and does not ship.

| Command | What it does |
|---|---|
| `make sim` | Builds the bench with Verilator and runs its twelve runs |
| `make sim-open` | Runs the tests of rules that the RTL does not implement yet, kept out of sign-off (none at present) |
| `make coverage` | The same runs with line and branch coverage, failing below 90% |
| `make exit-bist` | `+test=bist` and a run with one stuck bit in a tag, a data and a staging macro, on the RTL and on the final netlists of both levels (`EXIT_TOP_NETLIST` names another top netlist) |
| `make model` | Runs both Murphi models with rumur (outside CI, about 3 minutes) |
| `make prove-mcast` | Proves the multicast queue equal at its ports to the compacting queue it replaced, with sby (see Status) |
| `make prove-mcast-selftest` | The same bounded check on a queue that picks the youngest list, which must fail |
| `make place` | Builds `weaver_bank` to its final views, then places `weaver_gc` on them (`BANK_VIEW_STAGE=3_2_place` uses the placed bank's views) |
| `make global-route-top` | Global route of the placed top with its congestion map |
| `make final-bank`, `make final-top` | Scan, clock tree, routing, ECO, fill and GDS of one level, with the bank's views (`FINAL_FROM_weaver_gc=5_2_route` makes the top's final stage from its detailed route, without the ECO) |
| `make final` | Both levels to GDS, the top on the final bank's views |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's own checks and the hand-off views |
| `make handoff` | Collects the hand-off views of both levels into `build/handoff` with a manifest |
| `make pin-tables` | Outline and pin tables of the integration notes from the final DEF |
| `make signoff-drc-memories` | The kit's M4.W.3 rule over the top's GDS with the partitions' memory pins drawn (see Status) |
| `make wire-delay` | Delay of a repeated M6 and M7 wire at SS, which sets the transport segment (runs/r09) |
| `make signoff-selftest` | Shows each own check failing on a broken copy of its input |
| `make signoff-ir` | Power and IR drop alone at both levels in `func` and in `bist` (every macro active) |
| `make ir-estimate` | Drop on the placed databases with OpenROAD's solver, before any routed view |
| `make ci-flow` | Bank through global placement with the flow's constraint and grid checks |
| `make check-floorplan` | Holds both placed levels to the floorplan targets |
| `bash .ci/run` | The landing checks (about 16 minutes on 15 cores) |

`.ci/run` runs `signoff run --only lock,design,bench` at both levels,
coverage, the mutant check at the top beside the bank's flow through global
placement, the floorplan check, and `signoff run --early` at both levels.

The project's own checks, run by `make signoff` after the sign-off runs, are
flat timing of both levels with stitched extracted parasitics in `func`,
`bist` and `shift` at SS and FF, clock skew and insertion delay across both
levels, a scan shift simulation through every chain, a four-state reset
simulation of the control outputs, and the SLVT share, partition utilization
and channel widths, the die's aspect and area, and the kit's M4.W.3 rule
inside the partitions with their memories' pins drawn. Each was seen to fail
on a broken input (`make signoff-selftest`). On the routed revised top of
runs/r26, before its ECO, the scan shift simulation (48 chains, 31,775
flops), the reset simulation, the floorplan targets and the M4.W.3 rule
with the memories' pins drawn pass, while flat timing (setup -357.1 ps at
SS, hold -68.8 ps at FF) and clock skew across both levels (199.6 ps)
fail.

## Status

The RTL was frozen at commit `884559b` and changed after the first full
pass for the reasons in each commit: `90908bb` registers `ctrl_phase` at the
pins (runs/r08, -234.4 ps into the clock gate's enable), `a988745` ends the
reset pipeline in a tree of one register per region (runs/r08, -220.4 ps of
fan-out), `1105639` limits each core to 5 requests without a returned line
credit (case M2 of doc/models.rst), `c42ddd7` releases the ready
registers one reset stage ahead of the logic behind them (review finding
F8), `ab01357` lowers the request limit to 4, equal to the line credits,
so that no queued line waits for a core that withholds credits (review
finding F1, runs/r19), and `0ba8b6d` changes the multicast queue alone. The
limit leaves the bank's synthesized netlist identical. The queue had been
compacted every cycle, so a removal, the shift of the entries above it and
the push position were decided in one cycle, about 30 gates into 528 tag
registers (runs/r18). Each list now stays in the entry it was pushed into, a
push takes the lowest free entry and a 12 x 12 age matrix gives the oldest
eligible list. On the synthesized top at SS with an ideal clock, the worst
path into the queue fell from 920.1 to 480.0 ps (commit `0ba8b6d`). The
queue's ports behave as before cycle for cycle, except that `pick_slot` and
`pick_mask` read zero while `pick_valid` is low, when the staging unit does
not read them. `make prove-mcast` proves this against the old queue,
bounded to 8 cycles at the real depth of 12 and by induction at a depth of
6, since the induction at 12 did not finish in 30 minutes. `fd4ac7e` counts
every taken request as pushed in the ready register's count, which agrees
with the skid buffer's count below 2 for every input (assertion
`ready_count_matches`); synthesis still builds it from the shared count, so
the request's bank bits stay on that path in the netlist (runs/r20). The top
builds of runs/r16 and runs/r18 rest on `c42ddd7`, and the second build of
runs/r20, the builds of runs/r23 and runs/r24 and the routed top of
runs/r26 on `52e65ec`. `0ed6753` gives the staging unit one reset register
for each group of its logic and the L2 arbiter one of its own, all loaded
from the same stage of the reset pipeline, since the unit's single reset
register drove logic spread over 550 um through ten buffers (1,067 ps in
runs/r24); the bank's RTL is unchanged. The measured repeated-wire delay
(0.42 ps/um on M6, runs/r09) gave a one-cycle segment longer than any run
of the strip, so no transport stage was added at first. The routed buses
reach about 1 ps/um instead (runs/r28), which leaves segments of about
440 um to a partition pin and 630 um between top registers. `cf71fc6`
therefore adds a register stage on each bank's beat bus, on the multicast
bus and on the select to each slice, and on the request bus and slot
credit of the 12 far pairs, a slice and a bank two or more banks from the
slice's home bank (Weaver-GC Specification, section 15.2). The bank's RTL
is unchanged.

Closed: the specification, the interface, the integration notes and the
review table, with the revision's own review (findings F1 to F10); both
Murphi models; the testbench with twelve passing runs (on `4ba26ce`
workload 980 to 988 lines per 1,000 cycles over 20 random starts, latency
11 on the near pairs and 12 on the far pairs), with reset checks of the
L2 outputs' edges and of the state that
`rst_n` clears (runs/r26),
99.8% line and 99.4% branch coverage (`4ba26ce`); the mutant check at the top, which
catches 26 of 30 mutants over all modules and 17 of 20 in control logic
on the RTL of `d7167a5` (runs/r37), 26 and 18 of 20 on the RTL with the
transport stages, since a step of the
latency run reads every set after an invalidation (runs/r31), as the
staging run's 11 waiter lists did before them (runs/r27), while the four
survivors over all modules change no outcome that the specification
fixes (runs/r25) and the three in control logic are equivalent at the
ports, by reasoning for two of them and by a simulated copy for the third
(runs/r37); the bank partition from synthesis to
GDS, signed off with SIGNOFF PASS (28 checks, runs/r16, runs/r22, on the fill victim change, runs/r34, and sized for its routed cells at 53.4%, runs/r38); the 5:1 strip, 842.4 x 168.48 um,
within the area goal; the designed top clock tree; the cause of both top
DRC rules of runs/r08 (runs/r11); `make handoff` for both levels, which
wrote every view of the bank and of the ECO'd top of runs/r28 (runs/r30);
the BIST run on that top's final netlist with the final bank netlists,
naming every planted fault (runs/r30).

Open, each with its figure in `signoff/pending` or `runs/`:

- The top on the bank of runs/r38 has reached global route on scaled
  wire estimates (runs/r38); its detailed route, ECO and sign-off have not
  run. Its worst paths before the route are the staging unit's waiter
  pick, a chain of about 40 gates, and its reset registers' long wires.
  The bank's repair at global route builds a chain of 22 BUFx24 from the
  `scan_en` port, which that stage's report reads at -1,731.2 ps; the
  routed bank and its sign-off do not show it (runs/r38).
- The top on the bank of runs/r36, built at `3b982c0`, the last top
  layout that was finished, was routed with no violation and made final
  from that route without its ECO, and judged there (runs/r37):
  setup -465.3 ps at SS, hold -76.3 ps at SS and -65.2 ps at FF, 3,580
  pins over the transition limit, port registers up to 77.8 ps from the
  mean clock arrival, and 258.1 ps of clock skew across both levels. Its
  ECO reached -97.5 ps of setup and +8.0 ps of hold at FF on estimated
  wires, and its incremental route started from 1,559 overflow on the kept
  wires and 38,303 violations at 30% of its first pass, where it was
  stopped. `make exit-bist` and `make handoff` have not run on the bank
  of runs/r36 or of runs/r38 at the top. The bank's ECO routes 2,467 hold cells on scan inputs, and its
  route took 30 to 34 minutes against about 10 without them (runs/r34).
- The top with the transport stages (RTL of `80b7c04`, build H6) is
  routed, repaired by its scripted ECO, routed again and its taps aligned
  again (runs/r33). Guides that spread their cells evenly and bus drivers
  moved to their stage registers took its global route from 9,966 to 20
  overflow (runs/r32), and its detailed route ended with no violation. Its
  setup repair reached -111.0 ps on the first route's parasitics, the
  ECO's route of every net took that back to -275.0 ps, and the tap
  alignment and threshold swaps left -233.6 ps at SS (402 endpoints) with
  hold -8.6 ps at FF, -79.1 ps at SS and -90.3 ps in `shift`, 306 pins
  over the transition limit and port registers up to 79.7 ps from the mean
  clock arrival at FF. The taps' mean register arrival is 1,079.8 ps at SS
  against the plan's 700 ps. The failing groups are the core request
  ports into the slices' ready registers (69 endpoints), the fill-write bus
  into `u_bank3` (71), an unnamed staging register into the multicast tags
  (54), the staging unit's arrival mask into its multicast queue (45) and
  the `l2_req_ready` port into the L2 arbiter (37). The ECO's route left
  one short to a VDD via stack after its 30 passes. Routed again inside
  its old guides, and with guides round the marker alone, the net kept a
  marker, and with its guides widened by 2 um (commit `2052667`) a
  spacing marker to the same stack stayed after 20 passes, so the final
  stage stops there on build H6.
  Sign-off's gatesim fails on the workload over the synthesized netlist,
  979 lines per 1,000 cycles at seed 1 against 980.
- The BIST buses have one stage each way since commit `5fc7b58`, the
  fill-write bus one for each pair of banks since `38081b9` and each
  slice's idle flag one since `e3f7240`. Placed three ways, without guides
  and with boxes along their runs, the top overflowed its global route
  (271, 5,213 and 345 against build H6's 20), most where the fill-write
  stages' buses cross the band, and none was routed (runs/r33). The L2
  arbiter's buses to `u_bank3` exceed a segment at 1 ps/um and have no
  stage yet (section 15.2). The workload falls to 980 lines per 1,000
  cycles at 2 of 20 starts, the target itself (runs/r29), and on
  `e3f7240` to 979 at one of the same starts (seed 18), below it. The BIST
  stages alone, which change no functional path, gave 978 at seed 5, so
  the start state moves the figure by that much.
- The top on the RTL of `0ed6753` is routed with no router violation,
  repaired by its scripted ECO, routed again and its clock taps aligned
  again (runs/r28, runs/r30). It misses setup by 231.5 ps at SS (198
  endpoints, TNS -9.6 ns), led by the staging unit's grant into its
  macros' address pins from 588 um away, and hold by 33.9 ps at FF and
  46.1 ps at SS, with 73 pins over the transition limit and port registers
  up to 59.3 ps from the mean clock arrival at FF, since the taps are
  aligned at SS alone. The chained buses' wires lie about 35% on M6 and
  48% on M2 and M4 inside the north band, at about 1 ps/um (runs/r28),
  which the transport stages answer.
- The ECO's route takes every net up again, about as long as the detailed
  route stage (2 hours 13 minutes at 12 threads), and took back much of
  its setup repair (-190.0 ps before it, -348.4 ps after it). A route
  that keeps the untouched nets' wires was no faster in its first pass
  (runs/r28).
- Top timing, clocks and transitions stand in `signoff/pending` with the
  figures of runs/r33, flat timing -233.6 ps and -108.1 ps and flat skew
  207.7 ps among them.
- M4.W.3 inside the partitions: the top's sign-off drc check draws no pins
  for the memories inside a partition, so the bank's vias onto their M4
  supply pins read as width errors there (runs/r11). This is a limit of the
  `signoff` command (`tool:` row in `signoff/pending`); `make
  signoff-drc-memories` stands in for that rule, with 0 markers on the
  placed top with the final bank and 22,560 with the memories left empty.
  Run again with signoff 1.6d on the ECO'd top, the check fails only
  M4.W.3, with 1,403 markers on 289 windows, all inside the partitions'
  outlines (runs/r28), and the same 1,403 when run again on the top with
  its taps aligned (runs/r32), while `make signoff-drc-memories` found none
  over the whole die of build E (runs/r26).
- The bench cannot see two reset faults: the staging unit's grant group
  losing its reset, since every register there reloads from logic held in
  reset before any list is shown, and a unit leaving reset one edge early,
  since nothing reaches it before `core_req_ready` rises (runs/r26).
- `make signoff` has not been run end to end from a clean checkout; its
  steps were run one at a time.
