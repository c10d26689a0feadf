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
and ``build/igb_top/place/igb_top.png``) with ImageMagick. The partition's
is of the signed-off layout of run port_signoff_01, and the top's of the
placement of run top_place_04.
