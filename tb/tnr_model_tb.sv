// Reference model hand checks

`timescale 1ns / 1ps

module tnr_model_tb;

  import tnr_model_pkg::*;

  int failures = 0;
  int checks = 0;
  string scene_name = "";
  frame_config_t frame;
  bit [63:0] vectors;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic expect_equal(string what, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("MODEL FAIL: %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  // Store one pair at pair q of a line
  function automatic void write_pair(longint unsigned line_address, int pair, int blue, int luma_even,
                                     int red, int luma_odd);
    bit [39:0] word;

    word = pack_pair(luma_even, blue, luma_odd, red);
    for (int b = 0; b < pair_bytes; b++) memory[memory_index(line_address + 5 * pair + b)] = word[8 * b +: 8];
  endfunction

  function automatic void fill_random();
    for (int a = 0; a < 'h100000; a++) memory[a] = 8'(next_random());
  endfunction

  function automatic void small_geometry(int height);
    frame = reset_config();
    frame.width_blocks = 2;
    frame.height_blocks = (height + 15) / 16;
    frame.width = 32;
    frame.height = height;
    frame.stride = 96;
    frame.current_base = 'h0_0000;
    for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = 'h1_0000 * (k + 1);
    frame.output_base = 'h8_0000;
    frame.window_width = 3;
    frame.window_height = 3;
  endfunction

  // Constant frames, optionally with the past frames offset
  function automatic void build_constant(bit offset);
    small_geometry(16);
    fill_random();
    for (int y = 0; y < frame.height; y++)
      for (int q = 0; q < frame.width / 2; q++) begin
        write_pair(frame.current_base + y * frame.stride, q, 512, 400, 300, 400);
        for (int k = 0; k < PARTITIONS; k++)
          if (offset) write_pair(frame.reference_base[k] + y * frame.stride, q, 520, 420, 300, 420);
          else write_pair(frame.reference_base[k] + y * frame.stride, q, 512, 400, 300, 400);
      end
    vectors = {16'h0000, 16'hFB03, 16'h8080, 16'h7F7F};
  endfunction

  // Luma 8x + 32y, Cb 17q + 1, Cr 600 - 13q + y in every past frame
  function automatic void build_gradient();
    small_geometry(20);
    fill_random();
    frame.own_weight = 0;
    for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = 255;
    for (int y = 0; y < frame.height; y++)
      for (int q = 0; q < frame.width / 2; q++)
        for (int k = 0; k < PARTITIONS; k++)
          write_pair(frame.reference_base[k] + y * frame.stride, q, 17 * q + 1, 16 * q + 32 * y,
                     600 - 13 * q + y, 16 * q + 8 + 32 * y);
    vectors = {4{16'hFD03}};
  endfunction

  // Past frames with luma 300, chroma (400, 600) in pair 0, (600, 400) in pair 1 and 512 beyond, fetched
  // one whole pixel to the right at full reference weight
  function automatic void build_siting();
    small_geometry(16);
    fill_random();
    frame.own_weight = 0;
    for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = 255;
    for (int y = 0; y < frame.height; y++)
      for (int q = 0; q < frame.width / 2; q++)
        for (int k = 0; k < PARTITIONS; k++)
          write_pair(frame.reference_base[k] + y * frame.stride, q, q == 0 ? 400 : (q == 1 ? 600 : 512), 300,
                     q == 0 ? 600 : (q == 1 ? 400 : 512), 300);
    vectors = {4{16'h0002}};
  endfunction

  // Flat past frames against a current frame with one outlier and dark padding
  function automatic void build_window();
    small_geometry(20);
    fill_random();
    frame.noise_scale = 4096;
    for (int y = 0; y < 16 * frame.height_blocks; y++)
      for (int q = 0; q < frame.width / 2; q++) begin
        if (y >= frame.height) write_pair(frame.current_base + y * frame.stride, q, 512, 0, 512, 0);
        else if (y == 5 && q == 0) write_pair(frame.current_base + y * frame.stride, q, 512, 600, 512, 510);
        else write_pair(frame.current_base + y * frame.stride, q, 512, 510, 512, 510);
        if (y < frame.height)
          for (int k = 0; k < PARTITIONS; k++)
            write_pair(frame.reference_base[k] + y * frame.stride, q, 512, 500, 512, 500);
      end
    vectors = 64'h0;
  endfunction

  function automatic void build_zero();
    small_geometry(24);
    fill_random();
    frame.own_weight = 0;
    for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = 0;
    vectors = {next_random(), next_random()};
  endfunction

  task automatic build_scene(string name);
    if (name == scene_name) return;
    scene_name = name;
    $display("model check: scene %s", name);
    case (name)
      "constant": build_constant(0);
      "offset": build_constant(1);
      "gradient": build_gradient();
      "window": build_window();
      "window5": begin
        build_window();
        frame.window_width = 5;
      end
      "zero": build_zero();
      "siting": build_siting();
      default: begin
        failures++;
        $display("MODEL FAIL: unknown scene %s", name);
      end
    endcase
  endtask

  function automatic int test_curve(string name, int point);
    if (name == "reset") return 255 - 8 * point > 0 ? 255 - 8 * point : 0;
    if (name == "ramp") return 8 * point < 255 ? 8 * point : 255;
    return 0;
  endfunction

  task automatic run_line(string line);
    string keyword;
    string name;
    int a, b, c, d, e, f, g, h, i;
    int count;
    bit [39:0] word;
    frame_config_t curve_frame;

    count = $sscanf(line, "%s", keyword);
    if (count < 1 || keyword.len() == 0 || keyword[0] == "#") return;

    case (keyword)
      "interpolate": begin
        count = $sscanf(line, "%s %d %d %d %d %d %d %d", keyword, a, b, c, d, e, f, g);
        expect_equal(line, interpolate(a, b, c, d, e, f), g);
      end
      "weight": begin
        count = $sscanf(line, "%s %s %d %d %d", keyword, name, a, b, c);
        curve_frame = reset_config();
        curve_frame.noise_scale = a;
        for (int k = 0; k < CURVE_POINTS; k++) curve_frame.curve[k] = test_curve(name, k);
        expect_equal(line, curve_weight(curve_frame, b), c);
      end
      "normalize": begin
        count = $sscanf(line, "%s %d %d %d", keyword, a, b, c);
        expect_equal(line, normalize(a, b), c);
      end
      "decode": begin
        count = $sscanf(line, "%s %h %h %h %h %h %d %d %d %d", keyword, a, b, c, d, e, f, g, h, i);
        memory[0] = 8'(a);
        memory[1] = 8'(b);
        memory[2] = 8'(c);
        memory[3] = 8'(d);
        memory[4] = 8'(e);
        word = read_pair(0, 0);
        expect_equal({line, " Cb"}, int'(word[9:0]), f);
        expect_equal({line, " Y0"}, pair_luma(word, 0), g);
        expect_equal({line, " Cr"}, int'(word[29:20]), h);
        expect_equal({line, " Y1"}, pair_luma(word, 1), i);
        scene_name = "";
      end
      "pack": begin
        count = $sscanf(line, "%s %d %d %d %d %h %h %h %h %h", keyword, a, b, c, d, e, f, g, h, i);
        word = pack_pair(a, b, c, d);
        expect_equal({line, " byte 0"}, int'(word[7:0]), e);
        expect_equal({line, " byte 1"}, int'(word[15:8]), f);
        expect_equal({line, " byte 2"}, int'(word[23:16]), g);
        expect_equal({line, " byte 3"}, int'(word[31:24]), h);
        expect_equal({line, " byte 4"}, int'(word[39:32]), i);
      end
      "uniform": begin
        count = $sscanf(line, "%s %s %d %d %d %d %d %d %d", keyword, name, a, b, c, d, e, f, g);
        build_scene(name);
        filter_pixels(frame, a, b, vectors);
        for (int row = c; row <= d; row++)
          for (int column = 0; column < block_size; column++) begin
            expect_equal($sformatf("%s: luma (%0d, %0d)", line, row, column), output_luma[row][column], e);
            expect_equal($sformatf("%s: chroma (%0d, %0d)", line, row, column), output_chroma[row][column],
                         column % 2 == 0 ? f : g);
          end
      end
      "pixel": begin
        count = $sscanf(line, "%s %s %d %d %d %d %d %d", keyword, name, a, b, c, d, e, f);
        build_scene(name);
        filter_pixels(frame, a, b, vectors);
        expect_equal({line, " luma"}, output_luma[c][d], e);
        expect_equal({line, " chroma"}, output_chroma[c][d], f);
      end
      "unchanged": begin
        count = $sscanf(line, "%s %s", keyword, name);
        build_scene(name);
        for (int by = 0; by < frame.height_blocks; by++)
          for (int bx = 0; bx < frame.width_blocks; bx++) begin
            filter_block(frame, bx, by, vectors);
            for (int row = 0; row < block_size; row++)
              for (int column = 0; column < 5 * block_size / 2; column++)
                expect_equal($sformatf("%s: block (%0d, %0d) row %0d byte %0d", line, bx, by, row, column),
                             output_bytes[row][column],
                             memory[frame.current_base + (16 * by + row) * frame.stride + 40 * bx + column]);
          end
      end
      default: begin
        failures++;
        $display("MODEL FAIL: unparsed line: %s", line);
      end
    endcase
  endtask

  initial begin
    int file;
    int lines;
    string line;
    string path;

    allocate_memory();
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/model_cases.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL FAIL: cannot open %s", path);
      $finish;
    end

    lines = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      lines++;
      run_line(line);
    end
    $fclose(file);

    $display("model check: %0d lines, %0d checks, %0d failures", lines, checks, failures);
    if (failures == 0 && checks > 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
    $finish;
  end

endmodule
