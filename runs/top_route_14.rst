..
   ==========================================================================
   top_route_14.rst
   Setup repair without buffers, and the grown partition outline
   ==========================================================================

============================================================
top_route_14: setup repair without buffers, pin access stop
============================================================

The top was laid out from its floorplan with the partition of run
port_route_03, the descriptor queue's denser straps and the repair after
the tree seeing the mode ports.

The tree stage's setup repair, which sizes every cell, this time inserted
32,412 buffers and sized 47,476 cells (25,631 of them down), against 201
buffers in top_route_10, 11 and 13. The routing stage's global route then
failed (GRT-0116) at the edges of pair 6's column, with up to 14 wires on a
gcell edge of one track. The repair's buffering has no bound that the
flow can set, so it now sizes cells and swaps their threshold voltage
alone (-skip_buffering): run again from the same stitched database, it
sized 23,682 cells, added no buffer, and left +55.4 ps at the tree stage.

Detailed routing then stopped at once: 70 pins of the mirrored partition
copies had no access point (DRT-0073), because the partition's outline
had grown (run port_route_03). The run ended there.
