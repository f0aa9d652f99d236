// Prior path: the north prior input, the band writer and the warper. After a
// header asks for the prior we search the stream for the map's flagged word 0
// with the expected tag, then take the map row by row, each row only once the
// warper has finished the row whose ring slot it reuses. A list of the maps
// still due from the fabric's loop decides whether another map's word 0 is
// dropped or left for a later frame, and whether the search may wait. Words
// land in a port register first, and the search and the map position work
// from there. The warper turns the band into one level-0 seed a group and
// queues the seeds for the sequencer.
// The band width and the low bits of the sizes and of each prior entry play
// no part in the prior path, so lint is told to expect them unused.
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
module dre_prior #(
  parameter int BAND = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        cfg_load,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [10:0] cfg_prior_w,
  input  logic [10:0] cfg_prior_h,
  input  logic        cfg_prior_en,
  input  logic [7:0]  cfg_seed,
  input  logic [7:0]  cfg_prior_tag,
  input  logic [7:0]  cfg_map_tag,
  input  logic [23:0] cfg_axx,
  input  logic [23:0] cfg_axy,
  input  logic [23:0] cfg_ax0,
  input  logic [23:0] cfg_ayx,
  input  logic [23:0] cfg_ayy,
  input  logic [23:0] cfg_ay0,
  input  logic [15:0] cfg_gain,
  input  logic [15:0] cfg_offset,
  output logic        idle,
  input  logic        prior_valid,
  output logic        prior_ready,
  input  logic [63:0] prior_data,
  output logic        seed_valid,
  output logic [7:0]  seed_value,
  input  logic        seed_pop,
  output logic        prior_used
);
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM

  logic start;
  logic config_clk;

  assign start = cfg_load && !stall;

  // Frame settings
  logic [5:0]         groups_q;
  logic [8:0]         rows_q;
  logic [8:0]         prior_cols_q;
  logic [6:0]         prior_words_q;
  logic [8:0]         prior_rows_q;
  logic [7:0]         seed_q;
  logic [7:0]         tag_q;
  logic [7:0]         map_tag_q;
  logic signed [23:0] axx_q;
  logic signed [23:0] axy_q;
  logic signed [23:0] ayx_q;
  logic signed [24:0] ayy_less_one_q;
  logic signed [15:0] gain_q;
  logic signed [16:0] bias_q;

  dre_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // The warper's row step takes ayy less one row, and the seed's rounding
  // half (32768) joins the offset as 8 in its own units.
  always_ff @(posedge config_clk) begin
    groups_q <= cfg_width[10:5];
    rows_q <= cfg_height[10:2];
    prior_cols_q <= cfg_prior_w[10:2];
    prior_words_q <= cfg_prior_w[10:4];
    prior_rows_q <= cfg_prior_h[10:2];
    seed_q <= cfg_seed;
    tag_q <= cfg_prior_tag;
    map_tag_q <= cfg_map_tag;
    axx_q <= cfg_axx;
    axy_q <= cfg_axy;
    ayx_q <= cfg_ayx;
    ayy_less_one_q <= 25'($signed(cfg_ayy)) - 25'sd4096;
    gain_q <= cfg_gain;
    bias_q <= 17'($signed(cfg_offset)) + 17'sd8;
  end

  // Port stage
  // The pins go straight into port_word_q, valid bit included, and ready_q
  // is picked from four registered candidates by this cycle's transfer and
  // by the word that entered at the last edge, so the port's timing does not
  // depend on where the control behind it is placed. A word stays in the
  // port register until it moves into the buffer or the search drops it, and
  // the candidates never let a new word in while it stays.
  logic        ready_q;
  (* keep *) logic ready_out_q;
  logic        ready_last_q;
  logic [57:0] port_word_q;
  logic [1:0]  ready_kept_q;
  logic [1:0]  ready_pushed_q;

  logic        entered;
  logic        ready_next;
  (* keep *) logic ready_if_valid;
  (* keep *) logic ready_if_idle;
  logic        port_clk;

  assign prior_ready = ready_out_q;
  assign entered = ready_last_q && port_word_q[57];
  // Both outcomes are formed from registers, and the late prior_valid selects last. The
  // candidates carry keep, so that synthesis leaves the select at the end.
  assign ready_if_valid = ready_q ? ready_pushed_q[entered] : ready_kept_q[entered];
  assign ready_if_idle = ready_kept_q[entered];
  assign ready_next = prior_valid ? ready_if_valid : ready_if_idle;

  dre_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // Only the entries' low 12 bits, the flag and the tag are kept
  always_ff @(posedge port_clk) begin
    port_word_q <= {prior_valid, prior_data[31:28], prior_data[47:44], prior_data[15],
                    prior_data[59:48], prior_data[43:32], prior_data[27:16], prior_data[11:0]};
  end

  // A copy of ready_q drives the pin alone, so that it can be placed there
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      ready_out_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      ready_out_q <= ready_next;
      ready_last_q <= ready_q;
    end
  end

  // Input buffer, three entries in a ring
  // Each entry has its own clock gate and takes the port register's word
  // without a multiplexer, so the move from the port register drives three
  // gate enables rather than the whole buffer.
  logic [2:0][48:0] entry_q;
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [1:0]  count_q;
  logic        held_q;

  logic        port_valid;
  logic        pop;
  logic        move;
  logic        head_valid;
  logic [1:0]  count_kept;
  logic        move_row_end;
  logic [48:0] move_word;
  logic [47:0] head_entries;
  logic        head_row_end;

  assign port_valid = entered || held_q;
  assign head_valid = count_q != 2'd0;
  // read_q never reaches 3. The select gives entry 2 there, so that the read has a value
  // at every index and the equivalence proof needs no unknown.
  assign {head_row_end, head_entries} = read_q[1] ? entry_q[2] : entry_q[read_q[0]];
  assign move_word = {move_row_end, port_word_q[47:0]};
  assign count_kept = count_q - 2'(pop);

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clk;

    dre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (move && write_q == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= move_word;
    end
  end

  // Maps due from the loop
  // At each header the map tag of the frame before joins the list, so a
  // frame never waits for its own map. A flagged word that is taken or
  // dropped leaves it. Whether the frame's prior tag is on the list, and
  // whether the list holds anything, are fixed for the whole search: a word
  // that leaves during the search either ends it or is not the one named.
  localparam int DUE_MAPS = 12;

  logic [DUE_MAPS-1:0]      due_valid_q;
  logic [DUE_MAPS-1:0][7:0] due_tag_q;
  logic                     framed_q;
  logic                     named_due_q;
  logic                     any_due_q;
  logic [DUE_MAPS-1:0]      due_leaves;
  logic [DUE_MAPS-1:0]      due_shifted;
  logic                     named_due;
  logic                     due_clk;

  dre_clock_gate u_due_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (due_clk)
  );

  always_ff @(posedge due_clk) begin
    due_tag_q <= {due_tag_q[DUE_MAPS-2:0], map_tag_q};
    named_due_q <= named_due;
    any_due_q <= |due_shifted;
  end

  always_comb begin
    due_shifted = {due_valid_q[DUE_MAPS-2:0], framed_q};
    named_due = framed_q && map_tag_q == cfg_prior_tag;
    for (int i = 0; i < DUE_MAPS - 1; i++) begin
      named_due = named_due || (due_valid_q[i] && due_tag_q[i] == cfg_prior_tag);
    end
  end

  // Map search on the word in the port register
  // With nothing due, the first search after a reset gives up after 1,024
  // cycles without a word, since no map may ever come.
  logic       searching_q;
  logic       using_q;
  logic [9:0] waited_q;
  logic       port_flag;
  logic [7:0] port_tag;
  logic       examine;
  logic       found;
  logic       drop;
  logic       passed;
  logic       given_up;

  assign {port_tag, port_flag} = port_word_q[56:48];

  always_comb begin
    examine = searching_q && port_valid && !stall;
    found = examine && port_flag && port_tag == tag_q;
    drop = examine && (!port_flag || (port_tag != tag_q && named_due_q));
    passed = examine && port_flag && port_tag != tag_q && !named_due_q;
    given_up = searching_q && !any_due_q && !port_valid && waited_q == 10'd1023;
    for (int i = 0; i < DUE_MAPS; i++) begin
      due_leaves[i] = examine && port_flag && !passed && due_tag_q[i] == port_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due_valid_q <= '0;
      framed_q <= 1'b0;
      waited_q <= 10'd0;
    end else begin
      due_valid_q <= (start ? due_shifted : due_valid_q) & ~due_leaves;
      if (start) begin
        framed_q <= 1'b1;
      end
      if (!searching_q || port_valid) begin
        waited_q <= 10'd0;
      end else if (!any_due_q) begin
        waited_q <= waited_q + 10'd1;
      end
    end
  end

  // Map position and the ready candidates
  logic [6:0] take_col_q;
  logic [8:0] take_row_q;
  logic       searching_next;
  logic       using_next;
  logic [2:0] words_kept;
  logic [2:0] words_after;
  logic [1:0] offset;
  logic [8:0] ahead_row [4];
  logic [3:0] ahead_admitted;
  logic [1:0] ready_kept;
  logic [1:0] ready_pushed;

  logic [8:0] rows_done;
  logic [8:0] rows_in;
  logic       word_take;
  logic       warper_busy;

  // Prior row v may enter the band once the warper has finished level-0 row
  // v - 7, the last row whose window reaches row v - 12 in the same slot.
  // Rows 0 to 11 find their slots empty.
  function automatic logic admits(logic [8:0] row, logic [8:0] done, logic [8:0] frame_rows, logic [8:0] map_rows);
    return row < map_rows && (done == frame_rows || row < 9'd12 || {1'b0, row} <= {1'b0, done} + 10'd6);
  endfunction

  // Ready for the cycle after next. Index b says whether a word enters the
  // port register at this edge, and ready_pushed also assumes one at the
  // next. The band writer's takes in those two cycles are not counted, which
  // costs an entry, so the buffer has three. While searching we hold at most
  // one word, so that a word 0 left for a later frame waits alone.
  always_comb begin
    pop = word_take;
    move = port_valid && using_q && count_kept != 2'd3;
    move_row_end = take_col_q == prior_words_q - 7'd1;

    searching_next = start ? cfg_prior_en : searching_q && !found && !passed && !given_up;
    using_next = !start && (using_q || found);

    words_kept = 3'(count_kept) + 3'(port_valid && !drop);
    for (int j = 0; j < 4; j++) begin
      ahead_row[j] = take_row_q + 9'({1'b0, take_col_q} + 8'(j) >= {1'b0, prior_words_q});
      ahead_admitted[j] = admits(ahead_row[j], rows_done, rows_q, prior_rows_q);
    end

    for (int b = 0; b < 2; b++) begin
      words_after = words_kept + 3'(b);
      offset = 2'(port_valid) + 2'(b);
      if (searching_next) begin
        ready_kept[b] = words_after == 3'd0;
        ready_pushed[b] = 1'b0;
      end else begin
        ready_kept[b] = using_next && words_after <= 3'd3 && ahead_admitted[offset];
        ready_pushed[b] = using_next && words_after <= 3'd2 && ahead_admitted[offset + 2'd1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      write_q <= 2'd0;
      read_q <= 2'd0;
      held_q <= 1'b0;
      ready_kept_q <= 2'b00;
      ready_pushed_q <= 2'b00;
      searching_q <= 1'b0;
      using_q <= 1'b0;
      take_col_q <= 7'd0;
      take_row_q <= 9'd0;
    end else begin
      count_q <= count_kept + 2'(move);
      if (move) begin
        write_q <= write_q == 2'd2 ? 2'd0 : write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q == 2'd2 ? 2'd0 : read_q + 2'd1;
      end
      held_q <= port_valid && !move && !drop;
      ready_kept_q <= ready_kept;
      ready_pushed_q <= ready_pushed;
      searching_q <= searching_next;
      using_q <= using_next;
      if (start) begin
        take_col_q <= 7'd0;
        take_row_q <= 9'd0;
      end else if (move) begin
        take_col_q <= move_row_end ? 7'd0 : take_col_q + 7'd1;
        if (move_row_end) begin
          take_row_q <= take_row_q + 9'd1;
        end
      end
    end
  end

  // Frame done
  logic idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
    end else if (!stall) begin
      idle_q <= !start && !warper_busy && !searching_q && !(using_q && rows_in != prior_rows_q);
    end
  end

  assign idle = idle_q;

  // The frame's seeds come from the prior map once its word 0 is found, until the next header
  assign prior_used = using_q;

  // Band writer, warper and the band port
  logic        read_go;
  logic [10:0] read_address;
  logic        write_go;
  logic [10:0] write_address;
  logic [35:0] write_data;
  logic [35:0] read_data;

  dre_band_writer u_band_writer (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .start         (start),
    .word_valid    (using_q && head_valid),
    .word_entries  (head_entries),
    .word_row_end  (head_row_end),
    .word_take     (word_take),
    .read_busy     (read_go),
    .write_go      (write_go),
    .write_address (write_address),
    .write_data    (write_data),
    .rows_in       (rows_in)
  );

  dre_warper u_warper (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (scan_en),
    .start        (start),
    .start_ax0    (cfg_ax0),
    .start_ay0    (cfg_ay0),
    .groups       (groups_q),
    .rows         (rows_q),
    .prior_cols   (prior_cols_q),
    .prior_rows   (prior_rows_q),
    .axx          (axx_q),
    .axy          (axy_q),
    .ayx          (ayx_q),
    .ayy_less_one (ayy_less_one_q),
    .gain         (gain_q),
    .bias         (bias_q),
    .default_seed (seed_q),
    .prior_known  (!searching_q),
    .prior_used   (using_q),
    .rows_in      (rows_in),
    .read_go      (read_go),
    .read_address (read_address),
    .read_data    (read_data),
    .rows_done    (rows_done),
    .busy         (warper_busy),
    .seed_valid   (seed_valid),
    .seed_value   (seed_value),
    .seed_pop     (seed_pop)
  );

  dre_sram_band u_band (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_go || write_go),
    .write      (write_go),
    .address    (read_go ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
