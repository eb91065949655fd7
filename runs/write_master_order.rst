Write order and reset-safe latency checks
=========================================

Release 5.2 mends two faults of the RTL and lays both products out again
from the mended RTL. The write master could hang against a legal AXI4
slave, and the partition's latency assertions could fire after a legal
reset. The partitions' layouts are unchanged, and both tops have new
layouts. One change to the ECO stage of the layout flow closes a router
knot that the square top's new layout left.

The write master
----------------

AMBA AXI4, "Dependencies between channel handshake signals", forbids a
master to wait for ``AWREADY`` before it asserts ``WVALID``, and allows a
slave to wait for ``WVALID`` before it asserts ``AWREADY``. In
``rtl/filter_write.sv`` a data credit was counted only at the address
handshake, and a beat was loaded only with a credit, so ``wr_wvalid`` never
rose before ``wr_awready``. Against a slave that waits for the data, the
block held ``wr_awvalid`` high with the first row's address and never sent
a beat, so ``FRAME_DONE`` never set.

The credit is now counted when a burst's address is loaded onto the
address channel. The first beat can then follow one cycle after the
address first appears, whether or not it has been taken. ``STOP`` loads no
new burst, and a burst already on the channel still gets all of its data.
``STATUS.IDLE`` still needs no address valid and no burst in flight.

``make write-order`` runs the top against a write slave that raises
``wr_awready`` only in a cycle after one with ``wr_wvalid`` high. One run
waits for any beat and the other for the burst's last beat. Each runs a
2 x 1 frame and a 4 x 2 frame with rows split at beats 254 and 255 of a
4 KB page and a ``STOP`` in mid-frame. Every byte is checked against the
model and must be written exactly once. The bench also fails a beat with no
burst address valid or taken, and a first beat in the cycle its address
first appears. The bad case ``tests/cases/write_order_bad`` restores the
old credit count in a copy of the RTL, and both runs then end on the
watchdog::

    write_order_tb: watchdog: frame 0 not done after 20000 cycles, wr_awvalid 1 wr_awready 0 wr_wvalid 0, 1 bursts listed, 0 bytes written

With the mend both runs pass (under 1 s each). In the run that waits for
the last beat, all 384 beats of the second frame came before their address
handshake.

The partition's latency checks
------------------------------

``rtl/tnr_ref.sv`` asserts that each ``pix_start`` gives a result
``REF_LATENCY`` cycles of the gated pixel clock later, and that a result
starts only then. The properties used ``$past(pix_start, REF_LATENCY)`` and
were disabled only while the reset was low. A reset within
``REF_LATENCY`` cycles of a ``pix_start`` drops the block, yet after the
release ``$past`` still returned that ``pix_start``, and the first
property failed. The top's reset delay hides this outside test mode. It is
bypassed in test mode, and a partition placed elsewhere has none.

Both properties now check only once the reset has been high at each of the
last ``REF_LATENCY`` edges of the pixel clock, which also runs in reset.
The design's synthesis refuses an assertion whose action writes a
variable, and the testbench's simulator supports neither repetition nor
``##`` in a property. So the window is built from sampled values alone,
and the RTL gains no register. Windows of 1 to 64 edges are built by
doubling, and a window of the largest power of two not above
``REF_LATENCY`` with a copy shifted back by the rest covers it exactly. A
probe of the window against a counter in the testbench agreed at
``REF_LATENCY`` 15, 16, 17, 32, 33, 48, 64 and 127 over 3,000 cycles of
random resets in both simulators, and it failed with the shift one edge
short. The probe is not kept in the repository. The other assertions of
the RTL look back at most one cycle, which ``disable iff`` covers.

``make ref-reset-sweep`` resets the partition alone with a one-cycle
``rst_n`` in each cycle 0 to 33 of a block, and with resets of 2, 3 and 8
cycles at distances 0, 16 and 33. That is 43 resets and 131 blocks checked
against the model, through the reset synchronizer in one run and bypassed
in the other. ``make top-reset-sweep`` resets the top in test mode, both
clocks at 40 ns, in each cycle 0 to 33 of a partition's block, for one
``clk`` period in one run and for eight in the other. After each reset it
programs the top again and checks a frame against the model, 69 frames in
all. With the old checks restored (``tests/cases/ref_reset_sweep_bad`` and
``tests/cases/top_reset_sweep_bad``) every run fails on the first property
while the benches' own checks pass: 38 failures through the synchronizer
and 39 bypassed in the partition, and 128 and 100 at the top (32 distances
in four partitions with one-period resets). With the mend all runs pass.

