// Lower median of a beat's eight results, the fourth smallest. All 28 pairs are compared in
// the first stage, equal values ranked by pixel index, and the second stage counts each
// value's rank and picks the value of rank 3, so the median is registered two cycles after
// its input.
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

  // Pair compares
  // Bit pair(k, i) of lower is set when value k ranks under value i, for k < i.
  function automatic int pair(input int k, input int i);
    return k * (15 - k) / 2 + i - k - 1;
  endfunction

  logic [27:0] lower_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int i = k + 1; i < 8; i++)
        lower_next[pair(k, i)] = in_data[12*k +: 12] <= in_data[12*i +: 12];
    end
  end

  // Order registers
  logic             clk_order;
  logic             order_valid;
  logic [27:0]      lower;
  logic [95:0]      values;
  logic [TAG_W-1:0] order_tag;

  dre_clock_gate u_gate_order (
    .clk      (clk),
    .enable   (in_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_order)
  );

  always_ff @(posedge clk_order) begin
    lower <= lower_next;
    values <= in_data;
    order_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      order_valid <= 1'b0;
    else if (!stall)
      order_valid <= in_valid;
  end

  // Ranks
  logic [7:0] pick;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] rank;

      rank = 3'd0;
      for (int k = 0; k < i; k++)
        rank = rank + {2'd0, lower[pair(k, i)]};
      for (int k = i + 1; k < 8; k++)
        rank = rank + {2'd0, !lower[pair(i, k)]};
      pick[i] = (rank == 3'd3);
    end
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
    .enable   (order_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_median)
  );

  always_ff @(posedge clk_median) begin
    out_median <= median;
    out_tag <= order_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (!stall)
      out_valid <= order_valid;
  end

endmodule
