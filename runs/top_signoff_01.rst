..
   ==========================================================================
   top_signoff_01.rst
   Whole sign-off runs of the routed top
   ==========================================================================

==========================================
top_signoff_01: whole sign-off of the top
==========================================

1 Runs
======

The sign-off command judged the routed top whole twice in this pass, on
the layouts of runs top_route_06 and top_route_09, each with the
partition's views and GDS of the same build, and wrote its figures to
runs/signoff.csv. The partition was judged again in the same build folder
(SIGNOFF PASS, figures equal to port_signoff_01), so that the top's levels
check has a run of its own for the partition's GDS. Each whole top run
took about an hour, most of it in drc and routing.

2 Verdicts
==========

The checks that did not pass are listed below. A check that failed only
on a pending row that nothing failed under any more is marked "row": its
own items all passed, and the row was removed.

=========== ============================ ============================
Check       top_route_06                 top_route_09
=========== ============================ ============================
slack       setup -182.9 ps at SS (213   setup -188.5 ps at SS (189
                                         endpoints); TT and FF met
            endpoints), -25.2 ps at TT
electrical  slew at 214 pins at SS,      slew at 175 pins at SS
            1 pin over capacitance,      (worst 928 ps at an ingress
            port buffers                 clock gate's SE pin), 1 pin
                                         over capacitance
lvs         159 shorts                   38 shorts
routing     4 of 34 items passed         4 of 7 items passed: 39
                                         shorts (37 on M6)
drc         3 of 12 items passed         3 of 7 items passed
levels      the partition's GDS had no   pass
            run of its own in this build
gatesim,    row                          pass
power, ir,
parasitics
record      row                          not applicable (row removed)
=========== ============================ ============================

On top_route_06 the sign-off passed 19 checks, among them clocks,
crossings, equiv, rtl, structure, gatesim, power and ir, which had not
run on the clean checkout's layout. Its ir check read VDD 1.63% and VSS
2.46% against 2.5%, worst at the descriptor queue macro. On
top_route_09 it read VDD 1.68% and VSS 2.46%.

Both runs' drc found 222 faults of M4.W.3 ('M4 vertical width may not be
an even integer multiple of its minimum width') at y = 127.10 um inside
partition P1's outline, and 1,138 of M6.W.2 ('Max. vertical width of M6:
640nm') on top_route_06 around the header store's gap; neither kind was
traced to its shapes in this pass.

On top_route_09 the sign-off passed 23 checks: all but exceptions,
routing, drc, lvs, slack and electrical. Hold is met at every corner in
both modes, and setup misses only at SS. The port buffer item of the
electrical check now passes. The mutant check caught 26 of 30 (86.7%) and
17 of 20 in the control logic. The sign-off's power estimate rose from
258.7 mW on top_route_06 to 429.5 mW; the cause was not traced.

The exceptions check failed on three exceptions whose reason it did not
find. The top's SDC files were edited while this run was under way (the
views switch of commit e90ccb3 moved their exceptions down by four
lines), and the check read the new files with the old line numbers. It
was run again alone on the same layout, with the result given below.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2861 s
   PASS  constrained  19 of 19 items passed, 2862 s
   PASS  sdc          25 of 25 items passed, 2863 s

With it, 24 of the sign-off's checks pass on top_route_09.

The drc check found, on top_route_09: 1,142 of M6.W.2 around the gap
between the bank rows and the header store, 672 of V6.S.1-2-3 and 43 of
M7.W.2 in the grid's via arrays at x = 356 um (the check's own hint: give
add_pdn_connect a wider -cut_pitch), and 156 of M4.W.3 at y = 127.10 um
inside partition P1's outline.

.. code-block:: text

   SIGNOFF FAIL igb_top (not signed off): 23 passed; failed: exceptions;
   open: routing, drc, lvs, slack, electrical; not applicable: frozen,
   antenna, rebuilt, faults, record

