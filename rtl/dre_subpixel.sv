// Subpixel fit. With N = C(j-1) - C(j+1) and D = C(j-1) + C(j+1) - 2 C(j), the step
// 8N/D rounded to the nearest sixteenth, ties toward zero, is found from |N| by a restoring
// division with three quotient bits and a last compare of the remainder. The first stage
// forms the operands and two quotient bits, the second the last bit, the rounding and the
// 8.4 result. When C(j+1) = C(j) the step is exactly 8, and at either end of the band it is 0.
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

  // Operands and the first two quotient bits
  // |N| <= D, and |N| = D only when C(j+1) = C(j), so outside that case every
  // remainder stays below D and fits six bits.
  logic [7:0] interior_next;
  logic [7:0] full_next;
  logic [7:0] negative_next;
  logic [6:0] divisor_next   [8];
  logic [5:0] remainder_next [8];
  logic [1:0] quotient_next  [8];
  logic [7:0] whole_next     [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] index;
      logic [5:0] center;
      logic [5:0] below;
      logic [5:0] above;
      logic [5:0] magnitude;
      logic [5:0] remainder;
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
      quotient_next[i][1] = trial >= divisor_next[i];
      remainder = 6'(quotient_next[i][1] ? trial - divisor_next[i] : trial);

      trial = {remainder, 1'b0};
      quotient_next[i][0] = trial >= divisor_next[i];
      remainder_next[i] = 6'(quotient_next[i][0] ? trial - divisor_next[i] : trial);

      whole_next[i] = best_base + {4'd0, index};
    end
  end

  logic             clk_fit;
  logic             fit_valid;
  logic [7:0]       fit_interior;
  logic [7:0]       fit_full;
  logic [7:0]       fit_negative;
  logic [6:0]       fit_divisor   [8];
  logic [5:0]       fit_remainder [8];
  logic [1:0]       fit_quotient  [8];
  logic [7:0]       fit_whole     [8];
  logic [TAG_W-1:0] fit_tag;

  dre_clock_gate u_gate_fit (
    .clk      (clk),
    .enable   (best_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_fit)
  );

  always_ff @(posedge clk_fit) begin
    fit_interior <= interior_next;
    fit_full <= full_next;
    fit_negative <= negative_next;
    fit_divisor <= divisor_next;
    fit_remainder <= remainder_next;
    fit_quotient <= quotient_next;
    fit_whole <= whole_next;
    fit_tag <= best_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fit_valid <= 1'b0;
    else if (!stall)
      fit_valid <= best_valid;
  end

  // Last quotient bit, rounding and the 8.4 result
  // Above half a sixteenth rounds up in magnitude. Exactly half rounds up in
  // magnitude only for a negative step, which is down in value.
  logic [95:0] result;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [6:0] trial;
      logic       last_bit;
      logic [5:0] remainder;
      logic [6:0] twice;
      logic       round_up;
      logic [3:0] step;

      trial = {fit_remainder[i], 1'b0};
      last_bit = trial >= fit_divisor[i];
      remainder = 6'(last_bit ? trial - fit_divisor[i] : trial);

      twice = {remainder, 1'b0};
      round_up = fit_negative[i] ? (twice >= fit_divisor[i]) : (twice > fit_divisor[i]);
      step = {1'b0, fit_quotient[i], last_bit} + {3'd0, round_up};

      if (!fit_interior[i])
        result[12*i +: 12] = {fit_whole[i], 4'd0};
      else if (fit_full[i])
        result[12*i +: 12] = {fit_whole[i], 4'd8};
      else if (!fit_negative[i] || step == 4'd0)
        result[12*i +: 12] = {fit_whole[i], step};
      else
        result[12*i +: 12] = {fit_whole[i] - 8'd1, 4'(5'd16 - {1'b0, step})};
    end
  end

  logic clk_result;

  dre_clock_gate u_gate_result (
    .clk      (clk),
    .enable   (fit_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result) begin
    res_data <= result;
    res_tag <= fit_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else if (!stall)
      res_valid <= fit_valid;
  end

endmodule
