..
   ==========================================================================
   port_signoff_02.rst
   Whole sign-off run of the partition in its frozen outline
   ==========================================================================

=================================================
port_signoff_02: sign-off of port_route_04
=================================================

The sign-off command judged the partition of run port_route_04 whole, as
the first level of ``make signoff`` on a fresh clone of commit 22c18e2
(run clean_signoff_02).

It passed 28 checks and failed one: record, whose setup figure (+23.5 ps)
lay 18.4 ps from the +41.9 ps of the earlier layout in runs/signoff.csv,
against 2% of the period (17.8 ps). The layout had changed (the frozen
outline and the whole drop count crossing), so the slack check was run
again alone on the same layout with ``--record``; it passed and wrote the
new setup and hold figures to runs/signoff.csv. The other figures lay
within 2% of the file's. The whole run was then repeated on the same
layout in the working checkout of commit 15404e2, with the new record:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS igb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures read by the sign-off on this layout:

============================= ==================================================
Figure                        Value
============================= ==================================================
setup at SS                   +23.5 ps, u_regs.bytes[0] to u_regs.bytes[22]
hold at FF, func              +4.7 ps, scan_in[1] to a FIFO side register's SI
hold at FF, shift             +7.3 ps, scan_in[11] to u_read.beat_data[208]
slew at SS                    200.7 ps worst, against 320
static IR drop                VDD 0.403%, VSS 0.442%, against 0.5%
power                         42.48 mW on the workload run, func, TT
coverage                      99.7% lines, 99.4% branches
mutants                       27 of 30 (90%), control 17 of 20 (85%)
drc                           258 rules, every judged rule clean
die area                      8,538.6 um2 against the 8,539 um2 goal
============================= ==================================================

The partition's hold at FF is 4.7 ps, from a scan input that the top
drives through its own chain. Flat timing across the hierarchy on run
top_route_15 met hold at FF by +5.1 ps over the registers of both levels,
so no path through the partition missed there.
