..
   ==========================================================================
   README.rst
   Generated layout pictures
   ==========================================================================

==============
Layout images
==============

The pictures in this folder are generated. ``make doc-images`` reduces the
layout pictures that the flow draws (``build/igb_port/final/igb_port.png``
and ``build/igb_top/final/igb_top.png``, the latter by ``make picture-top
TOP_PICTURE_FROM=build/igb_top/final/igb_top.def``) with ImageMagick. The
partition's is of the signed-off layout of run port_signoff_01, and the
top's of the routed layout of run top_route_09.
