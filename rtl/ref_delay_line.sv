// Datapath delay line

module ref_delay_line #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int stage = 1; stage < DEPTH; stage++) begin
      stages[stage] <= stages[stage-1];
    end
  end

  assign data_out = stages[DEPTH-1];

endmodule
