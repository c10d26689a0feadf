..
   ==========================================================================
   release_1.0.rst
   Release note of Guingamp-IGB 1.0
   ==========================================================================

==========================
Guingamp-IGB release 1.0
==========================

1 What is released
==================

Release 1.0 is commit 1a5f860. A fresh clone of it builds both levels,
igb_port and igb_top, from RTL to GDS with ``make signoff``, which also
judges both with the sign-off command and runs the project's own checks;
``make handoff`` then gathers the hand-off set of each level (*Integration
notes*, section 2). The layouts are those of runs port_route_04 and
top_route_15: the DEF files built from the clone were byte-equal to them.

2 Verdicts
==========

=================================== ======================== ========================
Run                                 igb_port                 igb_top
=================================== ======================== ========================
``make signoff``, fresh clone       SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
(run clean_signoff_03)
``signoff run --release`` on the    SIGNOFF PASS, 29 passed  SIGNOFF PASS, 30 passed
same checkout (run release_01)
Own checks in ``make signoff``      9 of 9 passed
=================================== ======================== ========================

In all four runs the checks frozen, antenna (ASAP7 has no
antenna rules), rebuilt and faults were not applicable, since the
configurations freeze nothing and list no rebuilt view and no fault; at
the partition the levels check too, since it holds no hardened block. The
pending list is empty.

3 Hand-off
==========

``make handoff`` ran on the same checkout after the release runs and wrote
the GDS, LEF, Liberty models at SS, TT and FF, SPEF, netlist and the SDC of
both modes of each level, with the source SDC beside each. Its checks
passed: the partition's Liberty models against flat timing at every
partition pin (within 2.1 ps, margin 12 ps), and the partition's abstract
against its GDS (*Integration notes*, sections 12.1 and 12.2). The top's
abstract against its GDS and each level's hand-off SDC against its source
(section 12.3, ``make check-sdc``, added after the release commit) were run
by hand on the same set and passed (run release_01).

4 Figures
=========

The main figures of both levels are in the README's table of targets and
results, each with its run; the skew schedule and the hold-buffer shares
are in the generated tables of their own (*Guingamp-IGB skew schedule*,
*Guingamp-IGB hold buffer area*), written by the same ``make signoff``.

5 Known limits
==============

The known limits are those of the *Integration notes*, section 13, and the
open items of the README: the cell total of about 154,200 against about
116,000, thin hold margins at FF (+4.4 ps at the top, +4.7 ps in the
partition), the typical-only SRAM views, the sign-off's power estimate,
which adds the requirements' assumed SRAM powers to the SRAMs' own Liberty
power, the drc sample of windows, and the top's constraint audit, which
needs patience 5.

6 Later commits
===============

Commits after 1a5f860 add records (runs/), this note, the README's
figures, ``make check-sdc`` (scripts/sdc_vs_source.tcl), which compares
each hand-off SDC with its source and which ``make handoff`` runs from
commit 5e2bd97 on, and a sixth part of the four-state reset check, on the
routed top's netlist, which ``make signoff`` runs among its own checks from
the commit that adds it on; it passed on the release's layout (*Project
checks*, section 1). None of them changes the RTL, the constraints, the
layout flow or the sign-off configurations, so the release's layouts and
sign-off verdicts stand for them too.
