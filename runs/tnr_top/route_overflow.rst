Global route overflow of the top
================================

The first global route of the top, with the layer reserves handed over
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) and diodes at the partition
pins, ended with::

    [INFO GRT-9010] 1882 gcell edges exceed the adjusted capacity by 4528 tracks; all have free tracks.
    Metal3          247109         97017           39.26%             6 /  0 / 3467
    Metal5          440527        113352           25.73%             1 /  0 / 676
    [INFO GRT-9011] Tightest area (820.8, 964.8) (849.6, 993.6) um: 114% of what detailed routing can fill

Of the 1,277 gcells in the congestion report, 969 lay in the west channel,
where the 151 vector and APB wires run 1,050 um on Metal3 and Metal5
between the partitions. The partitions' abstracts block every layer up to
TopMetal1, so those wires have no other way. The other 300 were vertical,
at both port edges of the spine near the centre band.

Causes and fixes
----------------

1. The reserves of Metal3 and Metal5 held back half and a sixth of the
   channel, which holds no cells. The west channel also takes Metal1 now,
   which the routing layers open only outside the spine. With that, the
   tightest area fell from 116% to 96%.
2. The first TopMetal1 strap stood on the spine's west edge (centred at
   x = 1,044.84 um, 1.3 um inside it), and the last one in the east gap.
   Their stacked vias down to Metal1, one in every row, stood in the Metal3
   and Metal5 tracks that enter the partition pins, 0.84 um apart. The
   straps are now centred in the spine, 21.72 um clear of either edge, as
   the written DEF shows.
3. The nets that the upper and lower partitions share (fill data,
   configuration, pixel) run up and down the gap between the port edge and
   the spine's rows, from one partition's pins to the other's. At 10 um that
   gap gave Metal2 too few tracks. It is 20 um now, which widens the die by
   20 um.
4. With 0.5 on Metal3 the first gcells inside the spine overflowed at both
   port edges, wherever the reserve began, because the entries to the
   partition pins stay on Metal3 across it. The reserves are now 0.3 on
   Metal2 and Metal3 and 0.1 above, against the kit platform's 0.05 on
   every layer.

A partial placement blockage (40%) at the mouths of the port edges was
tried and dropped: it pushed cells to either side, and the overflow rose
from 39 to 80 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Reserves M2 / M3 / above
     - Overflow (tracks on edges)
     - Edges short of tracks
   * - As handed over
     - 0.65 / 0.5 / 0.15
     - 4,528 on 1,882
     - 0
   * - Channels at full capacity, straps moved
     - 0.65 / 0.5 in the rows / 0.15
     - 260 on 196
     - 0
   * - Metal1 in the channels
     - 0.45 / 0.3 / 0.15
     - 39 on 37
     - 0
   * - Lower reserves
     - 0.35 / 0.3 / 0.1
     - 18 on 18
     - 0
   * - 20 um gaps
     - 0.35 / 0.3 / 0.1
     - 11 on 11
     - 0
   * - Final flow
     - 0.3 / 0.3 / 0.1
     - 7 to 16, by run
     - 0

What is left
------------

Between 7 and 16 gcell edges stay over their reserve by one or two tracks
each, at the west mouth and at the four corners where the channels meet the
gaps. Every one of them still has free tracks. The detailed router closed
each layout that followed, with no violation and no antenna left::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The top's make target therefore stops only on a global route that leaves an
edge short of tracks, and prints the rest. The clean fix is in the
partition: its shared inputs sit 102 to 324 um from the corner of its port
edge, behind the result and pixel pins, so each of them runs 250 to 690 um
up and down the gap. Ordered next to the corner, they would run 45 to 260 um.
