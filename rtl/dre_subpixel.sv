// Subpixel fit. With N = C(j-1) - C(j+1) and D = C(j-1) + C(j+1) - 2 C(j), the step is
// 8N/D sixteenths rounded to a whole one with a tie rounded down, also for negative steps,
// because the rule applies to the result, which is never negative. We divide 16|N| by D in radix 4,
// each digit from the compares of 4R with D, 2D and 3D, and round the four-bit quotient by
// its last bit and an exact-remainder flag. The stages form the operands, the first digit,
// and the second digit with the rounding and the 8.4 result. When C(j+1) = C(j) the step
// is exactly 8, and at either end of the band it is 0. Beside the results, each pixel gets a
// weak-match mark when its best cost is above the cost limit of the beat's own frame.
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
  input  logic                        best_first,
  input  logic [5:0]                  header_limit,

  output logic                        res_valid,
  output logic [95:0]                 res_data,
  output logic [7:0]                  res_mark,
  output logic [TAG_W-1:0]            res_tag
);

  // Cost limit of the frame
  // The next frame's header is taken while this frame's last beats are still in the
  // pipeline, so the limit is copied from the header register when the frame's first
  // beat moves into S6, and the beats behind it are judged by the copy. The first beat
  // itself is a level-0 beat and never leaves on the east port.
  logic       clk_limit;
  logic [5:0] frame_limit_q;

  dre_clock_gate u_gate_limit (
    .clk      (clk),
    .enable   (best_valid && best_first && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_limit)
  );

  always_ff @(posedge clk_limit) begin
    frame_limit_q <= header_limit;
  end

  logic [7:0] mark_next;

  always_comb begin
    for (int i = 0; i < 8; i++)
      mark_next[i] = best_cost[6*i +: 6] > frame_limit_q;
  end

  // Operands
  // A cost is at most 32, the bits of a descriptor, and the minimum has
  // C(j-1) > C(j) <= C(j+1), so 1 <= D <= 64 and |N| <= D, with |N| = D only when
  // C(j+1) = C(j). Outside that case every remainder is below D and fits six bits.
  logic [7:0] interior_next;
  logic [7:0] full_next;
  logic [7:0] negative_next;
  logic [5:0] magnitude_next [8];
  logic [6:0] divisor_next   [8];
  logic [7:0] triple_next    [8];
  logic [7:0] whole_next     [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] index;
      logic [5:0] center;
      logic [5:0] below;
      logic [5:0] above;

      index = best_index[4*i +: 4];
      center = best_cost[6*i +: 6];
      below = best_below[6*i +: 6];
      above = best_above[6*i +: 6];

      interior_next[i] = (index != 4'd0) && (index != 4'(BAND - 1));
      full_next[i] = (above == center);
      negative_next[i] = below < above;
      magnitude_next[i] = negative_next[i] ? above - below : below - above;
      divisor_next[i] = 7'({1'b0, below} + {1'b0, above} - {center, 1'b0});
      triple_next[i] = 8'(3 * ({2'd0, below} + {2'd0, above}) - 6 * {2'd0, center});
      whole_next[i] = best_base + {4'd0, index};
    end
  end

  logic             clk_operand;
  logic             operand_valid;
  logic [7:0]       operand_interior;
  logic [7:0]       operand_full;
  logic [7:0]       operand_negative;
  logic [5:0]       operand_magnitude [8];
  logic [6:0]       operand_divisor   [8];
  logic [7:0]       operand_triple    [8];
  logic [7:0]       operand_whole     [8];
  logic [7:0]       operand_mark;
  logic [TAG_W-1:0] operand_tag;

  dre_clock_gate u_gate_operand (
    .clk      (clk),
    .enable   (best_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_interior <= interior_next;
    operand_full <= full_next;
    operand_negative <= negative_next;
    operand_magnitude <= magnitude_next;
    operand_divisor <= divisor_next;
    operand_triple <= triple_next;
    operand_whole <= whole_next;
    operand_mark <= mark_next;
    operand_tag <= best_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else if (!stall)
      operand_valid <= best_valid;
  end

  // First digit
  // The digit compares 4R with D, 2D and 3D at once and keeps the matching difference.
  logic [1:0] digit_next     [8];
  logic [5:0] remainder_next [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [8:0] multiple [4];
      logic [8:0] difference [4];

      multiple[0] = 9'd0;
      multiple[1] = {2'd0, operand_divisor[i]};
      multiple[2] = {1'b0, operand_divisor[i], 1'b0};
      multiple[3] = {1'b0, operand_triple[i]};

      for (int k = 0; k < 4; k++)
        difference[k] = {1'b0, operand_magnitude[i], 2'd0} - multiple[k];
      digit_next[i] = !difference[3][8] ? 2'd3 : !difference[2][8] ? 2'd2 : !difference[1][8] ? 2'd1 : 2'd0;
      remainder_next[i] = difference[digit_next[i]][5:0];
    end
  end

  logic             clk_digit;
  logic             digit_valid;
  logic [7:0]       digit_interior;
  logic [7:0]       digit_full;
  logic [7:0]       digit_negative;
  logic [1:0]       digit_first     [8];
  logic [5:0]       digit_remainder [8];
  logic [6:0]       digit_divisor   [8];
  logic [7:0]       digit_triple    [8];
  logic [7:0]       digit_whole     [8];
  logic [7:0]       digit_mark;
  logic [TAG_W-1:0] digit_tag;

  dre_clock_gate u_gate_digit (
    .clk      (clk),
    .enable   (operand_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_digit)
  );

  always_ff @(posedge clk_digit) begin
    digit_interior <= operand_interior;
    digit_full <= operand_full;
    digit_negative <= operand_negative;
    digit_first <= digit_next;
    digit_remainder <= remainder_next;
    digit_divisor <= operand_divisor;
    digit_triple <= operand_triple;
    digit_whole <= operand_whole;
    digit_mark <= operand_mark;
    digit_tag <= operand_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      digit_valid <= 1'b0;
    else if (!stall)
      digit_valid <= operand_valid;
  end

  // Second digit, rounding and the 8.4 result
  // The quotient is 16|N|/D truncated, so its last bit is the half. A half with
  // a remainder rounds up in magnitude, and an exact half does so only for a
  // negative step, which is down in value. The division is exact when 4R equals
  // 0, D, 2D or 3D, which we test beside the digit rather than after it.
  logic [95:0] result;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [8:0] multiple [4];
      logic [8:0] trial;
      logic [1:0] digit;
      logic       exact;
      logic       round_up;
      logic [4:0] rounded;
      logic [3:0] step;

      multiple[0] = 9'd0;
      multiple[1] = {2'd0, digit_divisor[i]};
      multiple[2] = {1'b0, digit_divisor[i], 1'b0};
      multiple[3] = {1'b0, digit_triple[i]};

      trial = {1'b0, digit_remainder[i], 2'd0};
      digit = (trial >= multiple[3]) ? 2'd3 : (trial >= multiple[2]) ? 2'd2 : (trial >= multiple[1]) ? 2'd1 : 2'd0;
      exact = 1'b0;
      for (int k = 0; k < 4; k++)
        exact = exact || (trial == multiple[k]);

      round_up = !exact || digit_negative[i];
      rounded = {1'b0, digit_first[i], digit} + {4'd0, round_up};
      step = rounded[4:1];

      if (!digit_interior[i])
        result[12*i +: 12] = {digit_whole[i], 4'd0};
      else if (digit_full[i])
        result[12*i +: 12] = {digit_whole[i], 4'd8};
      else if (!digit_negative[i] || step == 4'd0)
        result[12*i +: 12] = {digit_whole[i], step};
      else
        result[12*i +: 12] = {digit_whole[i] - 8'd1, 4'(5'd16 - {1'b0, step})};
    end
  end

  logic clk_result;

  dre_clock_gate u_gate_result (
    .clk      (clk),
    .enable   (digit_valid && !stall),
    .scan_en  (scan_en),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result) begin
    res_data <= result;
    res_mark <= digit_mark;
    res_tag <= digit_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else if (!stall)
      res_valid <= digit_valid;
  end

endmodule
