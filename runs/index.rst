..
   ============================================================================
   index.rst : table of Weaver-GC implementation runs
   ============================================================================

=====================
Weaver-GC runs
=====================

1 Run table
===========

Every run that decided something is listed in the following table, with its
record. Timing is at SS in ``func`` mode with 5% derates and 28 ps setup
uncertainty, with ideal clocks up to placement. A dash marks a figure the run
did not produce.

===== ============ ============ ============== ========= ========= ========= ======== ======= ==========
Run   Level        RTL commit   Stage reached  WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC     Cell area
===== ============ ============ ============== ========= ========= ========= ======== ======= ==========
r01   weaver_bank  before       placed         +95.6     0.0       +3.4      \-       \-      3,066 um2
                   964a7b9
r01   weaver_gc    before       placed,        -451.7    -113.6    +4.6      stopped  \-      4,801 um2
                   964a7b9      route stopped
r02   both         964a7b9      simulation     \-        \-        \-        \-       \-      \-
r03   weaver_gc    07ac16a      mutants        \-        \-        \-        \-       \-      \-
r04   weaver_bank  ced08ac      placed         +93.5     0.0       +3.4      \-       \-      3,480 um2
r04   weaver_gc    ced08ac      placed         -131.1    -2.4      +4.3      \-       \-      4,114 um2
r04   weaver_gc    ced08ac      global route   -233.9    -53.8     +6.2      0        \-      4,114 um2
r05   weaver_gc    884559b      placed         -2.7      -0.05     +4.5      \-       \-      4,375 um2
r06   weaver_bank  884559b      scan           +3.1      0.0       +9.6      \-       \-      \-
r06   weaver_bank  884559b      clock tree     -24.5     -0.51     -0.7      \-       \-      4,739 um2
r06   weaver_bank  884559b      global route   -207.0    -37.0     -141.4    10,202   \-      \-
r06   weaver_gc    884559b      clock tree     -718.1    -71.6     -576.0    \-       \-      5,954 um2
                                (trial)
r07   weaver_bank  884559b      global route   -38.1     -2.17     -16.5     0        \-      4,797 um2
r07   weaver_bank  884559b      sign-off run,  -23.5     -0.93     -0.3      0        0       4,859 um2
                                routed
r07   weaver_gc    884559b      placed         -10.0     -0.03     +4.4      \-       \-      4,472 um2
r07   weaver_gc    884559b      clock tree     -137.6    -32.2     \-        \-       \-      6,031 um2
r07   weaver_gc    884559b      global route   \-        \-        \-        879      \-      6,031 um2
r08   weaver_bank  884559b      sign-off run,  +2.5      0.0       +1.4      0        0       4,888 um2
                                ECO
r08   weaver_gc    884559b      global route   -240.3    -117.6    -16.4     0        \-      6,148 um2
r08   weaver_gc    884559b      sign-off run,  -235.4    -121.9    -100.9    0        55,881   6,148 um2
                                routed
r09   weaver_gc    884559b      wire study     \-        \-        \-        \-       \-      \-
r10   weaver_gc    1105639      simulation     \-        \-        \-        \-       \-      \-
r11   weaver_gc    884559b      placed,        -71.8     -0.73     +4.5      \-       4,201    4,458 um2
                                drc alone
r12   weaver_gc    884559b      clock tree,    -127.6    -19.7     +5.6      \-       \-      5,610 um2
                                hold at FF
r13   weaver_gc    884559b      placed         -70.1     -0.20     +4.4      \-       \-      5,966 um2
r13   weaver_gc    884559b      clock tree     -153.0    -44.94    +5.3      \-       \-      7,607 um2
r13   weaver_gc    884559b      global route,  \-        \-        \-        331,547  \-      7,607 um2
                                stopped
r14   weaver_gc    884559b      router probe   \-        \-        \-        \-       \-      \-
r16   weaver_bank  3355cea      sign-off run,  +4.3      0.0       +1.3      0        0       4,887 um2
                                routed
r16   weaver_bank  93a128f      sign-off run,  +2.5      0.0       +1.4      0        0       4,888 um2
                                routed
