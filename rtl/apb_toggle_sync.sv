// Three-stage toggle synchronizer

module apb_toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], data_in};
    end
  end

  assign data_out = stages[2];

endmodule
