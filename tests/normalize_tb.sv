// Normalization unit testbench
`timescale 1ns / 1ps

module normalize_tb;

  import tnr_model_pkg::*;

  localparam int MAX_DIVISOR = 2047;
  localparam int MAX_PIXEL = 1023;
  localparam int RANDOM_NUMERATORS = 3;
  localparam int WATCHDOG_CYCLES = 200000;

  typedef struct {
    int divisor;
    longint numerator_y;
    longint numerator_c;
    int expected_y;
    int expected_c;
  } pixel_t;

  // Run options
  real clk_period_ns = 6.667;
  int unsigned seed = 1;
  int stall_percent = 25;
  int gap_percent = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_run = 1'b0;
  logic        sum_valid = 1'b0;
  logic [20:0] sum_y = '0;
  logic [20:0] sum_c = '0;
  logic [10:0] sum_weight = '0;
  logic        out_valid;
  logic [9:0]  out_y;
  logic [9:0]  out_c;

  pixel_t stimulus [$];
  pixel_t in_flight [$];
  int errors = 0;
  int sent = 0;
  int checked = 0;
  longint cycle = 0;
  bit stimulus_done = 1'b0;

  filter_normalize dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .pix_run    (pix_run),
    .sum_valid  (sum_valid),
    .sum_y      (sum_y),
    .sum_c      (sum_c),
    .sum_weight (sum_weight),
    .out_valid  (out_valid),
    .out_y      (out_y),
    .out_c      (out_c)
  );

  always #(clk_period_ns / 2.0) clk = ~clk;

  // Find the smallest numerator that the model rounds up to the given output
  function automatic longint step_numerator(int divisor, int output_value);
    longint low;
    longint high;
    longint middle;

    low = 0;
    high = longint'(MAX_PIXEL) * divisor;
    while (low < high) begin
      middle = (low + high) / 2;
      if (normalize(middle, divisor) >= output_value) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  // Queue the pixels of one divisor
  // Each output step is taken from both sides. At d = 1024 + f the
  // numerators of the step to 1023 exceed the reciprocal 2^22 // d, so any
  // change to table entry f moves one of the two outputs there.
  task automatic queue_divisor(int divisor);
    longint numerators [$];
    longint step;
    int steps [3];
    pixel_t pixel;

    numerators.push_back(0);
    numerators.push_back(longint'(MAX_PIXEL) * divisor);
    steps = '{1, $urandom_range(MAX_PIXEL - 1, 2), MAX_PIXEL};
    foreach (steps[i]) begin
      step = step_numerator(divisor, steps[i]);
      numerators.push_back(step);
      if (step > 0) numerators.push_back(step - 1);
    end
    repeat (RANDOM_NUMERATORS) numerators.push_back(longint'($urandom_range(MAX_PIXEL * divisor)));

    // Pair every Y numerator with another C numerator
    foreach (numerators[i]) begin
      pixel.divisor = divisor;
      pixel.numerator_y = numerators[i];
      pixel.numerator_c = numerators[(i + 3) % numerators.size()];
      stimulus.push_back(pixel);
    end
  endtask

  // Drive the inputs between rising edges
  // Cycles without sum_valid carry random values, zero divisors among
  // them, and must yield no valid output.
  initial begin
    pixel_t pixel;

    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($urandom(seed));
    $display("normalize_tb: divisors 1 to %0d, seed %0d, %0d%% stalls", MAX_DIVISOR, seed, stall_percent);

    for (int divisor = 1; divisor <= MAX_DIVISOR; divisor++) queue_divisor(divisor);
    $display("normalize_tb: %0d pixels queued", stimulus.size());

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (stimulus.size() > 0) begin
      @(negedge clk);
      pix_run = $urandom_range(99) >= stall_percent;
      if ($urandom_range(99) < gap_percent) begin
        sum_valid = 1'b0;
        sum_y = 21'($urandom);
        sum_c = 21'($urandom);
        sum_weight = 11'($urandom);
      end else begin
        pixel = stimulus[0];
        sum_valid = 1'b1;
        sum_y = 21'(pixel.numerator_y);
        sum_c = 21'(pixel.numerator_c);
        sum_weight = 11'(pixel.divisor);
      end
      @(posedge clk);
      if (pix_run && sum_valid) void'(stimulus.pop_front());
    end

    // Drain the pipeline
    @(negedge clk);
    sum_valid = 1'b0;
    pix_run = 1'b1;
    repeat (4) @(negedge clk);
    stimulus_done = 1'b1;
  end

  // Track accepted pixels and check each output against the model
  always @(posedge clk) begin
    pixel_t pixel;

    cycle++;
    if (rst_n && pix_run && out_valid) begin
      if (in_flight.size() == 0) begin
        errors++;
        $error("normalize_tb: output without an accepted pixel in cycle %0d", cycle);
      end else begin
        pixel = in_flight.pop_front();
        checked++;
        if (out_y != 10'(pixel.expected_y) || out_c != 10'(pixel.expected_c)) begin
          errors++;
          $error("normalize_tb: mismatch at d = %0d: n_Y = %0d gives %0d, expected %0d; n_C = %0d gives %0d, expected %0d",
                 pixel.divisor, pixel.numerator_y, out_y, pixel.expected_y, pixel.numerator_c, out_c,
                 pixel.expected_c);
        end
        if (checked % 4096 == 0) $display("normalize_tb: %0d pixels checked, up to d = %0d", checked, pixel.divisor);
      end
    end
    if (rst_n && pix_run && sum_valid) begin
      pixel.divisor = int'(sum_weight);
      pixel.numerator_y = longint'(sum_y);
      pixel.numerator_c = longint'(sum_c);
      pixel.expected_y = normalize(pixel.numerator_y, pixel.divisor);
      pixel.expected_c = normalize(pixel.numerator_c, pixel.divisor);
      in_flight.push_back(pixel);
      sent++;
    end
  end

  // Verdict
  initial begin
    wait (stimulus_done || cycle >= WATCHDOG_CYCLES);
    if (!stimulus_done) begin
      errors++;
      $error("normalize_tb: watchdog, no verdict after %0d cycles", cycle);
    end
    if (in_flight.size() != 0 || checked != sent) begin
      errors++;
      $error("normalize_tb: %0d pixels accepted, %0d checked", sent, checked);
    end
    $display("normalize_tb: %0d pixels checked in %0d cycles", checked, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
