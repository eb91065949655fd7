Read latency at 150 MHz
=======================

The memory fabric answers a read after at most 0.72 us. At 137 MHz that is
98 cycles and at 150 MHz it is 108. Release 3.0 keeps up to 32 read bursts
outstanding, which covers about 96 cycles at one pixel per clock, so the
fetch starves at the new clock. Release 4.0 must give at least 922 pixels per
1,000 cycles at 108 cycles of read latency over a run that includes a frame
boundary. The fix raises the limit to 44 bursts with a tag FIFO of 44
entries, which gives 932 and costs 10,646 um2 in the read master.

Baseline
--------

The read-latency testbench of Release 3.0 ran the locked testbench's
workload with the memory's latency raised. On the RTL of commit c51f95c, with
``make -s -f tools/simulate.mk sim-four-state SIM_FILES=tests/read_latency.f
SIM_DEFINES=FUNCTIONAL SIM_TOP=read_latency_tb SIM_PLUSARGS="+read_latency=N
+period_ns=6.667"`` at that commit, it gave these pixels per 1,000 cycles:

.. list-table::
   :header-rows: 1

   * - Read latency (cycles)
     - 90
     - 94
     - 96
     - 97
     - 98
     - 99
     - 100
     - 105
     - 108
     - 110
     - 120
   * - Workload, one frame
     - 962
     - 940
     - 928
     - 922
     - 916
     - 909
     - 903
     - 871
     - 851
     - 837
     - 781

The figures at 96, 98 and 99 cycles repeat the curve in the plan. That run
is one frame of 32 blocks, counted from its first write to its last, so it
holds no frame boundary. The next frame starts only after the last write
response of the one before, and the pipeline drains and fills again there.
The testbench was rewritten as a bench of the top (commit a888e69) that runs
two frames of the workload's geometry back to back, the second armed while
the first runs, checks both against the model and counts from the first
write of the first frame to the last write of the second. It reads the
memory after exactly the given latency, as the locked testbench does. On the
RTL of commit c51f95c it gives 906, 893, 850, 831 and 817 at 96, 98, 105, 108
and 110 cycles. Each frame alone gives 929, 916, 871, 852 and 838, within one
of the workload's figures, and 492 cycles pass between the frames at 108.

Candidates
----------

Both candidates were measured with uncommitted changes in a copy of the RTL
of commit c51f95c, run with the two-frame testbench of commit a888e69 as
above. Areas come from the synthesis script ``tools/synth.tcl`` run on the
changed units alone, with the flow's slow library and don't-use list and a
6.667 ns clock with no port delays.

A deeper limit takes the limit and the tag FIFO's depth from one number, with
pointers that wrap after the last entry. The unit is ``fetch_read_master``
with its ``fetch_fifo`` and clock gates, 31,894 um2 at Release 3.0. The
trial RTL compared the count with the limit and let the FIFO's head read past
its last entry, so its areas differ a little from the committed unit's.

.. list-table::
   :header-rows: 1

   * - Bursts
     - 96 cycles
     - 105 cycles
     - 108 cycles
     - 110 cycles
     - Frame alone, 108 cycles
     - Area (um2)
     - Over Release 3.0 (um2)
   * - 32
     - 906
     - 850
     - 831
     - 817
     - 852
     - 31,894
     -
   * - 36
     - 941
     - 903
     - 890
     - 880
     - 914
     - 35,700
     - 3,806
   * - 38
     - 947
     - 917
     - 908
     - 901
     - 932
     - 37,827
     - 5,933
   * - 40
     - 955
     - 926
     - 916
     - 909
     - 940
     - 39,455
     - 7,561
   * - 42
     - 960
     - 934
     - 924
     - 918
     - 948
     - 41,126
     - 9,232
   * - 43
     - 963
     - 938
     - 929
     - 922
     - 952
     - not run
     -
   * - 44
     - 964
     - 942
     - 932
     - 926
     - 955
     - 42,913
     - 11,019
   * - 46
     - 965
     - 948
     - 939
     - 933
     - 963
     - 44,856
     - 12,962
   * - 48
     - 965
     - 952
     - 945
     - 940
     - 970
     - 46,553
     - 14,659

At 108 cycles over seeds 1 to 8 (``SIM_SEED``), 42 bursts give 921 to 925,
43 give 926 to 930 and 44 give 929 to 934.

The other candidate changes the order of requests in ``fetch_sequencer``. A
released half's current rows were issued ahead of the next block's
reference rows, and, as milder forms, one current row after every reference
row or after every two instead of every three:

