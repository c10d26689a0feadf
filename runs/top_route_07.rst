..
   ==========================================================================
   top_route_07.rst
   Routed repair without its slew step (trial)
   ==========================================================================

=================================================
top_route_07: routed repair without the slew step
=================================================

1 Trial
=======

In top_route_06 the ECO's routed repair planned 14,785 repeaters for slew
and setup, its route was left with 154,122 violations, and the round was
taken back. This trial ran the ECO and final stages again on the routed
database of top_route_06, with the routed repair told to leave slew and
capacitance alone, so that a round of setup repair alone could be routed.

2 Result
========

The stages up to the routed repair repeated top_route_06 exactly (442 and
457 markers, setup -199.5 ps after the hold repair). The routed repair
then made no round at all:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -199.493, total -14259.437, hold slack 9.855, pins at or over limits 38675.
   [INFO RCX-0970] The rounds end short of the target (setup), since setup is too far from its target for new wires to pay.

The final figures equal those of top_route_06 (setup -199.5 ps, TNS
-14,269.8 ps). The change was not kept: a setup miss of 22% of the period
is beyond what repair on the routed layout attempts, and the remaining
setup must come from the placement, the clock tree or the logic.
