// Register file

module apb_register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic         read_enable,
  input  logic [9:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,
  input  logic         frame_start,
  input  logic         frame_copy,
  input  logic         frame_active,
  input  logic         idle,
  input  logic         frame_done_event,
  input  logic         read_error_event,
  input  logic         write_error_event,
  input  logic         vector_error_event,
  output logic         irq,
  output logic         armed,
  output logic         stop,
  output logic [7:0]   width_blocks,
  output logic [7:0]   height_blocks,
  output logic [11:0]  picture_width,
  output logic [11:0]  picture_height,
  output logic [15:0]  stride,
  output logic [31:0]  current_base,
  output logic [31:0]  output_base,
  output logic [127:0] reference_base,
  output logic [15:0]  noise_scale,
  output logic [9:0]   clip_level,
  output logic [7:0]   own_weight,
  output logic [263:0] curve,
  output logic [3:0]   reference_enable
);

  // Word addresses
  localparam logic [9:0] CTRL = 10'd0;
  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] INT_ENABLE = 10'd2;
  localparam logic [9:0] INT_STATUS = 10'd3;
  localparam logic [9:0] BLOCKS = 10'd4;
  localparam logic [9:0] PICTURE = 10'd5;
  localparam logic [9:0] STRIDE = 10'd6;
  localparam logic [9:0] CURRENT_BASE = 10'd8;
  localparam logic [9:0] OUTPUT_BASE = 10'd9;
  localparam logic [9:0] REFERENCE_BASE = 10'd10;
  localparam logic [9:0] NOISE_SCALE = 10'd16;
  localparam logic [9:0] CLIP_LEVEL = 10'd17;
  localparam logic [9:0] OWN_WEIGHT = 10'd18;
  localparam logic [9:0] REFERENCE_ENABLE = 10'd19;
  localparam logic [9:0] CURVE = 10'd32;

  logic       write_ctrl;
  logic       write_int_status;
  logic [3:0] int_enable;
  logic [3:0] int_status;
  logic [3:0] int_events;
  logic [3:0] int_clear;

  assign write_ctrl = write_enable & (address == CTRL);
  assign write_int_status = write_enable & (address == INT_STATUS);

  // Hold STOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else if (write_ctrl) begin
      stop <= write_data[1];
    end
  end

  // Set ARMED by writing ARM, clear it at the frame start
  // A frame start wins over an ARM write in the same cycle, since ARMED is already set then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (frame_start) begin
      armed <= 1'b0;
    end else if (write_ctrl & write_data[0]) begin
      armed <= 1'b1;
    end
  end

  // Enable interrupts
  apb_gated_register #(.WIDTH(4), .RESET_VALUE(4'h0)) u_int_enable (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == INT_ENABLE)),
    .write_data   (write_data[3:0]),
    .value        (int_enable)
  );

  assign int_events = {vector_error_event, write_error_event, read_error_event, frame_done_event};
  assign int_clear = write_int_status ? write_data[3:0] : 4'h0;

  // Set status on events, clear by writing 1
  // The clear is applied first, so that an event in the same cycle wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status <= 4'h0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_events;
    end
  end

  // Decode FRAME_START on two address bits
  // Only listed words reach the register file, and word 65 is the only one
  // with bits 6 and 0 set, so these two bits select it.
  logic frame_select;
  logic write_frame_start;
  logic frame_started;
  logic start_enable;

  assign frame_select = address[6] & address[0];
  assign write_frame_start = write_enable & frame_select;

  // Set FRAME_STARTED at the working set copy, clear it by writing 1
  // The clear is applied first, so that a frame start in the same cycle wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
    end else begin
      frame_started <= (frame_started & ~(write_frame_start & write_data[0])) | frame_copy;
    end
  end

  // Hold its interrupt enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_enable <= 1'b0;
    end else if (write_frame_start) begin
      start_enable <= write_data[1];
    end
  end

  // Raise irq a cycle after the status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(int_status & int_enable) | (frame_started & start_enable);
    end
  end

  // Store the frame geometry
  apb_gated_register #(.WIDTH(16), .RESET_VALUE(16'h4478)) u_blocks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == BLOCKS)),
    .write_data   ({write_data[23:16], write_data[7:0]}),
    .value        ({height_blocks, width_blocks})
  );

  apb_gated_register #(.WIDTH(24), .RESET_VALUE(24'h438780)) u_picture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == PICTURE)),
    .write_data   ({write_data[27:16], write_data[11:0]}),
    .value        ({picture_height, picture_width})
  );

  apb_gated_register #(.WIDTH(11), .RESET_VALUE(11'd150)) u_stride (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == STRIDE)),
    .write_data   (write_data[15:5]),
    .value        (stride[15:5])
  );

  assign stride[4:0] = 5'd0;

  // Store the frame bases
  apb_gated_register #(.WIDTH(27), .RESET_VALUE(27'd0)) u_current_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == CURRENT_BASE)),
    .write_data   (write_data[31:5]),
    .value        (current_base[31:5])
  );

  assign current_base[4:0] = 5'd0;

  apb_gated_register #(.WIDTH(27), .RESET_VALUE(27'd0)) u_output_base (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == OUTPUT_BASE)),
    .write_data   (write_data[31:5]),
    .value        (output_base[31:5])
  );

  assign output_base[4:0] = 5'd0;

  for (genvar frame = 0; frame < 4; frame++) begin : g_reference_base
    apb_gated_register #(.WIDTH(27), .RESET_VALUE(27'd0)) u_base (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable & (address == REFERENCE_BASE + 10'(frame))),
      .write_data   (write_data[31:5]),
      .value        (reference_base[32 * frame + 5 +: 27])
    );

    assign reference_base[32 * frame +: 5] = 5'd0;
  end

  // Store the filter settings
  apb_gated_register #(.WIDTH(16), .RESET_VALUE(16'h0100)) u_noise_scale (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == NOISE_SCALE)),
    .write_data   (write_data[15:0]),
    .value        (noise_scale)
  );

  apb_gated_register #(.WIDTH(10), .RESET_VALUE(10'h3FF)) u_clip_level (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == CLIP_LEVEL)),
    .write_data   (write_data[9:0]),
    .value        (clip_level)
  );

  apb_gated_register #(.WIDTH(8), .RESET_VALUE(8'h40)) u_own_weight (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == OWN_WEIGHT)),
    .write_data   (write_data[7:0]),
    .value        (own_weight)
  );

  apb_gated_register #(.WIDTH(4), .RESET_VALUE(4'hF)) u_reference_enable (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable & (address == REFERENCE_ENABLE)),
    .write_data   (write_data[3:0]),
    .value        (reference_enable)
  );

  // Store the curve points
  for (genvar point = 0; point < 33; point++) begin : g_curve
    localparam int RESET_POINT = (point < 32) ? 255 - 8 * point : 0;

    apb_gated_register #(.WIDTH(8), .RESET_VALUE(8'(RESET_POINT))) u_point (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable & (address == CURVE + 10'(point))),
      .write_data   (write_data[7:0]),
      .value        (curve[8 * point +: 8])
    );
  end

  // Select the word to read
  logic [31:0] read_value;
  logic [1:0]  reference_index;

  assign reference_index = 2'(address - REFERENCE_BASE);

  always_comb begin
    read_value = 32'd0;
    case (address) inside
      CTRL: read_value[1:0] = {stop, armed};
      STATUS: read_value[2:0] = {idle, armed, frame_active};
      INT_ENABLE: read_value[3:0] = int_enable;
      INT_STATUS: read_value[3:0] = int_status;
      BLOCKS: read_value = {8'd0, height_blocks, 8'd0, width_blocks};
      PICTURE: read_value = {4'd0, picture_height, 4'd0, picture_width};
      STRIDE: read_value[15:0] = stride;
      CURRENT_BASE: read_value = current_base;
      OUTPUT_BASE: read_value = output_base;
      [REFERENCE_BASE : REFERENCE_BASE + 10'd3]: read_value = reference_base[32 * reference_index +: 32];
      NOISE_SCALE: read_value[15:0] = noise_scale;
      CLIP_LEVEL: read_value[9:0] = clip_level;
      OWN_WEIGHT: read_value[7:0] = own_weight;
      REFERENCE_ENABLE: read_value[3:0] = reference_enable;
      default: read_value = 32'd0;
    endcase
    for (int point = 0; point < 33; point++) begin
      if (address == CURVE + 10'(point)) begin
        read_value[7:0] = curve[8 * point +: 8];
      end
    end
    if (frame_select) begin
      read_value[1:0] = {start_enable, frame_started};
    end
  end

  // Capture the read word
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