r16   weaver_gc    c42ddd7      placed         -33.0     -0.09     +4.4      \-       \-      6,553 um2
r16   weaver_gc    c42ddd7      clock tree     -113.8    -55.59    +5.9      \-       \-      7,723 um2
r16   weaver_gc    c42ddd7      global route,  \-        \-        \-        \-       \-      7,723 um2
                                stopped
r15   weaver_gc    c42ddd7      simulation     \-        \-        \-        \-       \-      \-
r17   both         c42ddd7      gate-level     \-        \-        \-        \-       \-      \-
                                simulation
r18   weaver_gc    c42ddd7      global route,  \-        \-        \-        495,403  \-      7,723 um2
                                r16 tree, 3
                                rounds
r18   weaver_gc    c42ddd7      placed, chains -28.5     -0.10     +4.4      \-       \-      6,463 um2
r18   weaver_gc    c42ddd7      clock tree     -89.9     -36.74    +5.7      \-       \-      7,593 um2
r18   weaver_gc    c42ddd7      global route   -557.1    -335.0    -63.8     3,517    \-      7,593 um2
                                (band derated)
r18   weaver_gc    c42ddd7      global route   -438.0    -265.4    -103.2    35       \-      7,593 um2
r18   weaver_gc    c42ddd7      detailed       \-        \-        \-        \-       40,864  7,593 um2
                                route, first
                                pass, stopped
r19   weaver_bank  ab01357      synthesis      \-        \-        \-        \-       \-      \-
r19   weaver_gc    ab01357      simulation     \-        \-        \-        \-       \-      \-
r20   weaver_gc    c42ddd7      detailed       \-        \-        \-        \-       201     7,593 um2
                                route, pass
                                16, stopped
r20   weaver_bank  c42ddd7      ECO route      \-        \-        \-        \-       1,165   \-
                                keeping wires,
                                trial
r20   weaver_gc    52e65ec      placed         -5.3      -0.01     +4.4      \-       \-      6,348 um2
r20   weaver_gc    52e65ec      clock tree     -68.4     -0.75     +5.8      \-       \-      7,481 um2
r20   weaver_gc    52e65ec      global route   -362.7    -132.9    -79.1     19       \-      7,481 um2
r21   weaver_gc    ab01357      simulation     \-        \-        \-        \-       \-      \-
r22   weaver_bank  52e65ec      gate-level     \-        \-        \-        \-       \-      \-
                                simulation
r23   weaver_gc    52e65ec      clock tree     -74.0     -0.17     +6.0      \-       \-      7,465 um2
r23   weaver_gc    52e65ec      global route   -364.0    -122.8    -90.0     66       \-      7,465 um2
r24   weaver_gc    52e65ec      clock tree,    -25.3     -0.06     +5.6      \-       \-      7,466 um2
                                density 0.30
r24   weaver_gc    52e65ec      global route   -363.5    -82.5     -25.8     34       \-      7,466 um2
r24   weaver_gc    52e65ec      detailed,      \-        \-        \-        \-       30      7,466 um2
                                stopped
r24   weaver_gc    52e65ec      global route,  -284.4    -62.8     -7.5      19       \-      7,369 um2
                                chains spread
r24   weaver_gc    52e65ec      global route,  -301.7    -67.5     -11.7     17       \-      7,370 um2
                                build D
r25   weaver_gc    52e65ec      mutants        \-        \-        \-        \-       \-      \-
r26   weaver_gc    52e65ec      global route,  -236.9    -60.8     -14.4     3        \-      7,404 um2
                                band padded
r26   weaver_gc    52e65ec      routed, before -357.1    -124.7    -83.7 FF  \-       0       \-
                                ECO, sign-off
r26   weaver_gc    0ed6753      global route,  -204.4    -43.6     -10.4     3        \-      7,352 um2
                                reset per
                                group
r27   weaver_gc    0ed6753      mutants        \-        \-        \-        \-       \-      \-
r28   weaver_gc    0ed6753      routed, before -385.4    -84.4     -31.5 FF  \-       0       \-
                                ECO (flow)
r28   weaver_gc    0ed6753      ECO'd,         -348.4    -19.5     -65.4 FF  8        0       7,649 um2
                                sign-off
r29   weaver_gc    cf71fc6      synthesis,     \-        \-        \-        \-       \-      6,904 um2
                                simulation
