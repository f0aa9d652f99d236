// Coarse-map output: level-0 pass-3 beats, two north words each.
// A two-entry beat buffer feeds an output word register, the low half of the head
// beat first. Word 0 of a map carries the start-of-map flag and the frame's map tag.
module dre_cmap_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_pin,
  input  logic        stall,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [95:0] result_data,
  input  logic        result_cmap,
  input  logic        result_map_first,
  input  logic [7:0]  map_tag,

  output logic        cmap_valid,
  input  logic        cmap_ready,
  output logic [63:0] cmap_data,
  output logic        full_next
);

  localparam int ENTRY_W = 1 + 8 + 96;

  logic               head_valid_q;
  logic               tail_valid_q;
  logic [ENTRY_W-1:0] head_q;
  logic [ENTRY_W-1:0] tail_q;
  logic               word_valid_q;
  logic [63:0]        word_q;
  logic               high_half_q;

  // word register
  logic transfer;
  logic word_load;
  logic pop;

  assign cmap_valid = word_valid_q && !reset_pin;
  assign transfer = cmap_valid && cmap_ready;
  assign word_load = head_valid_q && (!word_valid_q || transfer);
  assign pop = word_load && high_half_q;

  // beat buffer
  logic               push;
  logic [ENTRY_W-1:0] push_entry;

  assign push = result_valid && !stall && result_cmap;
  assign push_entry = {result_map_first, map_tag, result_data};

  logic [1:0] count;
  logic [1:0] remaining;
  logic [1:0] count_next;
  logic       head_load;
  logic       tail_load;

  assign count = {1'b0, head_valid_q} + {1'b0, tail_valid_q};
  assign remaining = count - {1'b0, pop};
  assign count_next = remaining + {1'b0, push};
  assign head_load = (pop && tail_valid_q) || (push && remaining == 2'd0);
  assign tail_load = push && remaining == 2'd1;

  logic head_clock;
  logic tail_clock;
  logic word_clock;

  dre_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  dre_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clock)
  );

  dre_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (word_load),
    .scan_en  (scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= tail_valid_q && pop ? tail_q : push_entry;
  end

  always_ff @(posedge tail_clock) begin
    tail_q <= push_entry;
  end

  // words of the head beat
  logic        map_first;
  logic [7:0]  tag;
  logic [95:0] pixels;
  logic [63:0] low_word;
  logic [63:0] high_word;

  assign {map_first, tag, pixels} = head_q;
  assign low_word = {
    4'h0, pixels[47:36],
    map_first ? tag[3:0] : 4'h0, pixels[35:24],
    map_first ? tag[7:4] : 4'h0, pixels[23:12],
    map_first, 3'b000, pixels[11:0]
  };
  assign high_word = {
    4'h0, pixels[95:84],
    4'h0, pixels[83:72],
    4'h0, pixels[71:60],
    4'h0, pixels[59:48]
  };

  always_ff @(posedge word_clock) begin
    word_q <= high_half_q ? high_word : low_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      high_half_q <= 1'b0;
    end else begin
      head_valid_q <= count_next != 2'd0;
      tail_valid_q <= count_next == 2'd2;
      word_valid_q <= word_load || (word_valid_q && !transfer);
      high_half_q <= high_half_q ^ word_load;
    end
  end

  assign cmap_data = word_q;
  assign full_next = count_next == 2'd2;

endmodule