.. list-table::
   :header-rows: 1

   * - Order, 32 bursts
     - 96 cycles
     - 108 cycles
     - Sequencer area (um2)
   * - One current row after three reference rows (Release 3.0)
     - 906
     - 831
     - 8,440
   * - Current rows first
     - 754
     - 703
     - 8,222
   * - One after every reference row
     - 884
     - 817
     - not run
   * - One after two
     - 938
     - 842
     - 8,387

No order comes near 922. With 32 bursts in flight the request rate is bound
by the bursts over the round trip, whatever their order. Current rows that
go out together also hold the in-order read data while the current-block
writer takes 8 cycles a row, as the specification's bandwidth section
warns, and so they lose throughput.

Choice
------

The deeper limit is the only candidate that meets 922. At 44 bursts the
worst of eight seeds gives 929, and the figure stays at 922 or above up to
110 cycles. At 43 the worst seed gives 926, and at 42 one seed misses. The
committed RTL (commits 93205b2, 4d51314 and 19d7f3d) reads the FIFO's
indices past its 44th entry as zero, which keeps its head defined, and takes
the limit from a flag registered from the next count, so that the request
waits on one flip-flop as it did on the top bit of the 32-burst count. The
unit synthesizes to 42,540 um2 with 684 registers, 10,646 um2 and 172
registers over Release 3.0.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (c51f95c)
     - Release 4.0 fetch (19d7f3d)
   * - Two frames at 108 cycles
     - 831
     - 932 (929 to 934 over seeds 1 to 8)
   * - Two frames at 105 / 98 cycles
     - 850 / 893
     - 942 / 961
   * - Each frame alone at 108 cycles
     - 852
     - 955
   * - Cycles between the frames at 108 cycles
     - 492
     - 420
   * - 1200-line frame bench at 108 cycles, one frame of 3 x 75 blocks
     - 862, all 225 blocks as the model
     - 960, all 225 blocks as the model
   * - ``fetch_read_master`` alone (um2)
     - 31,894
     - 42,540
   * - Top synthesis, partition as a black box without its views (um2)
     - 607,822
     - 618,921

The throughput figures come from the commands above with
``SIM_PLUSARGS=+read_latency=N``, the 1200-line frame from ``make -s -f
tools/simulate.mk sim-four-state SIM_FILES=tests/frame_1200.f
SIM_DEFINES=FUNCTIONAL SIM_TOP=frame_1200_tb SIM_PLUSARGS=+read_latency=108``
with the testbench of commit b3a53b2 at both commits, and the top synthesis
from the flow's script on each commit with the partition's Liberty and LEF
left out, since no partition views were built. That top figure moved by
839 um2 between commits f837ca6 and 19d7f3d, whose read masters alone differ
by 2 um2, so the unit's figure is the one to book in the area ledger.

``signoff run signoff/tnr_top.toml --only lock,design,bench`` passes on
commit 19d7f3d (bench 16 of 16, ``bench_pixels_per_kcycle`` 1,000), so the
locked testbench runs unchanged on the new fetch. ``signoff run
signoff/tnr_top.toml --only lock,design,bench,faults`` caught 25 faults of 25
on commit f837ca6 and again on commit 7d515bc, among them
``burst_limit_32`` (831), ``tag_fifo_20_bursts`` (534) and
``line_offset_cut_at_4_mb``, which only the 1200-line frame bench shows.

Open
----

* The 44 bursts take 10,646 um2 of the top's 16,154 um2 of cell headroom,
  which leaves less than the two normalization stages are estimated at
  (6,200 um2). The tag entry holds 14 bits, of which the row and slot (7
  bits) follow a fixed order for each destination and could be counted
  where the data return. That was not tried.
* The two-frame run counts one frame boundary every 32 blocks, where a
  1920 x 1200 frame has one every 9,000. Counted within a frame, 38 bursts
  give 932 at 108 cycles. The bench holds the stricter run.
* The top synthesis estimate, before any repair, gives -1.46 ns from
  ``u_read_master.second_part`` to ``u_sequencer.reference_row`` (+0.22 ns
  at Release 3.0), through an inverter that drives 50 loads, mostly the tag
  data into 44 entries. The first placement must show whether repair
  buffers it.
* Not run here: coverage, mutants, gate simulation of the new benches, the
  equivalence checker and any layout. The read master's request timing
  changes, so it is not equal to Release 3.0's at its ports, and its function
  rests on the benches and the model.
