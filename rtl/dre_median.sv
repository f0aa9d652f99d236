// Lower median of a beat's eight results, the fourth smallest. All 28 pairs are compared at
// once, equal values ranked by pixel index, and the value of rank 3 is picked after the first
// register, so the median is registered two cycles after its input.
module dre_median #(
  parameter int TAG_W = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [95:0]       in_data,
  input  logic [TAG_W-1:0]  in_tag,

  output logic              out_valid,
  output logic [11:0]       out_median,
  output logic [TAG_W-1:0]  out_tag
);

  // Ranks
  // below[k][i] is set when value k ranks under value i.
  logic [7:0] below [8];
  logic [7:0] pick_next;

  always_comb begin
    for (int i = 0; i < 8; i++)
      below[i][i] = 1'b0;

    for (int k = 0; k < 8; k++) begin
      for (int i = k + 1; i < 8; i++) begin
        below[k][i] = in_data[12*k +: 12] <= in_data[12*i +: 12];
        below[i][k] = !below[k][i];
      end
    end

    for (int i = 0; i < 8; i++) begin
      logic [2:0] rank;

      rank = 3'd0;
      for (int k = 0; k < 8; k++)
        rank = rank + {2'd0, below[k][i]};
      pick_next[i] = (rank == 3'd3);
    end
  end

  // Rank registers
  logic             clk_rank;
  logic             rank_valid;
  logic [7:0]       pick;
  logic [95:0]      values;
  logic [TAG_W-1:0] rank_tag;

  dre_clock_gate u_gate_rank (
    .clk      (clk),
    .enable   (in_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_rank)
  );

  always_ff @(posedge clk_rank) begin
    pick <= pick_next;
    values <= in_data;
    rank_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rank_valid <= 1'b0;
    else if (!stall)
      rank_valid <= in_valid;
  end

  // Selection
  logic [11:0] median;

  always_comb begin
    median = 12'd0;
    for (int i = 0; i < 8; i++)
      median = median | (pick[i] ? values[12*i +: 12] : 12'd0);
  end

  logic clk_median;

  dre_clock_gate u_gate_median (
    .clk      (clk),
    .enable   (rank_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_median)
  );

  always_ff @(posedge clk_median) begin
    out_median <= median;
    out_tag <= rank_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (!stall)
      out_valid <= rank_valid;
  end

endmodule
