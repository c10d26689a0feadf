..
   ==========================================================================
   mutants_01.rst
   The top's mutant draw by the locked testbench alone, and its survivor
   ==========================================================================

=================================================
mutants_01: the survivor of the top's mutant draw
=================================================

1 Runs
======

Two scratch runs of the sign-off's mutant check of the top, on commit
e8c3ab0, each in a clone of its own with its own output folder, and one run
of the project's survivor proof. The configuration of the scratch runs is
signoff/igb_top.toml of that commit without its [[extra_bench]] entry, so
that the locked testbench alone is judged, as at a release; the second run
also raises patience from 5 to 20. Neither configuration was committed.

============ ==================================================== =================================
Run          Command                                              End
============ ==================================================== =================================
mut_locked   ``signoff run ... -j 4 --only mutants``              SIGNOFF FAIL, mutants only,
                                                                  667 s
mut_p20      the same with patience 20                            stopped by hand once its proofs
                                                                  had been written
survivor     ``make survivor-proof``                              PASS, 38 s in all
============ ==================================================== =================================

2 The draw by the locked testbench
==================================

Run mut_locked: 30 mutants over all modules, 25 caught (83.3%, bar 85%),
0 proved equivalent, 3 set aside, so the item fails; 20 in control logic,
17 caught (85.0%, bar 70%). The draw is the same as in the ordinary runs
with the extra bench (top_signoff_03: 26 of 30, 17 of 20). The five
survivors of the draw over all modules are mutants 8, 13, 28, 29 and 31;
13 is the only one that the extra bench catches:

    13 rtl/common/igb_clock_gate.sv:20: u_port0.u_link.g_header[0].g_half[0].u_gate.scan_en
       stuck at 1 at pin SE of u_port1.u_fifo.g_ram[3].u_write_gate.u_icg

For mutant 13 the sign-off's proof that it changes no output ran under a
CPU limit of 20 s and left an empty log (no answer), and the analysis of
the kinds that it sets aside, under a limit of 43 s, printed "The network
is combinational" and "Output 0 of miter "spread" was asserted in frame 0":
a counter-example at once. The mutant therefore stays a survivor.

In run mut_p20 the command lines of the same proofs still carry CPU limits
of 20 s and 43 s, so patience does not reach them; the run was stopped at
that point, since the rest of it could only repeat mut_locked.

3 Survivor proof
================

``make survivor-proof`` on the RTL of e8c3ab0 (tests/survivor_proof;
*Project checks*, section 8) passed: the survivor copy was proved
equivalent to the rx FIFO as written (7 s), and the sideband copy was
shown not to be (23 s), each as awaited.

With the rx FIFO's macro write enable tied high in a copy outside the
checkout, the survivor copy came out not equivalent and the check failed.

4 Conclusion
============

Mutant 13 changes no output of the rx FIFO under any inputs, so no bench
that sees only the design's ports can catch it; by the sign-off's rule such
a mutant is replaced when its proof shows this, and here that proof did not
end within its limit on the whole top. The extra bench catches it and
counts in ordinary runs; at a release the locked bench alone counts and
the draw stays at 83.3%. The item is open at a release with a 'tool:'
reason (README, Closed and open).
