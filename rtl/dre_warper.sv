// Level-0 seed warper. It steps the affine map group by group and row by row
// in exact accumulators, rounds the sample point, tests it against the prior
// map and the row window, reads one band word and scales the entry into a
// seed. A group issues only when the seed queue has a place reserved for it,
// so the pipeline behind the issue never waits except for the stall.
module dre_warper #(
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [23:0] start_ax0,
  input  logic signed [23:0] start_ay0,
  input  logic [5:0]         groups,
  input  logic [8:0]         rows,
  input  logic [8:0]         prior_cols,
  input  logic [8:0]         prior_rows,
  input  logic signed [23:0] axx,
  input  logic signed [23:0] axy,
  input  logic signed [23:0] ayx,
  input  logic signed [24:0] ayy_less_one,
  input  logic signed [15:0] gain,
  input  logic signed [16:0] bias,
  input  logic [7:0]         default_seed,
  input  logic               prior_known,
  input  logic               prior_used,
  input  logic [8:0]         rows_in,
  output logic               read_go,
  output logic [10:0]        read_address,
  input  logic [35:0]        read_data,
  output logic [8:0]         rows_done,
  output logic               busy,
  output logic               seed_valid,
  output logic [7:0]         seed_value,
  input  logic               seed_pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(DEPTH);

  // Position and accumulators
  logic               init_q;
  logic               pending_q;
  logic [8:0]         row_q;
  logic [5:0]         group_q;
  logic [3:0]         row_mod_q;
  logic [8:0]         rows_done_q;
  logic [COUNT_W-1:0] reserved_q;
  logic signed [33:0] row_u_q;
  logic signed [33:0] row_d_q;
  logic signed [33:0] acc_u_q;
  logic signed [33:0] acc_d_q;

  logic               rows_ready;
  logic               issue;
  logic               row_last;
  logic               frame_last;
  logic signed [33:0] row_u_next;
  logic signed [33:0] row_d_next;
  logic               acc_enable;
  logic               acc_clk;

  // The u side holds u plus the rounding half. The d side holds v less 4096 y
  // plus the half and five rows, so the window test is a range check on it and
  // its whole part is V's offset in the window. The first row step adds 4 axx
  // and 4 ayx, which puts both on pixel x = 4 of group 0.
  always_comb begin
    rows_ready = !prior_used || rows_in == prior_rows || {1'b0, rows_in} >= {1'b0, row_q} + 10'd7;
    issue = !stall && pending_q && !init_q && prior_known && reserved_q < FULL && rows_ready;
    row_last = group_q == groups - 6'd1;
    frame_last = row_last && row_q == rows - 9'd1;
    row_u_next = row_u_q + (init_q ? 34'(axx) <<< 2 : 34'(axy));
    row_d_next = row_d_q + (init_q ? 34'(ayx) <<< 2 : 34'(ayy_less_one));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_q <= 1'b0;
      pending_q <= 1'b0;
      row_q <= 9'd0;
      group_q <= 6'd0;
      row_mod_q <= 4'd7;
    end else if (!stall) begin
      if (start) begin
        init_q <= 1'b1;
        pending_q <= 1'b1;
        row_q <= 9'd0;
        group_q <= 6'd0;
        row_mod_q <= 4'd7;
      end else begin
        init_q <= 1'b0;
        if (issue) begin
          group_q <= row_last ? 6'd0 : group_q + 6'd1;
          if (row_last) begin
            row_q <= row_q + 9'd1;
            row_mod_q <= row_mod_q == 4'd11 ? 4'd0 : row_mod_q + 4'd1;
          end
          if (frame_last) begin
            pending_q <= 1'b0;
          end
        end
      end
    end
  end

  assign acc_enable = !stall && (start || init_q || issue);

  dre_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (acc_enable),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (start) begin
      row_u_q <= 34'(start_ax0) + 34'sd2048;
      row_d_q <= 34'(start_ay0) + 34'sd22528;
    end else if (init_q || row_last) begin
      row_u_q <= row_u_next;
      row_d_q <= row_d_next;
      acc_u_q <= row_u_next;
      acc_d_q <= row_d_next;
    end else begin
      acc_u_q <= acc_u_q + (34'(axx) <<< 3);
      acc_d_q <= acc_d_q + (34'(ayx) <<< 3);
    end
  end

  // S1: map and window tests
  logic       u_inside;
  logic       d_inside;
  logic [3:0] row_offset;
  logic [9:0] row_sum;
  logic       v_inside;
  logic [4:0] slot_sum;
  logic [3:0] slot;

  always_comb begin
    u_inside = acc_u_q[33:21] == 13'd0 && acc_u_q[20:12] < prior_cols;
    d_inside = acc_d_q[33:16] == 18'd0 && acc_d_q[15:12] < 4'd12;
    row_offset = acc_d_q[15:12];
    row_sum = {1'b0, row_q} + {6'd0, row_offset};
    v_inside = row_sum >= 10'd5 && row_sum < {1'b0, prior_rows} + 10'd5;
    slot_sum = {1'b0, row_mod_q} + {1'b0, row_offset};
    slot = slot_sum >= 5'd12 ? 4'(slot_sum - 5'd12) : slot_sum[3:0];
  end

  logic       valid1_q;
  logic       hit1_q;
  logic       last1_q;
  logic [8:0] u1_q;
  logic [3:0] slot1_q;
  logic       s1_clk;

  dre_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    hit1_q <= prior_used && u_inside && d_inside && v_inside;
    last1_q <= row_last;
    u1_q <= acc_u_q[20:12];
    slot1_q <= slot;
  end

  // S2: band address, read issued here
  logic        valid2_q;
  logic        hit2_q;
  logic        last2_q;
  logic [10:0] address2_q;
  logic [1:0]  lane2_q;
  logic        s2_enable;
  logic        s2_clk;

  assign s2_enable = valid1_q && !stall;

  dre_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s2_enable),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    hit2_q <= hit1_q;
    last2_q <= last1_q;
    address2_q <= {slot1_q, 7'd0} + {2'd0, slot1_q, 5'd0} + 11'(u1_q / 9'd3);
    lane2_q <= 2'(u1_q % 9'd3);
  end

  assign read_go = valid2_q && hit2_q && !stall;
  assign read_address = address2_q;

  // S3: read data
  logic        valid3_q;
  logic        hit3_q;
  logic [1:0]  lane3_q;
  logic [11:0] lane_entry;
  logic        s3_enable;
  logic        s3_clk;

  assign s3_enable = valid2_q && !stall;

  dre_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s3_enable),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    hit3_q <= hit2_q;
    lane3_q <= lane2_q;
  end

  always_comb begin
    case (lane3_q)
      2'd0: lane_entry = read_data[11:0];
      2'd1: lane_entry = read_data[23:12];
      default: lane_entry = read_data[35:24];
    endcase
  end

  // The band's clock stops in a stall, since no read or write goes out, so
  // its output keeps the entry until S4 takes it.

  // S4: the entry, and the product in two halves
  logic               valid4_q;
  logic               hit4_q;
  logic [11:0]        entry4_q;
  logic               s4_enable;
  logic               s4_clk;

  assign s4_enable = valid3_q && !stall;

  dre_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s4_enable),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    hit4_q <= hit3_q;
    entry4_q <= lane_entry;
  end

  logic               valid5_q;
  logic               hit5_q;
  logic signed [22:0] high5_q;
  logic signed [28:0] low5_q;
  logic signed [22:0] high_product;
  logic signed [28:0] low_sum;
  logic               s5_enable;
  logic               s5_clk;

  always_comb begin
    high_product = 23'(gain) * $signed({1'b0, entry4_q[11:6]});
    low_sum = 29'(gain) * $signed({1'b0, entry4_q[5:0]}) + (29'(bias) <<< 12);
  end

  assign s5_enable = valid4_q && !stall;

  dre_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s5_enable),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    hit5_q <= hit4_q;
    high5_q <= high_product;
    low5_q <= low_sum;
  end

  // Seed: sum, scale and clamp
  // verilator lint_off UNUSEDSIGNAL
  logic signed [28:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]         scaled;
  logic [7:0]         seed_in;
  logic               push;

  always_comb begin
    total = (29'(high5_q) <<< 6) + low5_q;
    if (total[28]) begin
      scaled = 8'd0;
    end else if (total[27:24] != 4'd0) begin
      scaled = 8'd255;
    end else begin
      scaled = total[23:16];
    end
    seed_in = hit5_q ? scaled : default_seed;
    push = valid5_q && !stall;
  end

  // Pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
      rows_done_q <= 9'd0;
    end else begin
      if (!stall) begin
        valid1_q <= issue;
        valid2_q <= valid1_q;
        valid3_q <= valid2_q;
        valid4_q <= valid3_q;
        valid5_q <= valid4_q;
        if (start) begin
          rows_done_q <= 9'd0;
        end else if (valid2_q && last2_q) begin
          rows_done_q <= rows_done_q + 9'd1;
        end
      end
    end
  end

  assign rows_done = rows_done_q;
  assign busy = init_q || pending_q || valid1_q || valid2_q || valid3_q || valid4_q || valid5_q;

  // Seed queue, head in entry 0
  logic [7:0]         queue_q [DEPTH];
  logic [COUNT_W-1:0] count_q;
  logic               seed_valid_q;
  logic               pop;
  logic [COUNT_W-1:0] count_next;
  logic               queue_enable;
  logic               queue_clk;

  always_comb begin
    pop = seed_pop && seed_valid_q && !stall;
    count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      seed_valid_q <= 1'b0;
      reserved_q <= '0;
    end else if (!stall) begin
      count_q <= count_next;
      seed_valid_q <= count_next != '0;
      reserved_q <= reserved_q + COUNT_W'(issue) - COUNT_W'(pop);
    end
  end

  assign queue_enable = push || pop;

  dre_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_enable),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  // The pop comes late from the sequencer's issue logic, so it only picks
  // between the kept and the shifted contents.
  logic [7:0] kept [DEPTH];
  logic [7:0] shifted [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kept[i] = push && COUNT_W'(i) == count_q ? seed_in : queue_q[i];
      shifted[i] = i < DEPTH - 1 ? queue_q[(i + 1) % DEPTH] : queue_q[i];
      if (push && COUNT_W'(i + 1) == count_q) begin
        shifted[i] = seed_in;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_q[i] <= pop ? shifted[i] : kept[i];
    end
  end

  assign seed_valid = seed_valid_q;
  assign seed_value = queue_q[0];

endmodule
