// Row sequencer of the RTL beside a mutant

module sequencer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        stop,
  input  logic [7:0]  width_blocks,
  input  logic [7:0]  height_blocks,
  input  logic        head_valid,
  input  logic [63:0] head_vectors,
  input  logic        head_last,
  input  logic        block_release,
  input  logic        advance
);

  logic [63:0] golden_outputs;
  logic [63:0] mutant_outputs;

  // Share every input, with scan off
  sequencer_harness_golden u_golden (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .frame_start     (frame_start),
    .stop            (stop),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .head_valid      (head_valid),
    .head_vectors    (head_vectors),
    .head_last       (head_last),
    .head_pop        (golden_outputs[63]),
    .block_release   (block_release),
    .block_push      (golden_outputs[62]),
    .block_push_data (golden_outputs[61:45]),
    .advance         (advance),
    .row_valid       (golden_outputs[44]),
    .row_reference   (golden_outputs[43]),
    .row_part        (golden_outputs[42:41]),
    .row_index       (golden_outputs[40:36]),
    .row_slot        (golden_outputs[35:34]),
    .row_block_x     (golden_outputs[33:26]),
    .row_block_y     (golden_outputs[25:18]),
    .row_vector      (golden_outputs[17:2])
  );

  sequencer_harness_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .frame_start     (frame_start),
    .stop            (stop),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .head_valid      (head_valid),
    .head_vectors    (head_vectors),
    .head_last       (head_last),
    .head_pop        (mutant_outputs[63]),
    .block_release   (block_release),
    .block_push      (mutant_outputs[62]),
    .block_push_data (mutant_outputs[61:45]),
    .advance         (advance),
    .row_valid       (mutant_outputs[44]),
    .row_reference   (mutant_outputs[43]),
    .row_part        (mutant_outputs[42:41]),
    .row_index       (mutant_outputs[40:36]),
    .row_slot        (mutant_outputs[35:34]),
    .row_block_x     (mutant_outputs[33:26]),
    .row_block_y     (mutant_outputs[25:18]),
    .row_vector      (mutant_outputs[17:2])
  );

  assign golden_outputs[1:0] = 2'd0;
  assign mutant_outputs[1:0] = 2'd0;

  // Hold reset over the first two clock edges
  // Registers without a reset start at any value.
  logic [1:0] edges = 2'd0;

  always @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always @(*) begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // Compare the outputs after that
  always @(*) begin
    if (edges == 2'd2) begin
      assert (golden_outputs == mutant_outputs);
    end
  end

endmodule
