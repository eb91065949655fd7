// Frame control and configuration broadcast

module top_frame (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         armed,
  input  logic         stop,
  input  logic [7:0]   width_blocks,
  input  logic [7:0]   height_blocks,
  input  logic [11:0]  picture_width,
  input  logic [11:0]  picture_height,
  input  logic [15:0]  stride,
  input  logic [31:0]  current_base,
  input  logic [31:0]  output_base,
  input  logic [127:0] reference_base,
  input  logic [15:0]  noise_scale,
  input  logic [9:0]   clip_level,
  input  logic [7:0]   own_weight,
  input  logic [263:0] curve,
  input  logic [3:0]   reference_enable,
  input  logic         frame_done_event,
  input  logic         read_idle,
  input  logic         write_idle,
  output logic         frame_start,
  output logic         frame_copy,
  output logic         frame_active,
  output logic         idle,
  output logic         vec_enable,
  output logic [7:0]   frame_width_blocks,
  output logic [7:0]   frame_height_blocks,
  output logic [11:0]  frame_picture_width,
  output logic [11:0]  frame_picture_height,
  output logic [15:0]  frame_stride,
  output logic [31:0]  frame_current_base,
  output logic [31:0]  frame_output_base,
  output logic [127:0] frame_reference_base,
  output logic [7:0]   frame_own_weight,
  output logic [3:0]   frame_reference_enable,
  output logic         cfg_valid,
  output logic [5:0]   cfg_addr,
  output logic [15:0]  cfg_data
);

  import tnr_pkg::*;

  logic         start_now;
  logic [10:0]  stride_copy;
  logic [26:0]  current_copy;
  logic [26:0]  output_copy;
  logic [26:0]  reference_copy [4];
  logic         copy_clk;
  logic         curve_clk;
  logic         send_clk;
  logic         sending;
  logic [5:0]   cfg_index;
  logic [263:0] curve_shift;
  logic [15:0]  noise_copy;
  logic [9:0]   clip_copy;

  // Start when armed, idle and not stopped
  assign start_now = armed && !frame_active && !stop;
  assign frame_copy = start_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_active <= 1'b0;
      vec_enable <= 1'b0;
      idle <= 1'b1;
    end else begin
      frame_start <= start_now;
      if (start_now) begin
        frame_active <= 1'b1;
      end else if (frame_done_event) begin
        frame_active <= 1'b0;
      end
      if (cfg_valid && cfg_addr == 6'(CFG_NOISE_SCALE)) begin
        vec_enable <= 1'b1;
      end else if (frame_done_event) begin
        vec_enable <= 1'b0;
      end
      idle <= read_idle && write_idle;
    end
  end

  // Copy the working set at the start
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    frame_width_blocks <= width_blocks;
    frame_height_blocks <= height_blocks;
    frame_picture_width <= picture_width;
    frame_picture_height <= picture_height;
    stride_copy <= stride[15:5];
    current_copy <= current_base[31:5];
    output_copy <= output_base[31:5];
    for (int frame = 0; frame < 4; frame++) begin
      reference_copy[frame] <= reference_base[32 * frame + 5 +: 27];
    end
    frame_own_weight <= own_weight;
    frame_reference_enable <= reference_enable;
    noise_copy <= noise_scale;
    clip_copy <= clip_level;
  end

  // Stride and bases are multiples of 32
  assign frame_stride = {stride_copy, 5'd0};
  assign frame_current_base = {current_copy, 5'd0};
  assign frame_output_base = {output_copy, 5'd0};

  for (genvar frame = 0; frame < 4; frame++) begin : g_reference
    assign frame_reference_base[32 * frame +: 32] = {reference_copy[frame], 5'd0};
  end

  // Shift the curve out one point a cycle
  clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (start_now || sending),
    .test_enable (scan_en),
    .gated_clk   (curve_clk)
  );

  always_ff @(posedge curve_clk) begin
    if (start_now) begin
      curve_shift <= curve;
    end else begin
      curve_shift <= {8'd0, curve_shift[263:8]};
    end
  end

  // Send 33 curve points, the clip level and the noise scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      cfg_index <= 6'd0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= sending;
      if (start_now) begin
        sending <= 1'b1;
        cfg_index <= 6'd0;
      end else if (sending) begin
        sending <= cfg_index != 6'(CFG_NOISE_SCALE);
        cfg_index <= cfg_index + 6'd1;
      end
    end
  end

  // Gate the address and data of the send
  // A start holds them, as the send's own register did before the gate.
  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (sending && !start_now),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= 6'd0;
      cfg_data <= 16'd0;
    end else begin
      cfg_addr <= cfg_index;
      if (cfg_index == 6'(CFG_NOISE_SCALE)) begin
        cfg_data <= noise_copy;
      end else if (cfg_index == 6'(CFG_CLIP_LEVEL)) begin
        cfg_data <= {6'd0, clip_copy};
      end else begin
        cfg_data <= {8'd0, curve_shift[7:0]};
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  // The register file reads the low five bits of stride and bases as 0
  assert property (@(posedge clk) disable iff (!rst_n)
    stride[4:0] == 5'd0 && current_base[4:0] == 5'd0 && output_base[4:0] == 5'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    reference_base[4:0] == 5'd0 && reference_base[36:32] == 5'd0
    && reference_base[68:64] == 5'd0 && reference_base[100:96] == 5'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
