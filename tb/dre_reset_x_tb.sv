// Control outputs after a minimum reset from an unknown state, idle and in traffic
`timescale 1ns/1ps

module dre_reset_x_tb;

  import dre_tb_pkg::*;

  localparam int RESET_EDGES = 4;
  localparam int WIDTH = 64;
  localparam int HEIGHT = 16;
  localparam int FRAME_BEATS = 4 * (WIDTH / 32 * HEIGHT / 4 + WIDTH / 16 * HEIGHT / 2 + WIDTH / 8 * HEIGHT);
  localparam int PRIOR_WORDS = WIDTH / 16 * (HEIGHT / 4);
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 500;
  localparam int AFTER_CYCLES = 300;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [511:0] desc_data = '0;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic [95:0] disp_data;
  logic prior_valid = 1'b0;
  logic prior_ready;
  logic [63:0] prior_data = '0;
  logic cmap_valid;
  logic cmap_ready = 1'b0;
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

  // Edge count, and the edges of the reset in progress. E_a is the first
  // edge that samples rst_n low and E_b the first that samples it high again.
  int edge_n = 0;
  int edge_a = -1;
  int edge_b = -1;
  int resets = 0;
  bit checking = 1'b0;
  int error_count = 0;
  int checked_cycles = 0;
  int low_cycles = 0;
  int unknown_before = 0;

  // traffic
  bit traffic = 1'b0;
  bit offer_all = 1'b0;
  logic [31:0] lfsr = 32'h1234_5679;
  int desc_index = 0;
  int prior_index = 0;
  int desc_taken = 0;
  int prior_taken = 0;
  int disp_taken = 0;
  int cmap_taken = 0;
  int frame_starts = 0;

  function automatic logic [511:0] header_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32 * i +: 32] = pattern_word(i);
    beat[32 +: 11] = 11'(WIDTH);
    beat[48 +: 11] = 11'(HEIGHT);
    beat[64 +: 11] = 11'(WIDTH);
    beat[80 +: 11] = 11'(HEIGHT);
    beat[95] = 1'b1;
    beat[96 +: 8] = 8'd10;
    beat[104 +: 8] = 8'h01;
    beat[112 +: 8] = 8'h00;
    for (int w = 4; w < 10; w++)
      beat[32 * w +: 24] = '0;
    beat[128 +: 24] = 24'h001000;
    beat[256 +: 24] = 24'h001000;
    beat[320 +: 32] = 32'h0000_1000;
    return beat;
  endfunction

  function automatic logic [511:0] data_beat(input int index);
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32 * i +: 32] = hash32(32'(index * 16 + i));
    return beat;
  endfunction

  function automatic logic [63:0] prior_word(input int index);
    logic [63:0] word;
    for (int i = 0; i < 4; i++)
      word[16 * i +: 16] = 16'(hash32(32'(index * 4 + i + 7)) & 32'h0FFF);
    if (index == 0)
      word = word | map_flag_word(8'h00);
    return word;
  endfunction

  task automatic report_error(input string text);
    $display("ERROR cycle %0d (reset %0d, E_a %0d, E_b %0d): %s", edge_n, resets, edge_a, edge_b, text);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $fatal(1, "bench stopped");
    end
  endtask

  // Every edge: the transfers it makes, then the checks of the cycle that it
  // starts, once the outputs have settled
  always @(posedge clk) begin
    bit desc_moved;
    bit prior_moved;
    bit disp_moved;
    bit cmap_moved;
    desc_moved = checking && desc_valid && desc_ready === 1'b1;
    prior_moved = checking && prior_valid && prior_ready === 1'b1;
    disp_moved = checking && disp_valid === 1'b1 && disp_ready;
    cmap_moved = checking && cmap_valid === 1'b1 && cmap_ready;
    edge_n++;

    if (rst_n === 1'b0 && (edge_a < 0 || edge_b >= 0 && edge_a < edge_b)) begin
      edge_a = edge_n;
      edge_b = -1;
      resets++;
    end
    if (rst_n === 1'b1 && edge_a >= 0 && edge_b < 0)
      edge_b = edge_n;

    if (desc_moved) begin
      desc_taken++;
      desc_index = (desc_index + 1) % (FRAME_BEATS + 1);
    end
    if (prior_moved) begin
      prior_taken++;
      prior_index = (prior_index + 1) % PRIOR_WORDS;
    end
    if (disp_moved) begin
      disp_taken++;
      if (frame_start_beat(disp_data))
        frame_starts++;
    end
    if (cmap_moved)
      cmap_taken++;

    #0.25;
    if (edge_a < 0 && $isunknown({desc_ready, prior_ready, disp_valid, cmap_valid}))
      unknown_before++;
    if (edge_a >= 0 && (edge_b < 0 || edge_n <= edge_b + 1)) begin
      low_cycles++;
      if (desc_ready !== 1'b0 || prior_ready !== 1'b0 || disp_valid !== 1'b0 || cmap_valid !== 1'b0)
        report_error($sformatf("E_a+%0d: desc_ready %b prior_ready %b disp_valid %b cmap_valid %b, all must be low",
                               edge_n - edge_a, desc_ready, prior_ready, disp_valid, cmap_valid));
    end
    if (edge_b >= 0 && edge_n >= edge_b + 2)
      checking = 1'b1;
    if (checking) begin
      checked_cycles++;
      if ($isunknown({desc_ready, prior_ready, disp_valid, cmap_valid, scan_out}))
        report_error($sformatf("control output unknown: desc_ready %b prior_ready %b disp_valid %b cmap_valid %b scan_out %b",
                               desc_ready, prior_ready, disp_valid, cmap_valid, scan_out));
      if (disp_valid === 1'b1 && $isunknown(disp_data))
        report_error($sformatf("east beat offered with unknown data %h", disp_data));
      if (cmap_valid === 1'b1 && $isunknown(cmap_data))
        report_error($sformatf("coarse-map word offered with unknown data %h", cmap_data));
    end
  end

  // Inputs change at falling edges: random handshakes in traffic, every
  // transfer offered while a reset is driven.
  always @(negedge clk) begin
    lfsr = xorshift(lfsr);
    desc_data <= desc_index == 0 ? header_beat() : data_beat(desc_index);
    prior_data <= prior_word(prior_index);
    desc_valid <= offer_all || traffic && lfsr[1:0] != 2'b00;
    prior_valid <= offer_all || traffic && lfsr[3:2] != 2'b00;
    disp_ready <= offer_all || traffic && lfsr[5:4] != 2'b00;
    cmap_ready <= offer_all || traffic && lfsr[7:6] != 2'b00;
  end

  task automatic minimum_reset();
    @(negedge clk);
    offer_all = 1'b1;
    rst_n <= 1'b0;
    repeat (RESET_EDGES)
      @(negedge clk);
    rst_n <= 1'b1;
    desc_index = 0;
    prior_index = 0;
    repeat (2)
      @(negedge clk);
    offer_all = 1'b0;
  endtask

  initial begin
    // a few cycles of the unknown start before the first reset
    repeat (3)
      @(negedge clk);
    minimum_reset();

    repeat (IDLE_CYCLES)
      @(negedge clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES)
      @(negedge clk);
    if (desc_taken < 100 || prior_taken == 0 || frame_starts == 0 || disp_taken < 2 || cmap_taken == 0)
      report_error($sformatf("too little traffic before the second reset: %0d descriptor beats, %0d prior words, %0d east beats (%0d frame starts), %0d coarse-map words",
                             desc_taken, prior_taken, disp_taken, frame_starts, cmap_taken));

    // second reset in mid-frame, then a new frame
    minimum_reset();
    traffic = 1'b1;
    repeat (AFTER_CYCLES)
      @(negedge clk);

    $display("%0d resets of %0d edges, %0d cycles checked for unknowns, %0d cycles checked low", resets, RESET_EDGES,
             checked_cycles, low_cycles);
    $display("taken: %0d descriptor beats, %0d prior words; sent: %0d east beats (%0d frame starts), %0d coarse-map words",
             desc_taken, prior_taken, disp_taken, frame_starts, cmap_taken);
    $display("%0d cycles with an unknown handshake output before the first reset", unknown_before);
    // A four-state run must start unknown, or it shows nothing.
    if ($test$plusargs("unknown_start") && unknown_before == 0)
      report_error("the handshake outputs were known before the first reset, so the run did not start unknown");
    if (resets != 2 || low_cycles != 2 * (RESET_EDGES + 2))
      report_error($sformatf("%0d resets and %0d low cycles seen, 2 and %0d expected", resets, low_cycles, 2 * (RESET_EDGES + 2)));
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
