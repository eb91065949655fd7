// Jaconet-TNR reference model

package tnr_model_pkg;

  localparam int MEMORY_BYTES = 1 << 24;
  localparam int CURVE_POINTS = 33;
  localparam int PARTITIONS = 4;

  // Residual window chosen in the specification
  localparam int WINDOW_WIDTH = 5;
  localparam int WINDOW_HEIGHT = 3;

  // Hold the memory behind both AXI masters, a window of MEMORY_BYTES from
  // memory_origin. It is allocated at run time because a fixed array of this size
  // makes the simulator's build very slow.
  bit [7:0] memory [];
  longint unsigned memory_origin = 0;

  // Describe the working set of one frame
  typedef struct {
    int width_blocks;
    int height_blocks;
    int width;
    int height;
    int stride;
    int unsigned current_base;
    int unsigned output_base;
    int unsigned reference_base [PARTITIONS];
    int noise_scale;
    int clip_level;
    int own_weight;
    int reference_enable;
    int curve [CURVE_POINTS];
    int window_width;
    int window_height;
  } frame_config_t;

  // Keep loop bounds in variables, not constants, so that simulators do not
  // unroll the block loops into very large code
  int block_size = 16;
  int reference_size = 17;
  int pair_bytes = 5;

  // Hold the planes of the block in progress. Results land in these package arrays
  // because passing whole planes through function arguments makes simulators copy
  // them element by element.
  int reference_luma [17][17];
  int reference_blue [17][17];
  int reference_red [17][17];
  int fraction_x;
  int fraction_y;
  int current_luma [16][16];
  int current_chroma [16][16];
  int interpolated_luma [16][16];
  int interpolated_blue [16][16];
  int interpolated_red [16][16];
  int residual [16][16];
  int partition_weight [PARTITIONS][16][16];
  int partition_luma [PARTITIONS][16][16];
  int partition_chroma [PARTITIONS][16][16];
  int output_luma [16][16];
  int output_chroma [16][16];
  bit [7:0] output_bytes [16][40];

  // Clamp and absolute value
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic void allocate_memory();
    if (memory.size() != MEMORY_BYTES) memory = new[MEMORY_BYTES];
  endfunction

  function automatic longint unsigned memory_index(longint unsigned address);
    return (address - memory_origin) % MEMORY_BYTES;
  endfunction

  function automatic bit [7:0] memory_byte(longint unsigned address);
    return memory[memory_index(address)];
  endfunction

  // Read pair q of a line as the 40-bit word {Y1, Cr, Y0, Cb}
  function automatic bit [39:0] read_pair(longint unsigned line_address, int pair);
    bit [39:0] word;
    for (int b = 0; b < pair_bytes; b++) word[8*b +: 8] = memory_byte(line_address + 5 * pair + b);
    return word;
  endfunction

  function automatic int pair_luma(bit [39:0] word, int x);
    return (x % 2 == 0) ? int'(word[19:10]) : int'(word[39:30]);
  endfunction

  // Read a past-frame pixel with both chroma components
  function automatic void past_pixel(input frame_config_t frame, input int partition, input int x,
                                     input int y, output int luma, output int blue, output int red);
    longint unsigned line_address;
    bit [39:0] left;
    bit [39:0] right;

    line_address = longint'(frame.reference_base[partition]) + longint'(y) * frame.stride;
    left = read_pair(line_address, x / 2);
    luma = pair_luma(left, x);
    if (x % 2 == 0) begin
      blue = left[9:0];
      red = left[29:20];
    end else begin
      right = read_pair(line_address, (x + 1) / 2 < frame.width / 2 - 1 ? (x + 1) / 2 : frame.width / 2 - 1);
      blue = (int'(left[9:0]) + int'(right[9:0]) + 1) / 2;
      red = (int'(left[29:20]) + int'(right[29:20]) + 1) / 2;
    end
  endfunction

  // Read a current pixel with Cb at even x and Cr at odd x
  function automatic void current_pixel(input frame_config_t frame, input int x, input int y,
                                        output int luma, output int chroma);
    bit [39:0] word;

    word = read_pair(longint'(frame.current_base) + longint'(y) * frame.stride, x / 2);
    luma = pair_luma(word, x);
    chroma = (x % 2 == 0) ? int'(word[9:0]) : int'(word[29:20]);
  endfunction

  // Interpolate at half pel
  function automatic int interpolate(int a, int b, int c, int d, int fx, int fy);
    return (a * (2 - fx) * (2 - fy) + b * fx * (2 - fy) + c * (2 - fx) * fy + d * fx * fy + 2) >>> 2;
  endfunction

  // Map a window sum through the weight curve
  function automatic int curve_weight(input frame_config_t frame, input int window_sum);
    longint scaled;
    int segment;
    int fraction;
    int low;
    int high;

    scaled = (longint'(window_sum) * frame.noise_scale) >>> 8;
    if (scaled > 4095) scaled = 4095;
    segment = int'(scaled) / 128;
    fraction = int'(scaled) % 128;
    low = frame.curve[segment];
    high = frame.curve[segment + 1];
    return low + (((high - low) * fraction + 64) >>> 7);
  endfunction

  // Normalize by reciprocal, for a non-zero denominator
  function automatic int normalize(longint numerator, int denominator);
    int shift;
    longint reciprocal;
    longint value;

    shift = 0;
    while ((denominator << shift) < 1024) shift++;
    reciprocal = (longint'(1) << 22) / (longint'(denominator) << shift);
    value = (numerator * reciprocal + (longint'(1) << (21 - shift))) >>> (22 - shift);
    return value > 1023 ? 1023 : int'(value);
  endfunction

  // Take one vector from a stream beat
  function automatic void split_vector(input bit [63:0] vectors, input int partition,
                                       output int vx, output int vy);
    bit [15:0] vector;

    vector = vectors[16 * partition +: 16];
    vx = int'(signed'(vector[7:0]));
    vy = int'(signed'(vector[15:8]));
  endfunction

  // Fetch the clamped 17x17 reference block of one partition
  function automatic void reference_block(input frame_config_t frame, input int partition, input int bx,
                                          input int by, input bit [63:0] vectors);
    int vx;
    int vy;
    int x0;
    int y0;
    int luma;
    int blue;
    int red;

    split_vector(vectors, partition, vx, vy);
    x0 = 16 * bx + (vx >>> 1);
    y0 = 16 * by + (vy >>> 1);
    fraction_x = vx & 1;
    fraction_y = vy & 1;
    for (int i = 0; i < reference_size; i++)
      for (int j = 0; j < reference_size; j++) begin
        past_pixel(frame, partition, clamp(x0 + j, 0, frame.width - 1), clamp(y0 + i, 0, frame.height - 1),
                   luma, blue, red);
        reference_luma[i][j] = luma;
        reference_blue[i][j] = blue;
        reference_red[i][j] = red;
      end
  endfunction

  // Fetch the current block, padding lines included
  function automatic void current_block(input frame_config_t frame, input int bx, input int by);
    int luma;
    int chroma;

    for (int i = 0; i < block_size; i++)
      for (int j = 0; j < block_size; j++) begin
        current_pixel(frame, 16 * bx + j, 16 * by + i, luma, chroma);
        current_luma[i][j] = luma;
        current_chroma[i][j] = chroma;
      end
  endfunction

  // Find the last block row inside the picture
  function automatic int last_row(input frame_config_t frame, input int by);
    int rows;

    rows = frame.height - 1 - 16 * by;
    return rows < 15 ? rows : 15;
  endfunction

  // Compute the weight and weighted terms of one partition against the current block
  function automatic void partition_block(input frame_config_t frame, input int partition, input int bx,
                                          input int by, input bit [63:0] vectors);
    int fx;
    int fy;
    int last;
    int half_width;
    int half_height;
    int window_sum;
    int weight;

    reference_block(frame, partition, bx, by, vectors);
    fx = fraction_x;
    fy = fraction_y;

    // Interpolate every component
    for (int i = 0; i < block_size; i++)
      for (int j = 0; j < block_size; j++) begin
        interpolated_luma[i][j] = interpolate(reference_luma[i][j], reference_luma[i][j + 1],
                                              reference_luma[i + 1][j], reference_luma[i + 1][j + 1], fx, fy);
        interpolated_blue[i][j] = interpolate(reference_blue[i][j], reference_blue[i][j + 1],
                                              reference_blue[i + 1][j], reference_blue[i + 1][j + 1], fx, fy);
        interpolated_red[i][j] = interpolate(reference_red[i][j], reference_red[i][j + 1],
                                             reference_red[i + 1][j], reference_red[i + 1][j + 1], fx, fy);
      end

    // Clip the luma residual
    for (int i = 0; i < block_size; i++)
      for (int j = 0; j < block_size; j++) begin
        residual[i][j] = absolute(interpolated_luma[i][j] - current_luma[i][j]);
        if (residual[i][j] > frame.clip_level) residual[i][j] = frame.clip_level;
      end

    // Sum the window, map it through the curve and weight luma and the pair's chroma
    last = last_row(frame, by);
    half_width = (frame.window_width - 1) / 2;
    half_height = (frame.window_height - 1) / 2;
    for (int i = 0; i < block_size; i++)
      for (int j = 0; j < block_size; j++) begin
        window_sum = 0;
        for (int di = -half_height; di <= half_height; di++)
          for (int dj = -half_width; dj <= half_width; dj++)
            window_sum += residual[clamp(i + di, 0, last)][clamp(j + dj, 0, 15)];
        weight = curve_weight(frame, window_sum);
        partition_weight[partition][i][j] = weight;
        partition_luma[partition][i][j] = weight * interpolated_luma[i][j];
        if (j % 2 == 0) partition_chroma[partition][i][j] = weight * interpolated_blue[i][j];
        else partition_chroma[partition][i][j] = weight * interpolated_red[i][j - 1];
      end
  endfunction

  // Sum and normalize the pixels of one block into output_luma and output_chroma
  function automatic void filter_pixels(input frame_config_t frame, input int bx, input int by,
                                        input bit [63:0] vectors);
    longint sum_luma;
    longint sum_chroma;
    int denominator;
    int enable;

    current_block(frame, bx, by);
    for (int k = 0; k < PARTITIONS; k++) partition_block(frame, k, bx, by, vectors);

    for (int i = 0; i < block_size; i++)
      for (int j = 0; j < block_size; j++) begin
        sum_luma = longint'(frame.own_weight) * current_luma[i][j];
        sum_chroma = longint'(frame.own_weight) * current_chroma[i][j];
        denominator = frame.own_weight;
        for (int k = 0; k < PARTITIONS; k++) begin
          enable = (frame.reference_enable >> k) & 1;
          sum_luma += enable * partition_luma[k][i][j];
          sum_chroma += enable * partition_chroma[k][i][j];
          denominator += enable * partition_weight[k][i][j];
        end
        if (denominator == 0) begin
          output_luma[i][j] = current_luma[i][j];
          output_chroma[i][j] = current_chroma[i][j];
        end else begin
          output_luma[i][j] = normalize(sum_luma, denominator);
          output_chroma[i][j] = normalize(sum_chroma, denominator);
        end
      end
  endfunction

  // Pack pixels 2q and 2q + 1 as {Y(2q+1), C(2q+1), Y(2q), C(2q)}
  function automatic bit [39:0] pack_pair(int luma_even, int chroma_even, int luma_odd, int chroma_odd);
    return {luma_odd[9:0], chroma_odd[9:0], luma_even[9:0], chroma_even[9:0]};
  endfunction

  // Compute every block row into output_bytes as the write master stores it
  function automatic void filter_block(input frame_config_t frame, input int bx, input int by,
                                       input bit [63:0] vectors);
    bit [39:0] word;

    filter_pixels(frame, bx, by, vectors);
    for (int i = 0; i < block_size; i++)
      for (int q = 0; q < block_size / 2; q++) begin
        word = pack_pair(output_luma[i][2 * q], output_chroma[i][2 * q], output_luma[i][2 * q + 1],
                         output_chroma[i][2 * q + 1]);
        for (int b = 0; b < pair_bytes; b++) output_bytes[i][5 * q + b] = word[8 * b +: 8];
      end
  endfunction

  // Locate byte b of block row i
  function automatic longint unsigned output_address(input frame_config_t frame, input int bx, input int by,
                                                     input int i, input int b);
    return longint'(frame.output_base) + longint'(16 * by + i) * frame.stride + 40 * bx + b;
  endfunction

  // Fields of FRAME_START, added in Release 2.2
  localparam bit [31:0] FRAME_STARTED = 32'h1;
  localparam bit [31:0] START_ENABLE = 32'h2;

  // Step FRAME_START over one clock edge. A write of 1 to FRAME_STARTED is
  // applied before a frame start at the same edge, so the start wins.
  function automatic bit [31:0] frame_start_next(bit [31:0] value, bit write, bit [31:0] data, bit frame_start);
    bit [31:0] next;

    next = value;
    if (write) begin
      next &= ~(data & FRAME_STARTED);
      next = (next & ~START_ENABLE) | (data & START_ENABLE);
    end
    if (frame_start) next |= FRAME_STARTED;
    return next;
  endfunction

  // Level of irq one cycle after the interrupt registers hold these values
  function automatic bit interrupt_level(bit [31:0] int_status, bit [31:0] int_enable, bit [31:0] frame_start);
    return (int_status[3:0] & int_enable[3:0]) != 0 || (frame_start[0] && frame_start[1]);
  endfunction

  // Return the working set after reset
  function automatic frame_config_t reset_config();
    frame_config_t frame;

    frame.width_blocks = 120;
    frame.height_blocks = 68;
    frame.width = 1920;
    frame.height = 1080;
    frame.stride = 4800;
    frame.current_base = 0;
    frame.output_base = 0;
    for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = 0;
    frame.noise_scale = 256;
    frame.clip_level = 1023;
    frame.own_weight = 64;
    frame.reference_enable = 'hF;
    for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = 255 - 8 * k > 0 ? 255 - 8 * k : 0;
    frame.window_width = WINDOW_WIDTH;
    frame.window_height = WINDOW_HEIGHT;
    return frame;
  endfunction

endpackage
