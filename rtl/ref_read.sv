// Neighbourhood read through port B

module ref_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pix_run,
  input  logic             block_start,
  input  logic [1:0]       block_slot,
  input  logic [2:0][1:0]  frac_table,
  output logic [3:0]       bank_enable,
  output logic [3:0][7:0]  bank_address,
  input  logic [3:0][29:0] bank_data,
  output logic [3:0][29:0] neighbourhood,
  output logic [1:0]       parity,
  output logic [1:0]       phase
);

  // Keep the gate open in reset: a simulation from a random start that sees no reset edge
  // still clears the reset registers at the clock
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pix_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Pick the pixel to address: pixel 0 at a start, else the next one
  logic [7:0] next_index;
  logic       busy;
  logic [1:0] held_slot;
  logic [1:0] held_phase;
  logic [7:0] position;
  logic [1:0] position_slot;
  logic [1:0] position_phase;
  logic       position_valid;

  always_comb begin
    if (block_start) begin
      position = 8'd0;
      position_slot = block_slot;
      position_valid = 1'b1;
      case (block_slot)
        2'd1:    position_phase = frac_table[1];
        2'd2:    position_phase = frac_table[2];
        default: position_phase = frac_table[0];
      endcase
    end else begin
      position = next_index;
      position_slot = held_slot;
      position_phase = held_phase;
      position_valid = busy;
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 8'd0;
      busy <= 1'b0;
    end else begin
      next_index <= position + 8'd1;
      busy <= position_valid && position != 8'd255;
    end
  end

  always_ff @(posedge run_clk) begin
    held_slot <= position_slot;
    held_phase <= position_phase;
  end

  // Address each bank beside its pins
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam bit ROW_ODD = bank >= 2;
    localparam bit COLUMN_ODD = bank % 2 == 1;

    logic [3:0] half_row;
    logic [3:0] half_column;
    logic [7:0] address;
    logic [29:0] data;

    assign half_row = {1'b0, position[7:5]} + {3'd0, position[4] && !ROW_ODD};
    assign half_column = {1'b0, position[3:1]} + {3'd0, position[0] && !COLUMN_ODD};

    always_ff @(posedge run_clk) begin
      address <= 8'(position_slot * 8'd81 + half_row * 8'd9 + {4'd0, half_column});
    end

    // Read the bank only for a tap that the phase weighs: the pixel's own
    // bank always, the next column at a half-pel fx, the next row at fy
    logic column_tap;
    logic row_tap;
    logic wanted;
    logic need;
    logic need_at_read;

    assign column_tap = COLUMN_ODD != position[0];
    assign row_tap = ROW_ODD != position[4];
    assign wanted = position_valid && (!column_tap || position_phase[0]) && (!row_tap || position_phase[1]);

    // Keep the need of the read at the last running edge for the data register
    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        need <= 1'b0;
        need_at_read <= 1'b0;
      end else begin
        need <= wanted;
        need_at_read <= need;
      end
    end

    // Gate pix_run after the need register, so that a stall never reads
    // the next pixel's words into the output that the pipeline still holds
    assign bank_enable[bank] = pix_run && need;

    // Register the read data with no logic after the pins. A bank that was
    // not read keeps its word, which the interpolation does not select.
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (pix_run && need_at_read),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= bank_data[bank];
    end

    assign bank_address[bank] = address;
    assign neighbourhood[bank] = data;
  end

  // Carry parity and phase past the memory to the read registers
  logic [1:0] address_parity;
  logic [1:0] address_phase;
  logic [1:0] memory_parity;
  logic [1:0] memory_phase;

  always_ff @(posedge run_clk) begin
    address_parity <= {position[4], position[0]};
    address_phase <= position_phase;
    memory_parity <= address_parity;
    memory_phase <= address_phase;
    parity <= memory_parity;
    phase <= memory_phase;
  end

endmodule
