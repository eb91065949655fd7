// Synchronous FIFO

module fetch_fifo #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 2,
  parameter int DEPTH = 1 << INDEX_BITS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head_data,
  output logic                empty,
  output logic [INDEX_BITS:0] count
);

  logic [WIDTH-1:0]      entries [1 << INDEX_BITS];
  logic [DEPTH-1:0]      entry_clock;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  // Store on push, each entry behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  // Read the indices past the last entry as zero, so that the head is
  // defined for every index
  for (genvar entry = DEPTH; entry < 1 << INDEX_BITS; entry++) begin : g_unused
    assign entries[entry] = '0;
  end

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == INDEX_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == INDEX_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_data = entries[read_index];
  assign empty = count == '0;

  // Never overrun or underrun
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == (INDEX_BITS + 1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));
  /* verilator lint_on SYNCASYNCNET */

endmodule