r30   weaver_gc    0ed6753      ECO'd, taps    -231.5    -9.6      -33.9 FF  8        0       7,649 um2
                                aligned,
                                sign-off
r31   weaver_gc    80b7c04      tree, build G2 -72.8     -3.4      -9.6      \-       \-      8,340 um2
r31   weaver_gc    80b7c04      global route,  \-        \-        \-        11,408   \-      8,129 um2
                                build G3,
                                stopped
r31   weaver_gc    80b7c04      global route,  \-        \-        \-        9,966    \-      \-
                                build G5,
                                stopped
r31   weaver_gc    80b7c04      mutants        \-        \-        \-        \-       \-      \-
r31   weaver_bank  6f569d8      sign-off with  +2.5      0.0       +1.4 FF   \-       0       4,888 um2
                                record
r32   weaver_gc    80b7c04      detailed       -431.1    -110.3    -28.8 FF  59       \-      \-
                                route,
                                build H4
r33   weaver_gc    80b7c04      ECO'd, taps    -233.6    -25.5     -8.6 FF   20       1 short 8,643 um2
                                aligned,
                                sign-off,
                                build H6
r33   weaver_gc    6d020e4      global route,  -270.4    -37.8     -65.3     271      \-      \-
                                build H7b
r34   weaver_bank  d7167a5      sign-off with  +4.8      0.0       +1.0 FF   \-       0       4,978 um2
                                record
r34   weaver_gc    d7167a5      global route,  -347.0    -44.2     -14.2     358      \-      \-
                                build T1
r34   weaver_gc    d7167a5      global route,  -482.6    -94.7     -91.3     9,089    \-      \-
                                build T2
r34   weaver_gc    d7167a5      global route,  -244.9    -26.2     -54.4     379      \-      \-
                                build T3
r35   weaver_gc    d7167a5      detailed       -465.3    -70.9     -76.3     \-       0       \-
                                route, T3
r35   weaver_gc    d7167a5      ECO setup and  -97.5     -2.6      +8.0 FF   \-       \-      \-
                                hold, T3
r37   weaver_gc    d7167a5      sign-off, no   -465.3    -70.9     -76.3     \-       1,238   8,196 um2
                                ECO
r37   weaver_gc    d7167a5      ECO route,     \-        \-        +8.0 FF   1,559    \-      \-
                                stopped
r38   weaver_bank  d7167a5      sign-off run,  +1.5      0.0       +1.0      0        0       4,997 um2
                                ECO
r38   weaver_gc    d7167a5      placed,        -284.3    -1.13     +5.8      \-       \-      7,610 um2
                                scaled wires
r38   weaver_gc    d7167a5      clock tree,    -274.4    -3.31     +5.7 FF   \-       \-      8,775 um2
                                scaled wires
r38   weaver_gc    d7167a5      global route   -220.7    -6.64     -26.1     964      \-      8,982 um2
===== ============ ============ ============== ========= ========= ========= ======== ======= ==========

2 Records
=========

