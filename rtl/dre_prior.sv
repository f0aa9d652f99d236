// Prior path: the north prior input, the band writer and the warper. After a
// header asks for the prior we search the stream for the map's flagged word 0
// with the expected tag, then take the map row by row, each row only once the
// warper has finished the row whose ring slot it reuses. The warper turns the
// band into one level-0 seed a group and queues the seeds for the sequencer.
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
    axx_q <= cfg_axx;
    axy_q <= cfg_axy;
    ayx_q <= cfg_ayx;
    ayy_less_one_q <= 25'($signed(cfg_ayy)) - 25'sd4096;
    gain_q <= cfg_gain;
    bias_q <= 17'($signed(cfg_offset)) + 17'sd8;
  end

  // Input buffer, two entries, head in entry 0
  // The buffer is the port's skid buffer: prior_ready comes straight from a
  // register, so a word offered in a stalled cycle is still taken. Only the
  // pop side halts for the stall.
  logic [57:0] first_q;
  logic [57:0] second_q;
  logic [1:0]  count_q;
  logic        ready_q;

  logic        push;
  logic        pop;
  logic        head_valid;
  logic [1:0]  count_kept;
  logic        push_row_end;
  logic        push_last;
  logic [57:0] push_word;
  logic [47:0] head_entries;
  logic        head_flag;
  logic [7:0]  head_tag;
  logic        head_row_end;
  logic        first_enable;
  logic        second_enable;
  logic        first_clk;
  logic        second_clk;

  assign prior_ready = ready_q;
  assign push = prior_valid && ready_q;
  assign head_valid = count_q != 2'd0;
  assign {head_row_end, head_tag, head_flag, head_entries} = first_q;

  // Only the entries' low 12 bits, the flag and the tag are kept. The second
  // entry takes every word offered, since it only counts when the first is full.
  assign push_word = {push_row_end, prior_data[31:28], prior_data[47:44], prior_data[15],
                      prior_data[59:48], prior_data[43:32], prior_data[27:16], prior_data[11:0]};

  assign count_kept = count_q - 2'(pop);
  assign first_enable = pop || (push && count_q == 2'd0);
  assign second_enable = push;

  dre_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  dre_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= pop && count_q == 2'd2 ? second_q : push_word;
  end

  always_ff @(posedge second_clk) begin
    second_q <= push_word;
  end

  // Map search
  logic       searching_q;
  logic       using_q;
  logic [7:0] tag_step;
  logic       examine;
  logic       found;
  logic       drop;
  logic       newer;

  always_comb begin
    tag_step = head_tag - tag_q;
    examine = searching_q && head_valid && !stall;
    found = examine && head_flag && tag_step == 8'd0;
    drop = examine && (!head_flag || tag_step[7]);
    newer = examine && head_flag && tag_step != 8'd0 && !tag_step[7];
  end

  // Port-side map position
  logic [6:0] take_col_q;
  logic [8:0] take_row_q;
  logic       taken_all_q;
  logic       searching_next;
  logic       using_next;
  logic       admitted_here;
  logic       admitted_after;
  logic       ready_kept;
  logic       ready_pushed;

  logic [8:0] rows_done;
  logic [8:0] rows_in;
  logic       word_take;
  logic       warper_busy;

  // Prior row v may enter the band once the warper has finished level-0 row
  // v - 7, the last row whose window reaches row v - 12 in the same slot.
  // Rows 0 to 11 find their slots empty. The port's valid arrives late, so
  // ready is worked out for both outcomes of this cycle's transfer.
  function automatic logic admits(logic [8:0] row, logic [8:0] done, logic [8:0] last);
    return done == last || row < 9'd12 || {1'b0, row} <= {1'b0, done} + 10'd6;
  endfunction

  always_comb begin
    push_row_end = using_q && take_col_q == prior_words_q - 7'd1;
    push_last = push_row_end && take_row_q == prior_rows_q - 9'd1;
    pop = drop || word_take;

    searching_next = start ? cfg_prior_en : searching_q && !found && !newer;
    using_next = !start && (using_q || found);

    admitted_here = admits(take_row_q, rows_done, rows_q);
    admitted_after = admits(push_row_end ? take_row_q + 9'd1 : take_row_q, rows_done, rows_q);
    if (searching_next) begin
      ready_kept = count_kept == 2'd0;
      ready_pushed = 1'b0;
    end else begin
      ready_kept = using_next && !taken_all_q && count_kept <= 2'd1 && admitted_here;
      ready_pushed = using_next && !push_last && count_kept == 2'd0 && admitted_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
      searching_q <= 1'b0;
      using_q <= 1'b0;
      take_col_q <= 7'd0;
      take_row_q <= 9'd0;
      taken_all_q <= 1'b0;
    end else begin
      count_q <= count_kept + 2'(push);
      ready_q <= push ? ready_pushed : ready_kept;
      searching_q <= searching_next;
      using_q <= using_next;
      if (start) begin
        take_col_q <= 7'd0;
        take_row_q <= 9'd0;
        taken_all_q <= 1'b0;
      end else if (found) begin
        take_col_q <= 7'd1;
      end else if (push && using_q) begin
        take_col_q <= push_row_end ? 7'd0 : take_col_q + 7'd1;
        if (push_row_end) begin
          take_row_q <= take_row_q + 9'd1;
        end
        if (push_last) begin
          taken_all_q <= 1'b1;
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
    .enable     (read_go || write_go),
    .write      (write_go),
    .address    (read_go ? read_address : write_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
