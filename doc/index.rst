===========
Jaconet-TNR
===========

Jaconet-TNR is a temporal noise reducer for 1080p60 video in IHP SG13G2 at
137 MHz. It filters each 16x16 block of the current frame against four past
frames in four placements of one reference partition, around a spine that
holds the top level.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
