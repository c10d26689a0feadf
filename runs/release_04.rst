..
   ==========================================================================
   release_04.rst
   Top release runs of releases 1.2 and 1.1, run again
   ==========================================================================

==============================================================
release_04: the top's release runs of releases 1.2 and 1.1
==============================================================

1 Release 1.2
=============

The top's ``signoff run --release`` of release 1.2, which the machine's
out-of-memory killer had stopped in release_03, was run again on the same
checkout (that of clean_signoff_05, pulled to 9baf645, whose changes since
55f70ad touch the power breakdown and the documents alone), with no other
sign-off run on the machine. It took 5,673 s at four threads, and the
machine's free memory never fell below 24.3 GB of 47 GB.

::

   FAIL  mutants      1 of 2 items passed, 5432 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
             equivalent, 3 set aside)
   SIGNOFF FAIL igb_top_eco (not signed off): 30 passed; failed: mutants;
     not applicable: antenna, rebuilt, faults

The report holds release true and nothing unrun. Every input hash in it
equals that of the top's ordinary run in clean_signoff_05, partition GDS
and views included, and every figure is the same but the mutant figure and
the simulator's time: setup +32.2 ps at SS, hold +4.8 ps at FF, 345.29 mW,
9,337.3 um2, 552.7 Gb/s. The control draw passed (17 of 20, 85.0%). With
the partition's release run of release_03 (SIGNOFF PASS, 30 passed), both
ECO configurations have now been run at a release.

2 Survivors at a release
========================

The design's bench alone leaves five of the thirty alive. They are the
same mutants as the survivors of release 1.1's release run (release_02),
with release 1.1's number 13 drawn as 14.

====== ================================================= ======================================
Number Mutant                                            Why no port of the top shows it
====== ================================================= ======================================
8      ``u_port3.u_frame.byte_mask[128]`` stuck at 1     the egress masks the last cell again
14     test pin of ``u_port1.u_fifo.g_ram[3]``'s write   the gate's enable is its SRAM's own
       gate stuck at 1                                   write enable
28     FCS bit in the status of a cut frame              the top discards a cut frame
29     ``link_rsv`` stuck at 1 in ``g_ingress[2]``       a body beat always follows its
                                                         reservation
31     ``entry_last`` stuck at 0 in ``u_port2.u_link``   the top reads ``lnk_last`` only on
                                                         header beats
====== ================================================= ======================================

Mutant 14 is caught in the ordinary run by the extra bench, whose checks
are bound into every clock gate, and ``make survivor-proof`` proves on the
rx FIFO that it changes no output under any inputs (*Project checks*,
section 8). The FIFO's sources are outside the ECO's patch, which changes
``igb_port_frame`` and ``igb_admission`` alone, and the proof passed on this
checkout (EQUIVALENT in 6 s, its bad copy NOT-EQUIVALENT in 25 s). The
other four were each made by hand and run through the twelve runs, with
the egress flits those of the unchanged design cycle for cycle (patched
tb/README.rst, section 3.3); that is simulation, not a proof.

The sign-off's own proof, which would replace an equivalent mutant, ran on
each of the five under a CPU limit of 20 s and wrote no verdict
(``mutants/proofs``). Its set-aside rule did not take 14: the analysis
reported a difference in the first frame (``spread14.log``), as the
mutant raises the test pin itself while scan_en is held at 0. A replaced mutant is drawn
again, so with 14 replaced the verdict would rest on the new draw, which
no run shows. The item stays pending with a reason starting 'tool:', as
release 1.1's does.

Release_03 and the README had given four survivors at a release, leaving
out 14, which the extra bench catches in the ordinary run.

3 Release 1.1
=============

Release 1.1's pending row for the top's mutant draw, whose reason starts
'tool:', was tried again: ``signoff run signoff/igb_top.toml --release`` on
a fresh clone of e8c3ab0, over the build of clean_signoff_04 and
release_02, after the run of section 1 and beside ``make ci`` (section 4).
It took 6,027 s at four threads.

::

   FAIL  mutants      1 of 2 items passed, 5161 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
             equivalent, 3 set aside)
   SIGNOFF FAIL igb_top (not signed off): 29 passed; failed: mutants;
     not applicable: frozen, antenna, rebuilt, faults

The survivors are those of release_02 (8, 13, 28, 29 and 31), survivor
13's proof again ran under a CPU limit of 20 s and wrote no verdict, and
its set-aside analysis again reported a difference in the first frame.
Every input hash equals that of the top's run in clean_signoff_04, and
every figure but the mutant figure and the simulator's time is the same.
The row stands as it was.

4 CI
====

``make ci`` through ``.ci/run`` on a fresh clone of 4d0971a, with an empty
HOME, passed its 10 steps in 1,283 s, beside the run of section 3. The
sign-off's lock, design and bench checks (signoff-ci) took 878 s of it.
