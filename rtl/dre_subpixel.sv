// Subpixel fit. With N = C(j-1) - C(j+1) and D = C(j-1) + C(j+1) - 2 C(j), the step
// 8N/D rounded to the nearest sixteenth, ties toward zero, is found from |N| by a restoring
// division with three quotient bits and a last compare of the remainder. The three stages
// hold the operands and first bit, two more bits, and the rounding with the 8.4 result.
// When C(j+1) = C(j) the step is exactly 8, and at either end of the band it is 0.
module dre_subpixel #(
  parameter int BAND  = 16,
  parameter int TAG_W = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        stall,
  input  logic                        scan_en,

  input  logic                        best_valid,
  input  logic [4*8-1:0]              best_index,
  input  logic [6*8-1:0]              best_cost,
  input  logic [6*8-1:0]              best_below,
  input  logic [6*8-1:0]              best_above,
  input  logic [7:0]                  best_base,
  input  logic [TAG_W-1:0]            best_tag,

  output logic                        res_valid,
  output logic [95:0]                 res_data,
  output logic [TAG_W-1:0]            res_tag
);

  // Operands and first quotient bit
  logic [7:0] interior_next;
  logic [7:0] full_next;
  logic [7:0] negative_next;
  logic [6:0] divisor_next   [8];
  logic [5:0] remainder_next [8];
  logic [7:0] quotient_next;
  logic [7:0] whole_next     [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] index;
      logic [5:0] center;
      logic [5:0] below;
      logic [5:0] above;
      logic [5:0] magnitude;
      logic [6:0] trial;

      index = best_index[4*i +: 4];
      center = best_cost[6*i +: 6];
      below = best_below[6*i +: 6];
      above = best_above[6*i +: 6];

      interior_next[i] = (index != 4'd0) && (index != 4'(BAND - 1));
      full_next[i] = (above == center);
      negative_next[i] = below < above;
      magnitude = negative_next[i] ? above - below : below - above;
      divisor_next[i] = 7'({1'b0, below} + {1'b0, above} - {center, 1'b0});

      trial = {magnitude, 1'b0};
      quotient_next[i] = trial >= divisor_next[i];
      remainder_next[i] = 6'(quotient_next[i] ? trial - divisor_next[i] : trial);
      whole_next[i] = best_base + {4'd0, index};
    end
  end

  logic             clk_first;
  logic             first_valid;
  logic [7:0]       first_interior;
  logic [7:0]       first_full;
  logic [7:0]       first_negative;
  logic [6:0]       first_divisor   [8];
  logic [5:0]       first_remainder [8];
  logic [7:0]       first_quotient;
  logic [7:0]       first_whole     [8];
  logic [TAG_W-1:0] first_tag;

  dre_clock_gate u_gate_first (
    .clk      (clk),
    .enable   (best_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_first)
  );

  always_ff @(posedge clk_first) begin
    first_interior <= interior_next;
    first_full <= full_next;
    first_negative <= negative_next;
    first_divisor <= divisor_next;
    first_remainder <= remainder_next;
    first_quotient <= quotient_next;
    first_whole <= whole_next;
    first_tag <= best_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_valid <= 1'b0;
    else if (!stall)
      first_valid <= best_valid;
  end

  // Second and third quotient bits
  logic [2:0] quotient_more [8];
  logic [5:0] remainder_more [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [6:0] trial;
      logic [5:0] remainder;

      trial = {first_remainder[i], 1'b0};
      quotient_more[i][1] = trial >= first_divisor[i];
      remainder = 6'(quotient_more[i][1] ? trial - first_divisor[i] : trial);

      trial = {remainder, 1'b0};
      quotient_more[i][0] = trial >= first_divisor[i];
      remainder_more[i] = 6'(quotient_more[i][0] ? trial - first_divisor[i] : trial);

      quotient_more[i][2] = first_quotient[i];
    end
  end

  logic             clk_second;
  logic             second_valid;
  logic [7:0]       second_interior;
  logic [7:0]       second_full;
  logic [7:0]       second_negative;
  logic [6:0]       second_divisor   [8];
  logic [5:0]       second_remainder [8];
  logic [2:0]       second_quotient  [8];
  logic [7:0]       second_whole     [8];
  logic [TAG_W-1:0] second_tag;

  dre_clock_gate u_gate_second (
    .clk      (clk),
    .enable   (first_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_second)
  );

  always_ff @(posedge clk_second) begin
    second_interior <= first_interior;
    second_full <= first_full;
    second_negative <= first_negative;
    second_divisor <= first_divisor;
    second_remainder <= remainder_more;
    second_quotient <= quotient_more;
    second_whole <= first_whole;
    second_tag <= first_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      second_valid <= 1'b0;
    else if (!stall)
      second_valid <= first_valid;
  end

  // Rounding and the 8.4 result
  // The remainder decides the last sixteenth: above half rounds up, and exactly half
  // rounds up only in magnitude of a negative step, which is down in value.
  logic [95:0] result;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [6:0] twice;
      logic       round_up;
      logic [3:0] step;

      twice = {second_remainder[i], 1'b0};
      round_up = second_negative[i] ? (twice >= second_divisor[i]) : (twice > second_divisor[i]);
      step = {1'b0, second_quotient[i]} + {3'd0, round_up};

      if (!second_interior[i])
        result[12*i +: 12] = {second_whole[i], 4'd0};
      else if (second_full[i])
        result[12*i +: 12] = {second_whole[i], 4'd8};
      else if (!second_negative[i] || step == 4'd0)
        result[12*i +: 12] = {second_whole[i], step};
      else
        result[12*i +: 12] = {second_whole[i] - 8'd1, 4'(5'd16 - {1'b0, step})};
    end
  end

  logic clk_result;

  dre_clock_gate u_gate_result (
    .clk      (clk),
    .enable   (second_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result) begin
    res_data <= result;
    res_tag <= second_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else if (!stall)
      res_valid <= second_valid;
  end

endmodule