Layouts
-------

The partitions' synthesized netlists equal Release 5.1's, since the
assertions do not reach synthesis, and their final DEFs and netlists equal
Release 5.1's byte for byte (``tnr_ref`` 5b0b4710, ``tnr_ref_square``
7662e936, the first digits of each final DEF's SHA-256). Both tops were
laid out again. The standard top routed with no violation. The square top's
detailed route left one Metal2 spacing violation beside the current-block
SRAM ``u_fetch.u_current0.u_macro``, at its pins ``A_DIN[16]``,
``A_BIST_DIN[16]`` and ``B_BIST_DIN[16]``, 0.51 um apart::

    violation type: Metal Spacing
        srcs: net:net65 net:net12188
        bbox = (1144.7000, 1752.8900) - (1144.9000, 1752.9800) on Layer Metal2
    eco: clearing round 6 routes 3 nets at router violations again: net12188 net155 net65
    eco:   router violations 1 before, 1 after

All three nets left their pins on the one vertical Metal2 track beside the
macro and jogged there to their Metal1 tracks, so two of the jogs always
came within spacing. The ECO's six clearing rounds, each with its own
router seed, put the knot back in place. On the failed database, routing
the three nets again with 7 to 37 nets around the knot cleared, with
off-track spreading, or with vias kept inside the pins from Metal2 to
Metal3 each left one violation. Routed first, the three nets closed it. In
the ECO, with timing loaded, first nets are routed by slack, and the knot
stayed through all six rounds again. Three ECO runs on the routed database
then closed it in the first round: first nets without timing, vias kept
inside the pins from Metal1 to Metal2, and both. The ECO's clearing rounds
now route the cleared nets first and without timing, which changes only
their own route. The square top's ECO log now ends::

    eco: clearing round 1 routes 3 nets at router violations again: net12188 net155 net65
    eco:   router violations 1 before, 0 after
    eco:   wiring faults  1 before, 0 after
    eco:   setup at slow  0.203 ns before, 0.203 ns after
    eco:   hold at fast   0.037 ns before, 0.037 ns after
    eco:   antennas       1 violations before, 0 after, 0 diodes added

The other three levels run no clearing round, so the change leaves them as
they were.

Sign-off runs (``signoff run signoff/LEVEL.toml --record``) on the build of
commit b21a177, before and after. Slack in ns, setup at the slow corner,
hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tnr_top`` 5.1
     - ``tnr_top`` 5.2
     - ``tnr_top_square`` 5.1
     - ``tnr_top_square`` 5.2
   * - Setup, 6.667 ns
     - +0.163
     - +0.303
     - +0.108
     - +0.186
   * - Hold
     - +0.068
     - +0.070
     - +0.038
     - +0.073
   * - Cells after synthesis
     - 20,731
     - 20,774
     - 20,731
     - 20,774
   * - Cell area (um2)
     - 606,412
     - 608,446
     - 608,102
     - 611,231
   * - Wire (um)
     - 2,583,920
     - 2,540,497
     - 2,636,330
     - 2,606,208
   * - Power on the workload, 150 MHz (mW)
     - 191.25
     - 191.43
     - 189.82
     - 189.91
   * - Energy of one pixel (nJ)
     - 1.534
     - 1.535
     - 1.522
     - 1.523

The pin placer kept every port of each top on its edge and in its region,
and moved 641 of the standard top's 694 pins and 573 of the square top's
within them. The committed pin order views give the new places.

What was not run
----------------

No gate-level run of the new tests was made; the sign-off command's
gate-level runs of the locked testbenches passed at both tops. The bad
cases restore each old check in a copy of the RTL and do not mutate the new
checks themselves.