- r01_first_placement.rst: first placement of both levels
- r02_queue_depth.rst: response queue depth trial
- r03_mutants.rst: mutant runs on the top-level bench
- r04_second_placement_route.rst: placement at depth 6 and the top's global route
- r05_top_placement_closed.rst: the top placed within 5% of the period
- r06_back_end_first_pass.rst: first pass of scan, clock trees and routing
- r07_bank_routed.rst: the bank routed with a whole sign-off run, the top on its views
- r08_top_routed.rst: the top routed to GDS with a whole sign-off run, the bank closed by ECO
- r09_repeated_wire.rst: delay of a repeated M6 and M7 wire at SS
- r10_bench_revision.rst: testbench runs for the revised specification
- r11_top_drc.rst: the causes of the top's M5.AUX.3 and M4.W.3 markers, M5.AUX.3 cleared in streaming
- r12_top_clock_tree.rst: the top's designed clock tree at the tree stage
- r13_strip_floorplan.rst: the top on a 5:1 strip within the area goal
- r14_router_capacity.rst: M6 capacity over the partitions in global route
- r15_bench_review.rst: testbench runs for findings F1 to F9, the last-entry credit test failing as expected
- r16_revision_rebuild.rst: the bank rebuilt twice, the revised top to global route
- r17_exit_bist.rst: BIST on the RTL and on the netlists, with a stand-in top
- r18_top_bus_chains.rst: the top's buses rebuilt as chains, its global route converged
- r19_request_limit.rst: the request limit lowered to the line credits (finding F1), the bank's netlist unchanged
- r20_top_detailed_route.rst: the top's detailed route stalled at 201 violations, an ECO route keeping wires, the top on the changed RTL to global route
- r21_withdraw_tests.rst: multicast tests under slow credit returns, the withdrawal argued unreachable, the power-on reset count of the bench corrected
- r22_gatesim_resets.rst: the bank's two gate-level reset failures traced to the bench, ``gatesim`` passing alone
- r23_band_padding.rst: deeper slice guides and padded cells in the north band, repair on the route's parasitics probed
- r24_top_spread_placement.rst: the top placed at a density of 0.30 with resistance-aware layers, its detailed route stalled at 30 violations, chain buffers spread and the taps aligned on the route's parasitics
- r25_mutant_tests.rst: the top's five surviving mutants worked through the specification, the multicast queue's depth measured
- r26_top_routed.rst: the band's padding kept at every legalization, the revised top routed with no violation and judged before its ECO, the ECO's faults on the top, the staging unit's reset per group
- r27_mcast_depth.rst: waiter lists kept behind busy ports fill the multicast queue to 11 lists, mutant 21 caught and the bar over all modules met
- r28_top_eco.rst: the top on the current RTL routed, repaired by the scripted ECO and judged, the chained buses' layers found to be the cause of the remaining setup misses
- r29_transport_stages.rst: transport stages on the beat, multicast, select and far-pair request buses, hit latency 11 and 12 cycles, the workload at 980 to 988, the top's flops beyond its 8 scan chains
- r30_clock_alignment.rst: the ECO's clock taps aligned again on the rerouted top by threshold swaps, setup -348.4 to -231.5 ps and hold -65.4 to -33.9 ps on build F's wires, BIST and hand-off on the ECO'd netlist
- r31_top_stages_placed.rst: the top with transport stages placed under four sets of guides, its global routes not converged (9,966 overflow at best with the beat stages over their banks and wider boxes), the tap alignment crashing on the congested route, mutant 7 caught by a new latency step
- r32_top_stages_routed.rst: the top with transport stages routed with no violation after guides spread evenly and bus drivers moved to their stages (global route 9,966 to 59 overflow), 431.1 ps short before its ECO from drivers a placer buffer kept away, the taps no longer aligned at global route, the sign-off drc retried
- r33_top_stages_eco.rst: the top with transport stages routed in 58 minutes, repaired by its ECO to -233.6 ps at SS and -8.6 ps at FF, one short left by the ECO's route routed again by the final stage, judged by sign-off; the RTL with BIST, fill-write and idle stages overflowing its global route under three placements
- r34_bank_victim.rst: the fill's victim chosen at T with both operations ahead, the bank rebuilt and signed off again after three ECO steps (scan hold cells, long-net repeaters, port clock swaps), the top with the BIST, fill-write and idle stages at global route on it
- r35_top_victim_route.rst: the top on the bank's final views routed with no violation in 15 passes, 220 to 255 ps slower extracted than at global route, the ECO's setup session stopped by a held hold cell and mended, the ECO's route stopped unconverged at the session's end
- r36_rebuild_incremental.rst: both levels rebuilt on a new machine with the figures of run r34, the bank signed off on the testbench with the victim step's cases for each way, the top at global route again, the ECO's route made incremental after a trial on the bank at half the processor time
- r37_top_routed_final.rst: the top on the bank of run r36 routed with no violation, made final from its route without the ECO and judged by sign-off (gatesim passing, slack, clocks and electrical open), the ECO's incremental route at the top stopped in its first pass, the top's three control-logic mutant survivors worked through
- r38_bank_outline_wire_scale.rst: the bank sized for its routed cells (53.4%) and signed off again, the top's signal wire estimate scaled to its extracted wires (-83.3 to -440.7 ps against -465.3 ps routed), unnamed registers given to their units' guides, the top to global route on the new bank (964 overflow)
