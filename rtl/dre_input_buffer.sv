// Descriptor input: two-entry skid buffer, header hunt and frame mode.
// Between frames the buffer takes one beat at a time, checks it against the full
// header pattern and the field rules a cycle later, and either takes it as the
// next frame's header or drops it. In a frame it holds descriptor beats for the
// sequencer and asks for a beat only when the sequencer has a band base for it.
module dre_input_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_pin,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [511:0] desc_data,

  output logic         head_valid,
  output logic [511:0] head_data,
  input  logic         issue,
  input  logic         issue_last,
  input  logic [1:0]   base_count_next,
  output logic         starved_next,

  input  logic         prior_idle,
  output logic         header_take
);

  // header pattern
  function automatic logic [511:0] header_pattern();
    logic [511:0] pattern;
    for (int i = 0; i < 16; i++) begin
      pattern[32 * i +: 32] = (32'h9E3779B9 * 32'(i + 1)) ^ 32'h44524548;
    end
    return pattern;
  endfunction

  localparam logic [511:0] PATTERN = header_pattern();

  // Bits of the header fields; every other bit must match the pattern.
  localparam logic [511:0] FIELDS = {
    160'h0,
    32'hFFFFFFFF,
    {6{32'h00FFFFFF}},
    32'hFFFFFFFF,
    32'h87FF07FF,
    32'h07FF07FF,
    32'h0
  };

  function automatic logic legal_size(input logic [10:0] width, input logic [10:0] height);
    return width[4:0] == 5'd0 && width >= 11'd64 && width <= 11'd1920
        && height[1:0] == 2'd0 && height >= 11'd16 && height <= 11'd1200;
  endfunction

  logic         head_valid_q;
  logic         tail_valid_q;
  logic [511:0] head_q;
  logic [511:0] tail_q;
  logic         ready_q;
  logic         in_frame_q;
  logic         checked_q;
  logic         header_ok_q;

  // port handshake
  logic push;

  assign desc_ready = ready_q && !reset_pin;
  assign push = desc_valid && desc_ready;

  // header take and drop
  logic hunting;
  logic drop;
  logic pop;

  assign hunting = !in_frame_q && head_valid_q && checked_q;
  assign header_take = hunting && header_ok_q && prior_idle && !stall;
  assign drop = hunting && !header_ok_q;
  assign pop = issue || header_take || drop;

  // skid buffer
  logic [1:0] count;
  logic [1:0] remaining;
  logic       head_load;
  logic       tail_load;

  assign count = {1'b0, head_valid_q} + {1'b0, tail_valid_q};
  assign remaining = count - {1'b0, pop};

  // The entry gates open on desc_ready rather than on the transfer, so that desc_valid
  // reaches no gate. Without a beat the entry takes what the pins hold, and its valid
  // flag stays clear.
  assign head_load = (pop && tail_valid_q) || (desc_ready && remaining == 2'd0);
  assign tail_load = desc_ready && remaining == 2'd1;

  logic head_clock;
  logic tail_clock;

  dre_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  dre_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= tail_valid_q && pop ? tail_q : desc_data;
  end

  always_ff @(posedge tail_clock) begin
    tail_q <= desc_data;
  end

  // header check, registered a cycle after the beat reaches the head
  logic pattern_ok;
  logic sizes_ok;
  logic prior_ok;
  logic limit_ok;

  assign pattern_ok = &((head_q ^ ~PATTERN) | FIELDS);
  assign sizes_ok = legal_size(head_q[42:32], head_q[58:48]);
  assign prior_ok = !head_q[95] || legal_size(head_q[74:64], head_q[90:80]);
  assign limit_ok = head_q[127:120] <= 8'd32 || head_q[127:120] == 8'h3C;

  always_ff @(posedge clk) begin
    header_ok_q <= pattern_ok && sizes_ok && prior_ok && limit_ok;
  end

  // frame mode
  logic in_frame_next;

  assign in_frame_next = header_take || (in_frame_q && !(issue && issue_last));

  // Within a frame a beat is asked for only when a band base is waiting for it, so
  // that no accepted beat waits for its base. Between frames one beat at a time.
  // Both outcomes are formed from the count without this cycle's beat, and the late
  // desc_valid only selects between them.
  logic [1:0] count_pushed;
  logic       ready_kept;
  logic       ready_pushed;
  logic       ready_next;

  assign count_pushed = remaining + 2'd1;
  assign ready_kept = in_frame_next ? remaining != 2'd2 && base_count_next > remaining
                                    : remaining == 2'd0;
  assign ready_pushed = in_frame_next && count_pushed != 2'd2 && base_count_next > count_pushed;
  assign ready_next = push ? ready_pushed : ready_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
      in_frame_q <= 1'b0;
      checked_q <= 1'b0;
    end else begin
      head_valid_q <= push || remaining != 2'd0;
      tail_valid_q <= remaining == 2'd2 || (push && remaining == 2'd1);
      ready_q <= ready_next;
      in_frame_q <= in_frame_next;
      checked_q <= !head_load && head_valid_q;
    end
  end

  assign head_valid = in_frame_q && head_valid_q;
  assign head_data = head_q;
  assign starved_next = remaining == 2'd0 && ready_q && !desc_valid;

endmodule
