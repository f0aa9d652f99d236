// Row store and window read. The right descriptors of the current pass are held twice, in
// set A and set B of four banks, word w in bank w mod 4 at address w/4. Set A takes word k in
// its issue cycle and set B takes it in the next unstalled cycle, so a window word in bank
// k mod 4 is read from set B, the other banks from set A, and word k from the issue register.
// The next stage lines the four window words up in order and drops the first half word when
// the window starts in the upper half. A stall stops every bank's clock, so the read data stay
// on the outputs until the span registers take them.
module dre_row_store #(
  parameter int BAND  = 16,
  parameter int TAG_W = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        stall,
  input  logic                        scan_en,

  input  logic                        issue_valid,
  input  logic [7:0]                  issue_word,
  input  logic [7:0]                  issue_base,
  input  logic [255:0]                issue_left,
  input  logic [255:0]                issue_right,
  input  logic [TAG_W-1:0]            issue_tag,

  output logic                        span_valid,
  output logic [32*(BAND+10)-1:0]     span_data,
  output logic [255:0]                span_left,
  output logic [7:0]                  span_base,
  output logic [TAG_W-1:0]            span_tag
);

  localparam int WORDS_BITS = 32 * (BAND + 14);
  localparam int SPAN_BITS  = 32 * (BAND + 10);

  // Window geometry
  // The window starts at position 8k - b - (BAND-1), which is descriptor
  // (1 - b - BAND) mod 8 of word k - words_back, with words_back = (b + BAND + 6) >> 3.
  // Bank m holds the window word at address bank_index[m] >> 2, where
  // bank_index[m] = k + 3 - m - words_back, and that word lies left of the row start
  // when bank_index[m] is negative. We form bank_index as one subtraction of b[7:3]
  // with a carry, so the bank enables and addresses sit behind a single adder.
  localparam int BACK_WORDS = (BAND + 6) / 8;
  localparam int BACK_REST  = (BAND + 6) % 8;

  logic       back_carry;
  logic [5:0] words_back;
  logic [8:0] bank_index   [4];
  logic [1:0] bank_slot    [4];
  logic [3:0] bank_read;
  logic [3:0] bank_from_b;

  assign back_carry = ({1'b0, issue_base[2:0]} + 4'(BACK_REST)) > 4'd7;
  assign words_back = {1'b0, issue_base[7:3]} + 6'(BACK_WORDS) + {5'd0, back_carry};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bank_index[m] = {1'b0, issue_word} - {4'd0, issue_base[7:3]} - {8'd0, back_carry}
                      + 9'(3 - m - BACK_WORDS);
      bank_slot[m] = 2'(2'(m) - issue_word[1:0] + words_back[1:0]);
      bank_read[m] = issue_valid && !bank_index[m][8]
                     && (words_back[5:2] != 4'd0 || bank_slot[m] < words_back[1:0]);
      bank_from_b[m] = (issue_word[1:0] == 2'(m));
    end
  end

  // Slot selects for the next stage
  // Slot s holds word k - words_back + s, so word k sits in slot words_back. The
  // window always reaches BACK_WORDS words back, and the lower slots never take it.
  logic [3:0] select_a_next [4];
  logic [3:0] select_b_next [4];
  logic [3:BACK_WORDS] select_right_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int m = 0; m < 4; m++) begin
        select_a_next[s][m] = bank_read[m] && !bank_from_b[m] && (bank_slot[m] == 2'(s));
        select_b_next[s][m] = bank_read[m] && bank_from_b[m] && (bank_slot[m] == 2'(s));
      end
    end
    for (int s = BACK_WORDS; s < 4; s++)
      select_right_next[s] = (words_back == 6'(s));
  end

  // Issue registers
  logic                clk_issue;
  logic                fetch_valid;
  logic [7:0]          written_word;
  logic [255:0]        right_q;
  logic [255:0]        left_q;
  logic [7:0]          base_q;
  logic [TAG_W-1:0]    tag_q;
  logic [3:0]          select_a   [4];
  logic [3:0]          select_b   [4];
  logic [3:BACK_WORDS] select_right;

  dre_clock_gate u_gate_issue (
    .clk      (clk),
    .enable   (issue_valid),
    .scan_en  (scan_en),
    .gated_clk(clk_issue)
  );

  always_ff @(posedge clk_issue) begin
    written_word <= issue_word;
    right_q <= issue_right;
    left_q <= issue_left;
    base_q <= issue_base;
    tag_q <= issue_tag;
    select_a <= select_a_next;
    select_b <= select_b_next;
    select_right <= select_right_next;
  end

  // The beat issued in the cycle before is in its read stage, and its word is
  // still owed to set B.
  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else if (!stall)
      fetch_valid <= issue_valid;
  end

  // Bank controls
  // The word owed to set B is k - 1, in another bank than the set-B read, or the
  // last word of the pass before when k = 0, which reads no bank.
  //
  // A bank's clock runs only in a cycle in which the bank is enabled, so its read data
  // stay as its last read left them until its next access. A set-A bank whose last access
  // was a read of the address that this beat needs is therefore not read again, and its data
  // are on its outputs in the next cycle as if it had been. A write to the bank, or the
  // reset, ends that. With a smooth disparity, beat k + 1 finds two of its three set-A words
  // still on the outputs from beat k, so most cycles read one set-A bank instead of three.
  // Set B takes a write between any two reads of one bank, so it keeps nothing.
  logic         a_read    [4];
  logic         a_kept    [4];
  logic         a_enable  [4];
  logic         a_write   [4];
  logic [5:0]   a_address [4];
  logic         b_read    [4];
  logic         b_enable  [4];
  logic         b_write   [4];
  logic [5:0]   b_address [4];
  logic         a_kept_valid   [4];
  logic [5:0]   a_kept_address [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      a_write[m] = issue_valid && bank_from_b[m];
      a_read[m] = bank_read[m] && !bank_from_b[m];
      a_kept[m] = a_kept_valid[m] && a_kept_address[m] == bank_index[m][7:2];
      a_enable[m] = a_write[m] || (a_read[m] && !a_kept[m]);
      a_address[m] = a_write[m] ? issue_word[7:2] : bank_index[m][7:2];

      b_write[m] = fetch_valid && !stall && (written_word[1:0] == 2'(m));
      b_read[m] = bank_read[m] && bank_from_b[m];
      b_enable[m] = b_write[m] || b_read[m];
      b_address[m] = b_write[m] ? written_word[7:2] : bank_index[m][7:2];
    end
  end

  // The address that each set-A bank's read data hold, and whether they hold one
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (rst) begin
        a_kept_valid[m] <= 1'b0;
      end else if (a_enable[m]) begin
        a_kept_valid[m] <= !a_write[m];
      end
      if (a_enable[m])
        a_kept_address[m] <= a_address[m];
    end
  end

  // Banks
  logic [255:0] a_read_data [4];
  logic [255:0] b_read_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_bank
    dre_sram_row u_set_a (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (a_enable[m]),
      .write     (a_write[m]),
      .address   (a_address[m]),
      .write_data(issue_right),
      .read_data (a_read_data[m])
    );

    dre_sram_row u_set_b (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (b_enable[m]),
      .write     (b_write[m]),
      .address   (b_address[m]),
      .write_data(right_q),
      .read_data (b_read_data[m])
    );
  end

  // Set select, word order and the half-word shift
  logic [3:0]            right_slot;
  logic [2:0]            reach_low;
  logic                  upper_half;
  logic [WORDS_BITS-1:0] assembled;
  logic [SPAN_BITS-1:0]  shifted;

  assign right_slot = {select_right, {BACK_WORDS{1'b0}}};

  always_comb begin
    for (int t = 0; t < BAND + 14; t++) begin
      assembled[32*t +: 32] = right_slot[t/8] ? right_q[32*(t%8) +: 32] : 32'd0;
      for (int m = 0; m < 4; m++) begin
        if (select_a[t/8][m])
          assembled[32*t +: 32] = assembled[32*t +: 32] | a_read_data[m][32*(t%8) +: 32];
        if (select_b[t/8][m])
          assembled[32*t +: 32] = assembled[32*t +: 32] | b_read_data[m][32*(t%8) +: 32];
      end
    end
  end

  // The window starts in the upper half word when bit 2 of -(b + BAND - 1) mod 8 is set.
  assign reach_low = base_q[2:0] + 3'(BAND - 1);
  assign upper_half = reach_low[2] ^ (reach_low[1] | reach_low[0]);
  assign shifted = upper_half ? assembled[WORDS_BITS-1:128] : assembled[SPAN_BITS-1:0];

  // Span registers
  logic clk_span;

  dre_clock_gate u_gate_span (
    .clk      (clk),
    .enable   (fetch_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_span)
  );

  always_ff @(posedge clk_span) begin
    span_data <= shifted;
    span_left <= left_q;
    span_base <= base_q;
    span_tag <= tag_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      span_valid <= 1'b0;
    else if (!stall)
      span_valid <= fetch_valid;
  end

endmodule
