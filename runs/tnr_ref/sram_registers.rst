SRAM pin registers in the channels
==================================

The placement that the partition's flow first produced left the 70 um
channels between the SRAM pairs almost empty. The read data, write data,
address and enable registers of every bank sat in the logic band instead,
pulled there by their fan-out. Bank 0, whose pins face the north channel at
y = 830.7 um, had its read registers at y = 548 to 609 um (median 593 um).
The read data then crossed about 450 um of wire after the SRAM, as this path
from the first clock tree shows (slow corner, placement estimates)::

     1    0.02    0.11    5.62    6.38 ^ g_bank[0].u_sram.u_macro/B_DOUT[21]
     1    0.09    0.59    0.52    6.90 ^ max_cap6432/X (sg13g2_buf_1)
                  0.60    0.05    6.95 ^ u_read.g_bank[0].data[21]$_DFF_P_/D
                         -0.50    8.28   library setup time
                                  1.32   slack (MET)

The slack looked healthy only because the tree clocked the SRAM 0.88 ns
ahead of that register, which the specification does not allow (see
``clock_skew.rst``). The slow edge at D also costs 0.5 ns of setup time.

Fix
---

The floorplan now finds, for each bank, every flip-flop on a signal net of
its SRAM (77 a bank) and fences them into the half of the channel in front of
the pins during global placement::

    [INFO FLW-0805] Fenced 77 registers of bank 0 in front of its SRAM pins.

Failed first try
----------------

The fences were first kept to the end of the flow. A fence keeps every other
cell out, so the tree builder and the repairs placed their buffers behind the
SRAMs, in the logic band, and reached the channel the long way round::

    net clknet_leaf_39_clk
       clkbuf_leaf_39_clk/X  380.069 364.947 DRIVER
       g_bank\[3\].u_sram.u_macro/A_CLK  370.905 140.62

The SRAM clock pins saw 0.47 ns edges at the slow corner, and the largest
clock slew at a register was 357 ps. The fences are
therefore released right after global placement, once the scan chains are
stitched, and the registers stay where they were placed.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Read registers of bank 0 (y, um)
     - Setup slack at placement, slow (ns)
     - Largest clock slew after the tree, slow (ps)
   * - First placement
     - 548 to 609
     - 0.24
     - 100
   * - Fences kept to the end
     - inside the fence, 795.7 to 830.7
     - 1.03
     - 357
   * - Fences released after global placement
     - 793.8 to 816.5 in the final layout
     - 1.03
     - 99

Setup at placement is timed with ideal clocks. The final routed slack is in
``signoff.rst``.
