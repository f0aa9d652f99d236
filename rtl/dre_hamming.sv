// One comparator: the Hamming distance of two census descriptors. Each half of the XOR is
// counted by a carry-save tree in the first stage, and the two partial counts are added
// after the stage register.
module dre_hamming (
  input  logic        clk,
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic [5:0]  cost
);

  // Full and half adders, {carry, sum}
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    full_add = {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  function automatic logic [1:0] half_add(input logic a, input logic b);
    half_add = {a & b, a ^ b};
  endfunction

  // Carry-save count of 16 bits, as three bits of weight 1, 2 and 4 and two
  // carries of weight 8. A carry leaves a full adder well before its sum, so
  // each weight takes its late sums last.
  function automatic logic [4:0] count_half(input logic [15:0] bits);
    logic [1:0] p0, p1, p2, p3, p4;
    logic [1:0] q0, q1;
    logic [1:0] h0;
    logic [1:0] r0, r1, r2;
    logic [1:0] h1;
    logic [1:0] t0;
    logic [1:0] h2;

    p0 = full_add(bits[0], bits[1], bits[2]);
    p1 = full_add(bits[3], bits[4], bits[5]);
    p2 = full_add(bits[6], bits[7], bits[8]);
    p3 = full_add(bits[9], bits[10], bits[11]);
    p4 = full_add(bits[12], bits[13], bits[14]);

    q0 = full_add(p0[0], p1[0], p2[0]);
    q1 = full_add(p3[0], p4[0], bits[15]);
    h0 = half_add(q0[0], q1[0]);

    r0 = full_add(p0[1], p1[1], p2[1]);
    r1 = full_add(p3[1], p4[1], q0[1]);
    r2 = full_add(r0[0], q1[1], h0[1]);
    h1 = half_add(r1[0], r2[0]);

    t0 = full_add(r0[1], r1[1], r2[1]);
    h2 = half_add(t0[0], h1[1]);

    count_half = {t0[1], h2[1], h2[0], h1[0], h0[0]};
  endfunction

  // First stage
  // The carries of weight 8 are added with the other half after the register,
  // which takes the last carry step out of this stage.
  logic [31:0] difference;
  logic [4:0]  low_count;
  logic [4:0]  high_count;

  assign difference = left ^ right;
  assign low_count = count_half(difference[15:0]);
  assign high_count = count_half(difference[31:16]);

  // Second stage
  logic [2:0] low_units;
  logic [1:0] low_eights;
  logic [2:0] high_units;
  logic [1:0] high_eights;

  always_ff @(posedge clk) begin
    low_units <= low_count[2:0];
    low_eights <= low_count[4:3];
    high_units <= high_count[2:0];
    high_eights <= high_count[4:3];
  end

  logic [2:0] eights;

  assign eights = {2'd0, low_eights[0]} + {2'd0, low_eights[1]} + {2'd0, high_eights[0]} + {2'd0, high_eights[1]};
  assign cost = {3'd0, low_units} + {3'd0, high_units} + {eights, 3'd0};

endmodule
