..
   ==========================================================================
   top_relayout_02.rst
   The new top rebuilt with the via resistance and the two pin fixes
   ==========================================================================

===================================================================
top_relayout_02: the new top with its routed limits read as signed
===================================================================

1 Cause
=======

The sign-off of run 12 of top_relayout_01 (run relayout_signoff_01) failed
on two pins that the flow read within their limits:

- rebuffer4308/A at 320.2 ps of slew against the libraries' 320 ps at SS,
  in both modes;
- the clock pin of g_ingress[1].u_ingress.header_beat0[207] at 60.008 ps
  against 60 ps at TT.

The sign-off's extraction gives each cut layer of the kit a resistance
(17.2 ohm a cut for V1 to V3, down to 6.3 ohm for V8), the values
that the kit's estimate file sets for its vias. The technology LEF gives
the cut layers none, so the flow's own extraction of the routed stages
left the vias out. Read on the sign-off's SPEF in a scratch session, the
data pin came to 319.9 ps at SS, and the earlier trial of a 316 ps repair
target on the flow's extraction left it at 320.2 ps in the sign-off.

The clock pin is a flop that stood 41.9 um from its leaf buffer
(clkbuf_leaf_17 of the beat 0 gate of ingress 1, a BUFx6f driving three
flops through 19 fF of wire), from the tree stage's database on. Read on
the sign-off's SPEF it was 60.07 ps at TT and 71.4 ps at SS, and the next
flop clock pin was under 50 ps at TT. The clock inputs of the gates and of
the macro branch read up to 73.7 ps at TT there, and the sign-off's item,
which counts 12,467 pins, flagged none of them.

2 Changes
=========

Commits e2068a1 and 219d58e change the top flow; each change is switched
on by flow/relayout/settings.tcl alone, so that release 1.4's top flow
keeps its defaults.

- The routed stages (ECO, shift, final, spare, views) give each cut layer
  the kit's via resistance from its estimate file before they extract
  (``extract_cut_resistance``, flow/common/rc.tcl).
- The routed limit repair of the ECO and shift stages works to a slew
  target below the libraries' 320 ps (``limit_slew_target``): 315 ps in
  pass A, 305 ps in pass B.
- At the start of the ECO stage a flop clock pin over 65 ps at SS
  (``clock_sink_slew_limit``) is moved to the nearest leaf of its own tree
  when that leaf's buffer stands at most seven tenths as far, ahead of the
  hold repair, which then sees the new latency.

3 Passes
========

Pass A (commit e2068a1, 315 ps): ``make relayout-top relayout-spare-top
relayout-gds-top`` in the working checkout rebuilt the top from synthesis
in 14 minutes 22 seconds at five threads. The chain ran twice, since the
settings file was edited (a comment) while the first pass ran; both passes
wrote the same final reports, byte for byte. The ECO stage moved the one
flop, at 75.0 ps of clock slew on the extraction with vias, from its leaf
(41.6 um) to clkbuf_leaf_18 of the same gate (22.5 um). The limit repair
changed 42 cells in the ECO stage and 5 in the shift stage.

The top's sign-off on pass A (``--record``, stopped after its electrical
item) read rebuffer4308/A at 320.2 ps at SS again, in both modes. That pin
is the input of a CKINVDCx20 that an INVx1 drives over 37 um. The flow read
it at 310.7 ps with the via values. The sign-off's SPEF gives its net
9.54 fF of wire against the flow's 9.03 fF, and the same flow session gave
9.03 fF on the layout that the sign-off itself exported, so the two
extractions differ by tool and not by layout. Over the pins above 240 ps at
SS, most read lower at sign-off (down to 41.9 ps lower), and the highest
read 9.2 ps higher (this pin; then 8.2 ps and 5.6 ps on two other long
nets). Pass B therefore repairs to 305 ps.

Pass B (commit 219d58e, 305 ps) rebuilt the top into a folder of its own
in 8 minutes 2 seconds. The ECO stage moved the same flop to the same
leaf, and the limit repair changed 62 cells in the ECO stage and 5 in the
shift stage; each stage left no route marker. Its folder then became
build/relayout.

============================= ============== ============== ==============
Figure, flow's extraction     Run 12 of      Pass A         Pass B
                              top_relayout_01
============================= ============== ============== ==============
setup at SS, final            +36.1 ps       +35.9 ps       +36.2 ps
hold at FF, final             +5.3 ps        +5.3 ps        +5.3 ps
cells, final                  59,039         59,079         59,085
cell area, final              9,393.6 um2    9,396.4 um2    9,397.1 um2
hold buffers                  5,084          5,121          5,127
setup at SS, with spares      +36.1 ps       +35.9 ps       +36.2 ps
hold at FF, with spares       +4.3 ps        +4.0 ps        +4.3 ps
cells, with spares            59,932         59,972         59,978
cell area, with spares        9,489.5 um2    9,492.2 um2    9,493.0 um2
pins over a limit             0              0              0
============================= ============== ============== ==============

A scratch session in the sign-off's own timer, extracting the spare'd DEF
with the sign-off's cut values, gave rebuffer4308/A at 320.18 ps on pass
A, as the sign-off did. On pass B the same session gave a worst slew of
297.3 ps at SS (rebuffer4004/A) and a worst flop clock pin of 57.8 ps at
SS and 42.3 ps at TT (spare_03_flop0). That session was not the sign-off,
whose figures are in run relayout_signoff_02.

Pass B meets the area goal of 9,500 um2 by 7.0 um2 only.
