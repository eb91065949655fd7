// Pixels of a reference row

module ref_row_pixels (
  input  logic [359:0]     row_bytes,
  input  logic [3:0]       pair_index,
  input  logic             fetched_odd,
  input  logic             repeated,
  output logic [1:0][29:0] pixels
);

  // Pair P and the pair after it, held at pair 8
  logic [39:0] first_pair;
  logic [29:0] second_pair;

  always_comb begin
    first_pair = row_bytes[8 * 40 +: 40];
    second_pair = row_bytes[8 * 40 +: 30];
    for (int pair = 0; pair < 8; pair++) begin
      if (pair_index == 4'(pair)) begin
        first_pair = row_bytes[pair * 40 +: 40];
        second_pair = row_bytes[(pair + 1) * 40 +: 30];
      end
    end
  end

  // Chroma of an odd pixel, rounded up at one half
  logic [9:0] cb_mean;
  logic [9:0] cr_mean;

  assign cb_mean = 10'(({1'b0, first_pair[9:0]} + {1'b0, second_pair[9:0]} + 11'd1) >> 1);
  assign cr_mean = 10'(({1'b0, first_pair[29:20]} + {1'b0, second_pair[29:20]} + 11'd1) >> 1);

  // Fetched pixels as {Cr, Cb, Y}
  logic [29:0] first_even;
  logic [29:0] between;
  logic [29:0] second_even;

  assign first_even = {first_pair[29:20], first_pair[9:0], first_pair[19:10]};
  assign between = {cr_mean, cb_mean, first_pair[39:30]};
  assign second_even = {second_pair[29:20], second_pair[9:0], second_pair[19:10]};

  // Columns j and j+1
  assign pixels[0] = fetched_odd ? between : first_even;
  assign pixels[1] = repeated ? pixels[0] : (fetched_odd ? second_even : between);

endmodule
