..
   ============================================================================
   r23_band_padding.rst : deeper slice guides and padding in the band
   ============================================================================

=====================================================================
Run r23: deeper slice guides and padded cells in the north band
=====================================================================

1 Runs
======

The top was built at 4 threads on the RTL of commit 52e65ec from synthesis
through global route, with two placement changes in its settings, and
compared with the build of the same RTL in run r20. Both changes act on the
causes found there:

- The port slices' guides take the fan-in of the slice registers to a depth
  of 8 gates instead of 4 (``slice_guide``). Core 7's request bank bits had
  reached its credit counters and ready register through gates placed up to
  170 um from the slice, 6 and 7 gates back from those registers.
- Every cell above the partitions keeps one site free on each side at
  detailed placement (``band_padding``, ``flow/detail_place.tcl``), since the
  detailed route of run r20 stalled where cells filled 34 to 46% of the
  band's area. 27,529 cells were padded.

Two probes were also run with scripts kept outside the repository: repair
on the global route's parasitics without incremental routing, on the
global route database of run r20, and the first three passes of detailed
route on this build's global route.

2 Results
=========

The stage figures of both builds are given in the following table (setup
at SS, flow estimates up to the tree; global route on its own parasitics
before repair).

=============================== ===================== =====================
Figure                          r20 (depth 4)         r23 (depth 8, padded)
=============================== ===================== =====================
Placed setup                    -5.3 ps               -5.7 ps
After scan                      -48.6 ps              -58.8 ps
After the clock tree            -68.4 ps (TNS -0.75   -74.0 ps (TNS -0.17
                                ns)                   ns)
Tree stage, fresh session       -150.7 ps, 76         -74.0 ps, 11
                                endpoints             endpoints
Hold after the tree, FF         +5.8 ps               +6.0 ps
Cells after the tree            40,457                40,382
Global route overflow           19                    66
Setup at global route           -362.7 ps (TNS        -364.0 ps (TNS
                                -132.9 ns)            -122.8 ns)
Failing endpoints there         1,318                 1,355
Hold at global route, SS        -79.1 ps              -90.0 ps
=============================== ===================== =====================

At the tree stage core 7's credit path is gone. The worst paths are now
the staging unit's pick of the next waiting slot (``u_staging.wait_pick``,
-74.0 ps, about 30 gates from the ``reserved`` registers) and four ready
registers. On the global route's parasitics the misses are still led by
the long buses (``core_rsp_data`` 374 endpoints, fill data into
``u_bank3`` 114, clock gate enables 87). The worst path is the staging
unit's own reset, ``staging_rst_n``, whose one register drives the unit
through eleven buffers across the strip (1,151 ps from its output), among them a
``BUFx2`` at 178 ps and a ``BUFx5`` at 226 ps.

Repair on the global route's parasitics of run r20, without an incremental
route, took 1,048 s for ``repair_design`` (2,474 buffers, TNS -132.9 to
-103.7 ns) and 586 s for ``repair_timing`` (WNS -326.2 ps, TNS -82.7 ns).
It is too slow and too weak to close the top before detailed route.

``weaver_gc_congestion_m6_r23.png`` shows M6 use after this global route.

3 Detailed route, first passes
==============================

The first three passes of detailed route on this build are given against
those of run r20's fourth build in the following table.

===== ===================== =====================
Pass  r20, fourth build     r23
===== ===================== =====================
0     40,864                40,077
1     14,153                13,629
2     13,339                13,378
===== ===================== =====================

The padding changed little: after pass 2, M2 still held 3,865 end-of-line
keep-out violations (4,044 in run r20) and 1,175 shorts (1,174), and M4
1,477 keep-out violations (1,457). One site each side is therefore not
enough to relieve M2 in the band. The probe took 23.1 GB at its peak and
was stopped after pass 2.

4 Not run or not finished
=========================

- No detailed route of this build was completed. Its first three passes
  show no gain from the padding, whose cost at global route (overflow and
  hold) could not be told apart from that of the deeper guides.
- The staging reset fan-out and the ``wait_pick`` logic are not changed.
