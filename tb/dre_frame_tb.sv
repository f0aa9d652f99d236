// One full-size frame at full rate, checked beat for beat, for the frame cycle count
`timescale 1ns/1ps

module dre_frame_tb;

  import dre_tb_pkg::*;

  localparam int CASE_WORDS = 25;
  localparam int MAX_DISP = 1 + 240 * 1200 + 1;
  localparam int MAX_CMAP = 120 * 300 + 1;
  localparam int MAX_ROW = 1920;
  localparam int MAX_GROUPS = 240;
  localparam int FRAME_BUDGET = 1650000;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int CYCLE_LIMIT = 2500000;
  localparam int DRAIN_CYCLES = 100;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_EDGES = 8;

  localparam int STEP_LEVEL [7] = '{0, 1, 2, 2, 1, 2, 2};
  localparam int STEP_ROW [7] = '{0, 0, 0, 1, 1, 2, 3};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [511:0] desc_data = '0;
  logic disp_valid;
  logic disp_ready = 1'b1;
  logic [95:0] disp_data;
  logic prior_valid = 1'b0;
  logic prior_ready;
  logic [63:0] prior_data = '0;
  logic cmap_valid;
  logic cmap_ready = 1'b1;
  logic [63:0] cmap_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dre dut (
    .clk,
    .rst_n,
    .desc_valid,
    .desc_ready,
    .desc_data,
    .disp_valid,
    .disp_ready,
    .disp_data,
    .prior_valid,
    .prior_ready,
    .prior_data,
    .cmap_valid,
    .cmap_ready,
    .cmap_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  always #0.5 clk = ~clk;

  // case and expected streams
  logic [31:0] case_words [CASE_WORDS];
  logic [95:0] disp_expected [MAX_DISP];
  logic [63:0] cmap_expected [MAX_CMAP];
  logic [511:0] header;
  logic [31:0] gen_seed;
  logic [31:0] ramp;
  logic [31:0] noise;
  logic [31:0] prior_seed;
  logic [7:0] prior_tag;
  int width;
  int height;
  int disp_total;
  int cmap_total;
  int prior_total;
  int prior_row_words;

  // descriptor stream: the header, then every row's four passes in order
  logic [31:0] row_right [MAX_ROW];
  logic [511:0] row_beats [MAX_GROUPS];
  bit header_sent = 1'b0;
  bit desc_done = 1'b0;
  int desc_r = 0;
  int desc_step = 0;
  int desc_pass = 0;
  int desc_group = 0;
  int desc_groups = 0;
  int desc_taken = 0;
  int prior_next = 0;

  // counts
  int edge_n = 0;
  int header_edge = -1;
  int last_disp_edge = -1;
  int last_progress = 0;
  int disp_next = 0;
  int cmap_next = 0;
  int error_count = 0;
  bit running = 1'b0;

  task automatic report_error(input string text);
    $display("ERROR cycle %0d: %s", edge_n, text);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $fatal(1, "bench stopped");
    end
  endtask

  task automatic load_row(input int level, input int row);
    int row_width;
    int disparity;
    int x;
    logic [31:0] left;
    row_width = width >> (2 - level);
    for (int n = 0; n < row_width; n++)
      row_right[n] = mix(gen_seed, 0, level, row, n);
    for (int g = 0; g < row_width / 8; g++) begin
      for (int i = 0; i < 8; i++) begin
        x = 8 * g + i;
        disparity = ramp_disparity(ramp, level, x, row);
        left = x >= disparity ? row_right[x - disparity] : '0;
        left = left ^ (mix(gen_seed, 1, level, row, x) & mix(gen_seed, 2, level, row, x)
                       & mix(gen_seed, 3, level, row, x) & noise);
        row_beats[g][32 * i +: 32] = left;
        row_beats[g][256 + 32 * i +: 32] = row_right[x];
      end
    end
    desc_groups = row_width / 8;
  endtask

  task automatic select_row();
    load_row(STEP_LEVEL[desc_step], (desc_r << STEP_LEVEL[desc_step]) + STEP_ROW[desc_step]);
  endtask

  task automatic advance_descriptor();
    if (!header_sent) begin
      header_sent = 1'b1;
      select_row();
      return;
    end
    desc_group++;
    if (desc_group < desc_groups)
      return;
    desc_group = 0;
    desc_pass++;
    if (desc_pass < 4)
      return;
    desc_pass = 0;
    desc_step++;
    if (desc_step == 7) begin
      desc_step = 0;
      desc_r++;
      if (desc_r == height / 4) begin
        desc_done = 1'b1;
        return;
      end
    end
    select_row();
  endtask

  function automatic logic [63:0] prior_word(input int w);
    int u;
    int v;
    int entry;
    logic [63:0] word;
    v = w / prior_row_words;
    word = '0;
    for (int i = 0; i < 4; i++) begin
      u = 4 * (w % prior_row_words) + i;
      entry = 16 * ramp_disparity(ramp, 0, u, v) + int'(mix(prior_seed, 4, 0, v, u) & 32'd15);
      if (entry > 4095)
        entry = 4095;
      word[16 * i +: 12] = 12'(entry);
    end
    if (w == 0)
      word = word | map_flag_word(prior_tag);
    return word;
  endfunction

  // Every edge: take and check the transfers, then offer the next beat and
  // word at once, so both inputs run at full rate.
  always @(posedge clk) begin
    edge_n++;
    if (running) begin
      if (desc_valid && desc_ready === 1'b1) begin
        if (!header_sent)
          header_edge = edge_n;
        desc_taken++;
        advance_descriptor();
        last_progress = edge_n;
      end
      if (prior_valid && prior_ready === 1'b1) begin
        prior_next++;
        last_progress = edge_n;
      end
      if (disp_valid === 1'b1 && disp_ready) begin
        if (disp_next >= disp_total)
          report_error($sformatf("east beat %h after the last expected beat", disp_data));
        else if (disp_next == 0 && frame_start_beat(disp_data)) begin
          if (disp_data[0] !== disp_expected[0][0])
            report_error($sformatf("frame-start flag: expected %b, seen %b", disp_expected[0][0], disp_data[0]));
        end
        else if (disp_data !== disp_expected[disp_next])
          report_error($sformatf("east beat %0d: expected %h, got %h", disp_next, disp_expected[disp_next], disp_data));
        disp_next++;
        last_disp_edge = edge_n;
        last_progress = edge_n;
      end
      if (cmap_valid === 1'b1 && cmap_ready) begin
        if (cmap_next >= cmap_total)
          report_error($sformatf("coarse-map word %h after the last expected word", cmap_data));
        else if (cmap_data !== cmap_expected[cmap_next])
          report_error($sformatf("coarse-map word %0d: expected %h, got %h", cmap_next, cmap_expected[cmap_next], cmap_data));
        cmap_next++;
        last_progress = edge_n;
      end
      if ($isunknown({desc_ready, prior_ready, disp_valid, cmap_valid}))
        report_error("handshake output unknown");

      desc_valid <= !desc_done;
      desc_data <= header_sent ? row_beats[desc_group] : header;
      prior_valid <= prior_next < prior_total;
      prior_data <= prior_word(prior_next);

      if (edge_n - last_progress > WATCHDOG_CYCLES)
        begin
          $display("BENCH FAIL: no transfer for %0d cycles; east %0d of %0d, north %0d of %0d, prior %0d of %0d, %0d beats taken",
                   WATCHDOG_CYCLES, disp_next, disp_total, cmap_next, cmap_total, prior_next, prior_total, desc_taken);
          $fatal(1, "watchdog");
        end
    end
    if (edge_n > CYCLE_LIMIT) begin
      $display("BENCH FAIL: run passed %0d cycles", CYCLE_LIMIT);
      $fatal(1, "watchdog");
    end
  end

  initial begin
    string prefix;
    if (!$value$plusargs("case=%s", prefix)) begin
      $display("BENCH FAIL: no +case=PREFIX");
      $fatal(1, "no case");
    end
    for (int i = 0; i < MAX_DISP; i++)
      disp_expected[i] = 'x;
    for (int i = 0; i < MAX_CMAP; i++)
      cmap_expected[i] = 'x;
    $readmemh({prefix, ".case"}, case_words);
    $readmemh({prefix, ".disp"}, disp_expected);
    $readmemh({prefix, ".cmap"}, cmap_expected);

    for (int i = 0; i < 16; i++)
      header[32 * i +: 32] = case_words[1 + i];
    gen_seed = case_words[17];
    ramp = case_words[18];
    noise = case_words[19];
    prior_seed = case_words[21];
    prior_tag = case_words[22][7:0];
    width = header_width(header);
    height = header_height(header);
    disp_total = 1 + width / 8 * height;
    cmap_total = width / 16 * (height / 4);
    prior_row_words = header_prior_w(header) / 16;
    prior_total = prior_row_words * (header_prior_h(header) / 4);
    if (case_words[0] != 1 || !header_valid(header) || case_words[20] != 1 || case_words[23] != 0)
      report_error("the case must hold one legal frame with a generated prior map and generated descriptors");
    if (disp_total > MAX_DISP - 1 || cmap_total > MAX_CMAP - 1)
      report_error($sformatf("%0dx%0d needs more than the bench holds", width, height));
    if ($isunknown(disp_expected[disp_total - 1]) || !$isunknown(disp_expected[disp_total])
        || $isunknown(cmap_expected[cmap_total - 1]) || !$isunknown(cmap_expected[cmap_total]))
      report_error("the expected files do not hold exactly the frame's east beats and coarse-map words");
    // The bench sends the whole map and requires it taken, so the frame is seeded from it
    if (!frame_start_beat(disp_expected[0]) || disp_expected[0][0] !== 1'b1)
      report_error($sformatf("the expected stream must open with a frame-start beat with the prior flag set, not %h", disp_expected[0]));
    if (error_count > 0)
      $fatal(1, "bad case");
    $display("frame %0dx%0d: %0d east beats, %0d coarse-map words, %0d prior words",
             width, height, disp_total, cmap_total, prior_total);

    repeat (RESET_EDGES)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (2)
      @(posedge clk);
    desc_valid <= 1'b1;
    desc_data <= header;
    prior_valid <= prior_total > 0;
    prior_data <= prior_word(0);
    last_progress = edge_n;
    running = 1'b1;

    wait (desc_done && disp_next == disp_total && cmap_next == cmap_total);
    repeat (DRAIN_CYCLES)
      @(posedge clk);
    if (prior_next != prior_total)
      report_error($sformatf("the engine took %0d of the map's %0d prior words", prior_next, prior_total));
    if (disp_next != disp_total || cmap_next != cmap_total)
      report_error($sformatf("%0d of %0d east beats and %0d of %0d coarse-map words", disp_next, disp_total, cmap_next, cmap_total));
    $display("checked %0d east beats and %0d coarse-map words, %0d descriptor beats taken", disp_next, cmap_next, desc_taken);
    $display("FIGURE frame_cycles %0d", last_disp_edge - header_edge);
    $display("frame budget %0d cycles", FRAME_BUDGET);
    if (last_disp_edge - header_edge > FRAME_BUDGET)
      report_error($sformatf("the frame took %0d cycles, over the budget of %0d", last_disp_edge - header_edge, FRAME_BUDGET));
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
