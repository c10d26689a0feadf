..
   ==========================================================================
   drc_review_01.rst
   Further drc samples of the release layouts
   ==========================================================================

==============================================
drc_review_01: other drc draws of release 1.0
==============================================

1 Runs
======

The sign-off's drc judges a sample of windows: 215 of the top's 1,073 and
36 of the partition's 98 in each run. To judge more of the release
layouts, the drc check alone was run again with other draws on the
checkout of runs clean_signoff_03 and release_01 (commit 1a5f860, layouts
port_route_04 and top_route_15):

::

   signoff run signoff/igb_top.toml  --only drc --seed S -j 3 --out build/signoff_review/top_drc_seedS   (S = 1, 2, 3)
   signoff run signoff/igb_port.toml --only drc --seed S -j 1 --out build/signoff_review/port_drc_seedS  (S = 1, 2)

A run with --only is no sign-off (SIGNOFF PARTIAL); the draws review the
layouts that the whole runs signed off.

2 Results
=========

========= ======== ======= ======== ========== ================= ========
Level     Draw     Windows Rules    Judged     Stock-rule        Time
                                    markers    markers, not
                                               judged
========= ======== ======= ======== ========== ================= ========
igb_top   default  215     258      0          163,834           4,057 s
igb_top   seed 1   215     258      0          155,296           2,287 s
igb_top   seed 2   215     258      0          153,857           2,266 s
igb_top   seed 3   215     258      0          154,451           2,222 s
igb_port  default  36      258      0          30,811            891 s
igb_port  seed 1   36      258      0          30,647            1,406 s
igb_port  seed 2   36      258      0          31,933            1,423 s
========= ======== ======= ======== ========== ================= ========

The default draws are those of the whole runs (release_01; the same in
clean_signoff_03). In every draw the GDS held every wire, via and pin of
the database and no cell differed. The stock-rule marker counts differ
from draw to draw, so the samples differ; how far they overlap was not
counted, so the windows judged at least once lie between 215 and 860 of
the top's 1,073 and between 36 and 98 of the partition's 98.

3 Result
========

No judged marker in any of the seven draws. The drc figure of the release
stays that of its whole runs; these draws widen the part of the layouts
that the deck has seen, without covering it all.
