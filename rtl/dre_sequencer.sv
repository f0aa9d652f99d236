// Sequencer: processing order, issue and the stall.
// A walker steps through the frame in the engine's order (level-0 row r, then its
// six finer rows, four passes each, groups in x order) and hands each group to the
// band-base source, which runs ahead of issue. A beat issues when the input buffer
// head and the base queue head are both there and the pipeline is not stalled.
module dre_sequencer #(
  parameter int TAG_W = 14,
  parameter int STALL_COPIES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    header_take,
  input  logic [5:0]              frame_groups,
  input  logic [8:0]              frame_rows,

  output logic                    request_valid,
  output logic                    request_seed,
  output logic [6:0]              request_word,
  output logic [1:0]              request_lane,
  output logic                    request_upsample,
  output logic                    request_check,
  output logic [7:0]              request_lag,
  output logic [7:0]              request_group,
  output logic [TAG_W-1:0]        request_tag,
  output logic                    request_last,
  input  logic                    request_accept,

  input  logic                    beat_valid,
  input  logic                    base_valid,
  input  logic [7:0]              base_value,
  input  logic [7:0]              base_group,
  input  logic [TAG_W-1:0]        base_tag,
  input  logic                    base_last,
  output logic                    issue,
  output logic                    issue_last,
  output logic [7:0]              issue_word,
  output logic [7:0]              issue_base,
  output logic [TAG_W-1:0]        issue_tag,

  input  logic [1:0]              base_count_next,
  input  logic                    starved_next,
  input  logic                    east_full_next,
  input  logic                    north_full_next,
  output logic [STALL_COPIES-1:0] stall
);

  // frame shape
  logic [5:0] groups0_q;
  logic [8:0] last_row_q;

  always_ff @(posedge clk) begin
    if (header_take) begin
      groups0_q <= frame_groups;
      last_row_q <= frame_rows - 9'd1;
    end
  end

  // Walker position. Steps 0 to 6 of level-0 row r are level-0 row r, level-1 row 2r,
  // level-2 rows 4r and 4r+1, level-1 row 2r+1, level-2 rows 4r+2 and 4r+3.
  logic       active_q;
  logic [2:0] step_q;
  logic [8:0] row_q;
  logic [1:0] pass_q;
  logic [7:0] group_q;

  logic       level0;
  logic       level1;
  logic       level2;
  logic [7:0] groups;
  logic [7:0] group_next;
  logic       group_last;
  logic       pass_last;
  logic       step_last;
  logic       row_last;
  logic       first_group;

  assign level0 = step_q == 3'd0;
  assign level1 = step_q == 3'd1 || step_q == 3'd4;
  assign level2 = !level0 && !level1;
  assign groups = level0 ? {2'b00, groups0_q} : level1 ? {1'b0, groups0_q, 1'b0} : {groups0_q, 2'b00};
  assign group_next = group_q + 8'd1;
  assign group_last = group_next == groups;
  assign pass_last = pass_q == 2'd3;
  assign step_last = step_q == 3'd6;
  assign row_last = row_q == last_row_q;
  assign first_group = row_q == 9'd0 && group_q == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      step_q <= 3'd0;
      row_q <= 9'd0;
      pass_q <= 2'd0;
      group_q <= 8'd0;
    end else if (header_take) begin
      active_q <= 1'b1;
      step_q <= 3'd0;
      row_q <= 9'd0;
      pass_q <= 2'd0;
      group_q <= 8'd0;
    end else if (request_accept) begin
      group_q <= group_last ? 8'd0 : group_next;
      if (group_last) begin
        pass_q <= pass_q + 2'd1;
        if (pass_last) begin
          step_q <= step_last ? 3'd0 : step_q + 3'd1;
          if (step_last) begin
            row_q <= row_q + 9'd1;
            active_q <= !row_last;
          end
        end
      end
    end
  end

  // Base request. Pass 0 of level 0 takes a warper seed; every other group reads a
  // median from the seed store. Pass 0 at levels 1 and 2 reads the median of group
  // g/2 of the coarser row (level 1 from words 64 up, level 2 from words 80 up).
  logic first_pass;

  assign first_pass = pass_q == 2'd0;

  always_comb begin
    if (!first_pass) begin
      request_word = {1'b0, group_q[7:2]};
      request_lane = group_q[1:0];
    end else if (level1) begin
      request_word = {3'b100, group_q[6:3]};
      request_lane = group_q[2:1];
    end else begin
      request_word = 7'd80 + {2'b00, group_q[7:3]};
      request_lane = group_q[2:1];
    end
  end

  // Interlock. A pass needs the median of the same group one pass back, G_L groups
  // earlier in the order. Pass 0 of level-1 row 2r and of level-2 rows 4r and 4r+2
  // needs group g/2 of pass 3 of the row just before, G_L/2 + ceil(g/2) groups earlier.
  // The other pass-0 rows read a row finished at least a whole row earlier.
  logic [7:0] upsample_lag;

  assign upsample_lag = {1'b0, groups[7:1]} + {1'b0, group_next[7:1]};

  assign request_valid = active_q;
  assign request_seed = level0 && first_pass;
  assign request_upsample = first_pass;
  assign request_check = !first_pass || step_q == 3'd1 || step_q == 3'd2 || step_q == 3'd5;
  assign request_lag = first_pass ? upsample_lag : groups;
  assign request_group = group_q;
  assign request_last = group_last && pass_last && step_last && row_last;

  // Tag, carried with the beat through the pipeline and the median
  logic       store;
  logic [6:0] store_word;

  assign store = !pass_last || !level2;

  always_comb begin
    if (!pass_last) begin
      store_word = {1'b0, group_q[7:2]};
    end else if (level0) begin
      store_word = {3'b100, group_q[5:2]};
    end else begin
      store_word = 7'd80 + {2'b00, group_q[6:2]};
    end
  end

  assign request_tag = {
    store_word,
    group_q[1:0],
    store,
    level0 && pass_last && first_group,
    level0 && pass_last,
    level2 && pass_last,
    level0 && first_pass && first_group
  };

  // issue
  (* keep *) logic [STALL_COPIES-1:0] stall_q;

  assign issue = beat_valid && base_valid && !stall_q[0];
  assign issue_last = base_last;
  assign issue_word = base_group;
  assign issue_base = base_value;
  assign issue_tag = base_tag;

  // Stall when a base waits for a beat that the source did not offer, or when an
  // output buffer may be full. A wait for a base raises no stall, so the pipeline drains.
  // The buffers' flags come from registers and the push alone, never from a ready port.
  logic stall_next;

  assign stall_next = (base_count_next != 2'd0 && starved_next) || east_full_next || north_full_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= '0;
    end else begin
      stall_q <= {STALL_COPIES{stall_next}};
    end
  end

  assign stall = stall_q;

endmodule
