// APB bridge and registers

module apb_regs (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         irq,
  output logic         armed,
  output logic         stop,
  input  logic         frame_start,
  input  logic         frame_copy,
  input  logic         frame_active,
  input  logic         idle,
  input  logic         frame_done_event,
  input  logic         read_error_event,
  input  logic         write_error_event,
  input  logic         vector_error_event,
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

  // Reset the APB half
  logic apb_half_rst_n;

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (apb_half_rst_n)
  );

  // Sample both reset pins on apb_clk
  // The views have no reset of their own, so they assert and release only at apb_clk edges.
  logic apb_reset_synced;
  logic core_reset_synced;
  logic apb_reset_seen;
  logic core_reset_seen;
  logic bridge_in_reset;

  bit_sync u_apb_reset_view (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .data_in  (~apb_rst_n),
    .data_out (apb_reset_synced)
  );

  bit_sync u_core_reset_view (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .data_in  (~rst_n),
    .data_out (core_reset_synced)
  );

  assign apb_reset_seen = test_mode ? ~apb_rst_n : apb_reset_synced;
  assign core_reset_seen = test_mode ? ~rst_n : core_reset_synced;
  assign bridge_in_reset = apb_reset_seen | core_reset_seen;

  // Decode the listed words
  logic [9:0] word_address;
  logic       address_listed;
  logic       unused_byte_offset;

  assign word_address = apb_paddr[11:2];
  assign unused_byte_offset = ^apb_paddr[1:0];
  assign address_listed = (word_address <= 10'd6)
                        | ((word_address >= 10'd8) & (word_address <= 10'd13))
                        | ((word_address >= 10'd16) & (word_address <= 10'd18))
                        | (word_address == 10'd19)
                        | ((word_address >= 10'd32) & (word_address <= 10'd64))
                        | (word_address == 10'd65);

  // Toggle one request per transfer
  logic access_phase;
  logic request_start;
  logic request_busy;
  logic request_toggle;
  logic acknowledge_synced;
  logic transfer_done;

  assign access_phase = apb_psel & apb_penable & ~apb_pready;
  assign request_start = access_phase & address_listed & ~request_busy & ~bridge_in_reset;
  assign transfer_done = request_busy & (acknowledge_synced == request_toggle);

  always_ff @(posedge apb_clk or negedge apb_half_rst_n) begin
    if (!apb_half_rst_n) begin
      request_busy <= 1'b0;
      request_toggle <= 1'b0;
    end else if (bridge_in_reset) begin
      request_busy <= 1'b0;
      request_toggle <= 1'b0;
    end else if (request_start) begin
      request_busy <= 1'b1;
      request_toggle <= ~request_toggle;
    end else if (transfer_done) begin
      request_busy <= 1'b0;
    end
  end

  // Hold the transfer while it crosses
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_address <= word_address;
    held_write <= apb_pwrite;
    held_write_data <= apb_pwdata;
  end

  // Answer the access phase
  // These flops have no reset, so that a transfer still completes, with pslverr, while the APB half is in reset.
  always_ff @(posedge apb_clk) begin
    apb_pready <= access_phase & (bridge_in_reset | ~address_listed | transfer_done);
    apb_pslverr <= access_phase & (bridge_in_reset | ~address_listed);
  end

  // Return the read word
  logic [31:0] held_read_data;
  logic        return_clk;

  clock_gate u_return_gate (
    .clk         (apb_clk),
    .enable      (transfer_done & ~held_write & ~bridge_in_reset),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    apb_prdata <= held_read_data;
  end

  // Cross the toggles
  // They take three stages, one more than the reset views, so that a reset of one domain
  // clears the other half before the cleared toggle can reach it.
  logic acknowledge_toggle;
  logic request_synced;

  apb_toggle_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  apb_toggle_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_half_rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  // Sample the APB reset pin on clk
  logic apb_reset_core_synced;
  logic apb_reset_core_seen;

  bit_sync u_apb_reset_core_view (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (~apb_rst_n),
    .data_out (apb_reset_core_synced)
  );

  assign apb_reset_core_seen = test_mode ? ~apb_rst_n : apb_reset_core_synced;

  // Acknowledge in the clk domain
  logic access_strobe;

  assign access_strobe = (request_synced != acknowledge_toggle) & ~apb_reset_core_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (apb_reset_core_seen) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_strobe) begin
      acknowledge_toggle <= request_synced;
    end
  end

  // Serve the access
  apb_register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .write_enable       (access_strobe & held_write),
    .read_enable        (access_strobe & ~held_write),
    .address            (held_address),
    .write_data         (held_write_data),
    .read_data          (held_read_data),
    .frame_start        (frame_start),
    .frame_copy         (frame_copy),
    .frame_active       (frame_active),
    .idle               (idle),
    .frame_done_event   (frame_done_event),
    .read_error_event   (read_error_event),
    .write_error_event  (write_error_event),
    .vector_error_event (vector_error_event),
    .irq                (irq),
    .armed              (armed),
    .stop               (stop),
    .width_blocks       (width_blocks),
    .height_blocks      (height_blocks),
    .picture_width      (picture_width),
    .picture_height     (picture_height),
    .stride             (stride),
    .current_base       (current_base),
    .output_base        (output_base),
    .reference_base     (reference_base),
    .noise_scale        (noise_scale),
    .clip_level         (clip_level),
    .own_weight         (own_weight),
    .curve              (curve),
    .reference_enable   (reference_enable)
  );

endmodule
