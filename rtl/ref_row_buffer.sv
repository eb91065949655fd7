// Reference row buffer

module ref_row_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] beat,
  input  logic [44:0]  byte_enable,
  input  logic         descriptor_enable,
  input  logic [1:0]   slot_in,
  input  logic [4:0]   row_in,
  input  logic [5:0]   shift_in,
  output logic [359:0] row_bytes,
  output logic [1:0]   slot,
  output logic [4:0]   row,
  output logic [5:0]   shift
);

  // Nine pairs, one gated byte at a time
  for (genvar index = 0; index < 45; index++) begin : g_byte
    logic       byte_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (byte_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= beat[(index % 32) * 8 +: 8];
    end

    assign row_bytes[index * 8 +: 8] = value;
  end

  // Row descriptor
  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_enable),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    slot <= slot_in;
    row <= row_in;
    shift <= shift_in;
  end

endmodule
