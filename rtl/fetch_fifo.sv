// Synchronous FIFO

module fetch_fifo #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head_data,
  output logic                empty,
  output logic [INDEX_BITS:0] count
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  // Store on push
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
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
