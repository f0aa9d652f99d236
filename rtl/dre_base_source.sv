// Band-base source: seed-store reads, warper seeds and the base queue.
// Each request from the sequencer is served in order: a level-0 pass-0 group pops a
// warper seed, every other group reads its median lane from the seed store. A read
// goes out only when the median it needs was written in an earlier cycle and no
// write hits the same word in this cycle. The base follows a cycle later and
// enters a three-entry queue that the sequencer issues from.
module dre_base_source #(
  parameter int BAND = 16,
  parameter int TAG_W = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,

  input  logic             request_valid,
  input  logic             request_seed,
  input  logic [6:0]       request_word,
  input  logic [1:0]       request_lane,
  input  logic             request_upsample,
  input  logic             request_check,
  input  logic [7:0]       request_lag,
  input  logic [7:0]       request_group,
  input  logic [TAG_W-1:0] request_tag,
  input  logic             request_last,
  output logic             request_accept,

  input  logic             seed_valid,
  input  logic [7:0]       seed_value,
  output logic             seed_pop,

  input  logic             median_valid,
  input  logic [11:0]      median_value,
  input  logic             median_store,
  input  logic [6:0]       median_word,
  input  logic [1:0]       median_lane,

  input  logic             pop,
  output logic             head_valid,
  output logic [7:0]       head_base,
  output logic [7:0]       head_group,
  output logic [TAG_W-1:0] head_tag,
  output logic             head_last,
  output logic [1:0]       count_next
);

  localparam int HALF = BAND / 2;
  localparam int DEPTH = 3;
  localparam int LIMIT = 4;
  localparam int ENTRY_W = 8 + 8 + TAG_W + 1;

  // seed-store write, one lane under mask
  logic        write_enable;
  logic [63:0] write_mask;

  assign write_enable = median_valid && median_store && !stall;
  assign write_mask = {48'h0, 16'hFFFF} << {median_lane, 4'h0};

  // Interlock distance: groups requested minus medians written. The median a request
  // needs is written once this count is below the request's lag.
  logic [7:0] outstanding_q;
  logic       median_done;
  logic       lag_ok;
  logic       collision;
  logic       source_ok;
  logic       room;
  logic       r1_valid_q;
  logic [1:0] count_q;

  assign median_done = median_valid && !stall;
  assign lag_ok = !request_check || outstanding_q < request_lag;
  assign collision = write_enable && median_word == request_word;
  assign source_ok = request_seed ? seed_valid : lag_ok && !collision;

  // The queue and R1 may count four bases between them, one more than the queue
  // holds. The queue still never fills past three, because a request is taken only
  // in an unstalled cycle, and the input buffer then holds a beat for the head
  // whenever two bases are queued, so a base is popped.
  assign room = {1'b0, count_q} + {2'b00, r1_valid_q} < 3'(LIMIT);
  assign request_accept = request_valid && !stall && room && source_ok;
  assign seed_pop = request_accept && request_seed;

  logic read_enable;
  logic [63:0] read_data;

  assign read_enable = request_accept && !request_seed;

  // Read reuse
  // The read port's clock runs only in a cycle with a read, so its data stay as the last read
  // left them. Four groups share a word, and a request for the word last read, with no write
  // to that word since, takes the data still on the port instead of reading again.
  logic       kept_valid_q;
  logic [6:0] kept_word_q;
  logic       kept;
  logic       store_read;

  assign kept = kept_valid_q && kept_word_q == request_word;
  assign store_read = read_enable && !kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_valid_q <= 1'b0;
    end else if (store_read) begin
      kept_valid_q <= 1'b1;
    end else if (write_enable && median_word == kept_word_q) begin
      kept_valid_q <= 1'b0;
    end
    if (store_read) begin
      kept_word_q <= request_word;
    end
  end

  dre_sram_seed u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (store_read),
    .read_address (request_word),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(median_word),
    .write_data   ({4{4'h0, median_value}}),
    .write_mask   (write_mask)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= 8'd0;
    end else begin
      outstanding_q <= outstanding_q + {7'd0, request_accept} - {7'd0, median_done};
    end
  end

  // R1: the request a cycle later, with the read data. R1 moves even in a stall: its
  // base then goes into the queue, which holds it in place of a separate register.
  logic             r1_seed_q;
  logic [1:0]       r1_lane_q;
  logic             r1_upsample_q;
  logic [7:0]       r1_seed_value_q;
  logic [7:0]       r1_group_q;
  logic [TAG_W-1:0] r1_tag_q;
  logic             r1_last_q;
  logic             r1_clock;

  dre_clock_gate u_r1_gate (
    .clk      (clk),
    .enable   (request_accept),
    .scan_en  (scan_en),
    .gated_clk(r1_clock)
  );

  always_ff @(posedge r1_clock) begin
    r1_seed_q <= request_seed;
    r1_lane_q <= request_lane;
    r1_upsample_q <= request_upsample;
    r1_seed_value_q <= seed_value;
    r1_group_q <= request_group;
    r1_tag_q <= request_tag;
    r1_last_q <= request_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= request_accept;
    end
  end

  // base = clamp(centre - HALF, 0, 256 - BAND)
  logic [8:0]  median_upper;
  logic [8:0]  centre;
  logic [8:0]  lowered;
  logic [7:0]  base;

  assign median_upper = read_data[{r1_lane_q, 4'h3} +: 9];

  always_comb begin
    if (r1_seed_q) begin
      centre = {1'b0, r1_seed_value_q};
    end else if (r1_upsample_q) begin
      centre = median_upper;
    end else begin
      centre = {1'b0, median_upper[8:1]};
    end
    lowered = centre > 9'(HALF) ? centre - 9'(HALF) : 9'd0;
    base = lowered > 9'(256 - BAND) ? 8'(256 - BAND) : lowered[7:0];
  end

  // Base queue. Entries shift toward entry 0 on a pop, so the head that feeds the
  // row-store addresses comes straight from registers.
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [1:0]                    remaining;
  logic                          push;

  assign push = r1_valid_q;
  assign remaining = count_q - {1'b0, pop};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clock;
    logic               entry_load;
    logic               entry_new;
    logic [ENTRY_W-1:0] entry_q;

    assign entry_new = push && remaining == 2'(i);

    dre_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_load),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    if (i == DEPTH - 1) begin : g_last
      assign entry_load = entry_new;

      always_ff @(posedge entry_clock) begin
        entry_q <= {r1_last_q, r1_tag_q, r1_group_q, base};
      end
    end else begin : g_inner
      assign entry_load = entry_new || (pop && 2'(i) < remaining);

      always_ff @(posedge entry_clock) begin
        entry_q <= entry_new ? {r1_last_q, r1_tag_q, r1_group_q, base} : entries[i + 1];
      end
    end

    assign entries[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_next;
    end
  end

  assign count_next = remaining + {1'b0, push};
  assign head_valid = count_q != 2'd0;
  assign {head_last, head_tag, head_group, head_base} = entries[0];

  // No push onto a full queue. A random power-up state can hold any count, so the
  // check starts at the first reset. The flag feeds nothing else and is left out
  // by synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && push && !pop) begin
      queue_overflow: assert (count_q != 2'(DEPTH));
    end
  end

endmodule
