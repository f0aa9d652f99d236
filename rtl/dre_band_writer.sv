// Prior band writer. It repacks the map's four entries a word into band words
// of three entries and writes each prior row from the start of its ring slot,
// flushing a partly filled last word at the row end. A write waits for any
// cycle in which the warper reads the band.
module dre_band_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        start,
  input  logic        word_valid,
  input  logic [47:0] word_entries,
  input  logic        word_row_end,
  output logic        word_take,
  input  logic        read_busy,
  output logic        write_go,
  output logic [10:0] write_address,
  output logic [35:0] write_data,
  output logic [8:0]  rows_in
);

  localparam logic [10:0] SLOT_WORDS = 11'd160;
  localparam logic [10:0] LAST_SLOT_BASE = 11'd1760;

  logic [11:0] entry_q [6];
  logic [2:0]  count_q;
  logic        row_end_q;
  logic [10:0] address_q;
  logic [10:0] slot_base_q;
  logic [8:0]  rows_q;

  logic        write_request;
  logic        row_closes;
  logic [2:0]  count_after;
  logic        data_enable;
  logic        data_clk;
  logic [10:0] next_slot_base;

  // Write and take decisions
  always_comb begin
    write_request = count_q >= 3'd3 || (row_end_q && count_q != 3'd0);
    write_go = write_request && !read_busy && !stall;
    row_closes = write_go && row_end_q && count_q <= 3'd3;

    count_after = count_q;
    if (write_go) begin
      count_after = count_q >= 3'd3 ? count_q - 3'd3 : 3'd0;
    end

    word_take = word_valid && !stall && count_after <= 3'd2 && (!row_end_q || row_closes);
  end

  assign next_slot_base = slot_base_q == LAST_SLOT_BASE ? 11'd0 : slot_base_q + SLOT_WORDS;
  assign write_address = address_q;
  assign write_data = {entry_q[2], entry_q[1], entry_q[0]};
  assign rows_in = rows_q;

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 3'd0;
      row_end_q <= 1'b0;
      address_q <= 11'd0;
      slot_base_q <= 11'd0;
      rows_q <= 9'd0;
    end else if (!stall) begin
      if (start) begin
        address_q <= 11'd0;
        slot_base_q <= 11'd0;
        rows_q <= 9'd0;
      end else if (row_closes) begin
        address_q <= next_slot_base;
        slot_base_q <= next_slot_base;
        rows_q <= rows_q + 9'd1;
      end else if (write_go) begin
        address_q <= address_q + 11'd1;
      end

      count_q <= word_take ? count_after + 3'd4 : count_after;

      if (word_take) begin
        row_end_q <= word_row_end;
      end else if (row_closes) begin
        row_end_q <= 1'b0;
      end
    end
  end

  // Staging entries
  assign data_enable = write_go || word_take;

  dre_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  logic [11:0] shifted [6];
  logic [11:0] entry_next [6];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shifted[i] = write_go ? entry_q[i + 3] : entry_q[i];
      shifted[i + 3] = entry_q[i + 3];
    end
    for (int i = 0; i < 6; i++) begin
      entry_next[i] = shifted[i];
      for (int j = 0; j < 4; j++) begin
        if (word_take && 3'(i) == count_after + 3'(j)) begin
          entry_next[i] = word_entries[12 * j +: 12];
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    entry_q <= entry_next;
  end

endmodule
