// Block start and current-buffer read

module filter_start (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        pix_run,
  input  logic [11:0] picture_height,
  input  logic        block_valid,
  output logic        block_ready,
  input  logic [7:0]  block_x,
  input  logic [7:0]  block_y,
  input  logic        block_last,
  output logic        block_start,
  output logic        block_release,
  input  logic [1:0]  current_full,
  input  logic [11:0] stat_slot_full,
  output logic        current_read_enable,
  output logic        current_read_half,
  output logic [7:0]  current_read_address,
  output logic        buffer_valid,
  output logic        pix_start,
  output logic [1:0]  pix_slot,
  output logic [3:0]  pix_last_row,
  output logic [7:0]  context_x,
  output logic [7:0]  context_y,
  output logic        context_last
);

  // Cycles from pix_start to the first read request
  localparam int START_TO_READ = 3;

  logic [1:0]  slot;
  logic        half;
  logic [7:0]  gap;
  logic        gap_done;
  logic [3:0]  slot_column;
  logic        slot_full;
  logic        start_now;
  logic [12:0] rows_left;
  logic [3:0]  last_row;
  logic [START_TO_READ-1:1] start_delay;
  logic        block_half;
  logic        read_active;
  logic        context_clk;

  // Slot full in all four partitions
  always_comb begin
    case (slot)
      2'd0:    slot_column = {stat_slot_full[9], stat_slot_full[6], stat_slot_full[3], stat_slot_full[0]};
      2'd1:    slot_column = {stat_slot_full[10], stat_slot_full[7], stat_slot_full[4], stat_slot_full[1]};
      default: slot_column = {stat_slot_full[11], stat_slot_full[8], stat_slot_full[5], stat_slot_full[2]};
    endcase
  end

  assign slot_full = &slot_column;

  // Start when everything for block n is in place
  assign gap_done = gap == 8'd255;
  assign start_now = pix_run & block_valid & gap_done & slot_full & current_full[half];

  // Last block row inside the picture
  assign rows_left = {1'b0, picture_height} - 13'd1 - {1'b0, block_y, 4'b0000};

  always_comb begin
    if (rows_left[12]) begin
      last_row = 4'd0;
    end else if (rows_left[11:4] != 8'd0) begin
      last_row = 4'd15;
    end else begin
      last_row = rows_left[3:0];
    end
  end

  // Count slot and half of block n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      half <= 1'b0;
    end else if (frame_start) begin
      slot <= 2'd0;
      half <= 1'b0;
    end else if (start_now) begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      half <= ~half;
    end
  end

  // Count pipeline cycles since the last start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 8'd255;
    end else if (start_now) begin
      gap <= 8'd0;
    end else if (pix_run && !gap_done) begin
      gap <= gap + 8'd1;
    end
  end

  // Start pulse to the partitions, one pipeline cycle long
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_start <= 1'b0;
      start_delay <= '0;
    end else if (pix_run) begin
      pix_start <= start_now;
      start_delay <= {start_delay[START_TO_READ-2:1], pix_start};
    end
  end

  // Take the block and hold its descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
    end else begin
      block_start <= start_now;
    end
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_slot <= 2'd0;
      pix_last_row <= 4'd0;
      block_half <= 1'b0;
      context_x <= 8'd0;
      context_y <= 8'd0;
      context_last <= 1'b0;
    end else begin
      pix_slot <= slot;
      pix_last_row <= last_row;
      block_half <= half;
      context_x <= block_x;
      context_y <= block_y;
      context_last <= block_last;
    end
  end

  assign block_ready = block_start;

  // Read the block one pixel a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      current_read_half <= 1'b0;
      current_read_address <= 8'd0;
    end else if (pix_run) begin
      if (start_delay[START_TO_READ-1]) begin
        read_active <= 1'b1;
        current_read_half <= block_half;
        current_read_address <= 8'd0;
      end else if (read_active) begin
        read_active <= current_read_address != 8'd255;
        current_read_address <= current_read_address + 8'd1;
      end
    end
  end

  // Read only in cycles that advance the pipeline
  assign current_read_enable = read_active & pix_run;

  // Release the half at its last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_release <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      block_release <= current_read_enable && current_read_address == 8'd255;
      if (pix_run) begin
        buffer_valid <= read_active;
      end
    end
  end

endmodule
