// Coarse-map output: level-0 pass-3 beats, two north words each.
// A two-entry beat buffer feeds the port word, the low half of the head beat first.
// Word 0 of a map carries the start-of-map flag and the frame's map tag. The port
// word is one of two slots: the other slot always holds the word that would come
// next, and a transfer only flips the select, so that cmap_ready reaches six flops
// and no data register.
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

  logic [1:0]  count_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic        high_half_q;
  logic        word_valid_q;

  // beat buffer
  logic               push;
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W-1:0] entries [2];

  assign push = result_valid && !stall && result_cmap;
  assign push_entry = {result_map_first, map_tag, result_data};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry_q;

    dre_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push && write_pointer_q == 1'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= push_entry;
    end

    assign entries[i] = entry_q;
  end

  // words of the head beat
  logic        map_first;
  logic [7:0]  tag;
  logic [95:0] pixels;
  logic [63:0] low_word;
  logic [63:0] high_word;

  assign {map_first, tag, pixels} = entries[read_pointer_q];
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

  // port word
  // Each control register's next value is formed for both values of cmap_ready, which
  // arrives late, and the pin only selects between them. The candidates carry keep, so
  // that synthesis leaves the select last.
  logic word_load_held;
  logic word_load_taken;

  assign cmap_valid = word_valid_q && !reset_pin;
  assign word_load_held = count_q != 2'd0 && !word_valid_q;
  assign word_load_taken = count_q != 2'd0 && !(word_valid_q && reset_pin);

  (* keep *) logic [1:0] count_held;
  (* keep *) logic [1:0] count_taken;
  (* keep *) logic       valid_held;
  (* keep *) logic       valid_taken;
  (* keep *) logic       read_held;
  (* keep *) logic       read_taken;
  (* keep *) logic       half_held;
  (* keep *) logic       half_taken;

  assign count_held = count_q + {1'b0, push} - {1'b0, word_load_held && high_half_q};
  assign count_taken = count_q + {1'b0, push} - {1'b0, word_load_taken && high_half_q};
  assign valid_held = word_load_held || word_valid_q;
  assign valid_taken = word_load_taken || (word_valid_q && reset_pin);
  assign read_held = read_pointer_q ^ (word_load_held && high_half_q);
  assign read_taken = read_pointer_q ^ (word_load_taken && high_half_q);
  assign half_held = high_half_q ^ word_load_held;
  assign half_taken = high_half_q ^ word_load_taken;

  // Each slot gate opens while a beat waits and the slot is not at the port, so the
  // free slot keeps the next word whether or not this cycle's transfer takes it. The
  // select has a copy for each quarter of the word, each at the pins it drives.
  (* keep *) logic [3:0] select_q;
  (* keep *) logic [3:0] select_held;
  (* keep *) logic [3:0] select_taken;
  logic [1:0][63:0] slot_q;
  logic [63:0] next_word;

  assign next_word = high_half_q ? high_word : low_word;
  assign select_held = select_q ^ {4{word_load_held}};
  assign select_taken = select_q ^ {4{word_load_taken}};

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clock;

    dre_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (count_q != 2'd0 && select_q[0] != 1'(i)),
      .scan_en  (scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q[i] <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      high_half_q <= 1'b0;
      word_valid_q <= 1'b0;
      select_q <= '0;
    end else begin
      count_q <= cmap_ready ? count_taken : count_held;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= cmap_ready ? read_taken : read_held;
      high_half_q <= cmap_ready ? half_taken : half_held;
      word_valid_q <= cmap_ready ? valid_taken : valid_held;
      select_q <= cmap_ready ? select_taken : select_held;
    end
  end

  // Full when the entries and this cycle's push fill both, whether or not a beat leaves,
  // so that cmap_ready reaches only this buffer's registers. Two entries still suffice
  // because the port needs two cycles a beat. The stall holds pushes while the buffer
  // is full, so a push never meets a full buffer.
  assign full_next = count_q + {1'b0, push} >= 2'd2;
  for (genvar k = 0; k < 4; k++) begin : g_quarter
    assign cmap_data[16*k +: 16] = select_q[k] ? slot_q[1][16*k +: 16] : slot_q[0][16*k +: 16];
  end

endmodule
