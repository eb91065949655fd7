// Workload at a long read latency
`timescale 1ns / 1ps

module read_latency_tb;

  // A block takes about 85 read bursts in its 256 cycles at one pixel per
  // clock ("AXI masters" in Jaconet-TNR integration), so the 32 bursts of
  // the tag FIFO cover 32 x 256 / 85 = 96 cycles of read latency.
  int read_latency = 96;

  tnr_tb bench ();

  // Set the memory's latency before the first read burst
  initial begin
    void'($value$plusargs("read_latency=%d", read_latency));
    bench.read_latency = read_latency;
    $display("read_latency_tb: read latency %0d cycles", read_latency);
  end

  // Fail the simulator's exit status too, since the locked bench ends on
  // $finish whatever its verdict
  final
    if (bench.errors != 0) $error("read_latency_tb: %0d errors at a read latency of %0d cycles", bench.errors, read_latency);

endmodule
