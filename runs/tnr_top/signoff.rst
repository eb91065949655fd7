Sign-off of the top
===================

This record describes a Release 1.0 run, on the 750 um spine and the
Release 1.0 netlist, and its figures are that layout's. The sign-off runs
of the later releases, on their own layouts, are in the release record
beside this folder, under each release's heading, and the README gives
their figures.

The final layout (commit 1d056a6) went through the whole sign-off run,
``signoff run signoff/tnr_top.toml --record``, in 53 minutes, most of it in
the DRC deck. It ended::

    SIGNOFF FAIL tnr_top (not signed off): 27 passed; failed: antenna, lvs, levels

Two of the failures were the partition's hand-off: its views held a copy of
its final GDS written before the GDS that its own sign-off judged, and the
two differed only in time stamps. A clean rebuild of both levels, in which
the partition's sign-off judges the GDS of its views, closed them. The third
is one antenna ratio of 207.31 against 200, which stands in
``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Setup slack, ``func`` slow / typical / fast (ns)
     - at least 0
     - 0.276 / 1.770 / 2.363
   * - Hold slack, ``func`` slow / typical / fast (ns)
     - at least 0
     - 0.298 / 0.137 / 0.049
   * - Setup slack, ``shift`` slow / fast (ns)
     - at least 0
     - 23.654 / 26.241
   * - Hold slack, ``shift`` slow / fast (ns)
     - at least 0
     - 0.298 / 0.049
   * - Top's own clock latency and skew (ns)
     -
     - 2.26 and 0.23
   * - Port skew (ns)
     - 0.5
     - 0.096
   * - Static IR drop, worst rail (%)
     - 1.5
     - 0.17 (2.06 mV)
   * - Power, workload at the typical corner (mW)
     -
     - 69.1
   * - Router violations, DRC markers
     - 0
     - 0, 0
   * - Cell area without fill (um2)
     -
     - 776,324

Sign-off times the partitions by their Liberty views. Flat timing of both
levels (``make flat-timing CHECK_STAGE=routed``, on the flow's extraction)
gave a worst setup slack of 0.202 ns at the slow corner and a worst hold
slack of 0.028 ns at the fast corner in both modes, 1.480 ns and 0.139 ns
across the partition boundaries. The flat clock report is in
``clock_structure.rst``: insertion 2.362 ns and skew 0.259 ns over all
19,525 flip-flop and SRAM clock pins of the die, hold buffers 2.35% of the
cell area.

Fixed on the way
----------------

The first whole run, on the layout before the channel was narrowed, failed
on these, now fixed:

* ``structure``: ``apb_paddr[1:0]`` are unread, since the registers sit at
  word addresses. They are listed under ``[[allow]]`` with that reason, as
  are the constant write address and length bits.
* ``parasitics``: 24 hand-made clock nets had their buffers' names, and the
  extraction lost them (``clock_structure.rst``).
* ``electrical``: ``scan_in[18]`` had no port buffer, since the RTL leaves
  it unread until the chains are stitched, and ``scan_in[19]`` lost its
  buffer to timing repair. The stitching now adds one where none is, and
  keeps both kinds from repair.
* ``drc``: the main deck and five of the six tiles of the extra rules passed
  with no marker, and the sixth was still reading the layout when its time
  ran out after 100 minutes. The final run left the extra rules out, and its
  main deck passed in 30 minutes. The configuration holds the top to the
  extra rules again, since the clean rebuild ran their six tiles in about
  ten minutes each.

``gatesim`` and ``rtl`` failed in that run on causes in the bench and the
RTL, and passed in the final one.

What was not checked
--------------------

* The antenna ratio above rests on the two checkers' readings. The kit's
  antenna deck, changed so that a diode counts only where a lower metal
  joins it, found no marker on the final GDS in 14 minutes, nor on the
  layout before it.
* The partitions' clock latency comes from their own record at the slow
  corner. The top was balanced against it at placement and not again after
  routing.
