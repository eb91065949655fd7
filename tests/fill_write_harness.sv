// Fill unit as the banks' write ports see it

module fill_write_harness (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fill_valid,
  input  logic [255:0]      fill_data,
  input  logic              fill_first,
  input  logic              fill_last,
  input  logic [4:0]        fill_offset,
  input  logic [4:0]        fill_row,
  input  logic [1:0]        fill_slot,
  input  logic [5:0]        fill_shift,
  input  logic [1:0]        fill_frac,
  output logic              fill_credit,
  input  logic              block_start,
  input  logic [1:0]        block_slot,
  output logic [2:0]        slot_full,
  output logic [2:0][1:0]   frac_table,
  output logic [3:0]        bank_enable,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][29:0]  bank_data
);

  logic [3:0]       write_enable;
  logic [3:0][7:0]  write_address;
  logic [3:0][29:0] write_data;

  ref_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_first   (fill_first),
    .fill_last    (fill_last),
    .fill_offset  (fill_offset),
    .fill_row     (fill_row),
    .fill_slot    (fill_slot),
    .fill_shift   (fill_shift),
    .fill_frac    (fill_frac),
    .fill_credit  (fill_credit),
    .block_start  (block_start),
    .block_slot   (block_slot),
    .slot_full    (slot_full),
    .frac_table   (frac_table),
    .bank_enable  (write_enable),
    .bank_address (write_address),
    .bank_data    (write_data)
  );

  // Show each bank's address and data only with its write
  // Port A takes them only while its enable is high, and the gated
  // registers hold the last write's word in the other cycles.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = write_enable[bank];
    assign bank_address[bank] = write_enable[bank] ? write_address[bank] : 8'd0;
    assign bank_data[bank] = write_enable[bank] ? write_data[bank] : 30'd0;
  end

endmodule
