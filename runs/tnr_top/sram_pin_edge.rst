Detailed route at the north SRAM's pin edge
===========================================

Once the channel had been narrowed to 39.90 um, three layouts in a row
ended detailed routing with the same three faults, all on the first Metal2
track beside the north SRAM's pin edge (x = 1,418.64 um)::

    Violations left: 3 Metal Spacing on Metal2.
      1 at ( 1418.78 1171.48 ) - ( 1418.98 1171.60 ): more nets than tracks
      1 at ( 1418.78 1497.44 ) - ( 1418.98 1497.62 ): more nets than tracks
      1 at ( 1418.78 1744.16 ) - ( 1418.98 1744.47 ): more nets than tracks

Each pair was two neighbouring SRAM pins, a tied BIST input and a data or
address input behind a hold buffer, for example ``A_BIST_DIN[1]`` and
``A_DIN[1]``. The SRAM's Metal2 pins stand 0.51 um apart. The 10 um halo in
front of them is also the way for every wire that runs along the SRAM strip,
and the picture of the routed layout showed about 25 vertical wires in it,
with the tie cells, hold buffers and read registers packed at its edge.
The three layouts before had routed clean with the same SRAM places, so the
pin edge had been close to its limit all along.

Tries
-----

* The clock trunk moved 40 um east of the centre line, and the SRAM clock
  taps and their delay chains 30 um out from the pins, towards the hub: the
  same three faults stayed.
* A second call of the router after the antenna repair (``route.tcl``),
  which goes on from the wires of the first: the same three faults stayed.
* A placement keep-out 10 um wide in front of the halo on each SRAM's pin
  side, so that cells stand 20 um from the pins: the router closed the
  layout, the first call in its fourth round.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Antenna nets left
     - Setup slack after routing, slow (ns)
   * - Channel 39.90 um
     - 3
     - 0
     - 0.09
   * - Trunk and taps moved
     - 3
     - 1
     - not timed, the stage stopped
   * - Second router call
     - 3
     - 1
     - not timed, the stage stopped
   * - Keep-out in front of the pins
     - 0
     - 0
     - 0.20

The keep-out takes 14,060 um2 from the spine's rows, which raises the
spine's utilization at global placement from 55.8% to 56.4%. The make
target of the route stage now stops on any violation that the router
leaves. The second router call stays in the flow, since it costs little on
a clean layout.
