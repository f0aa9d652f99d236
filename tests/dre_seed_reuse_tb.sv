// Seed-store read reuse of the band-base source, against a reference of the seed store
`timescale 1ns/1ps

module dre_seed_reuse_tb;

  import dre_tb_pkg::hash32;
  import dre_tb_pkg::xorshift;

  localparam int BAND = 16;
  localparam int TAG_W = 14;
  localparam int WORDS = 128;
  localparam int RESET_CYCLES = 3;
  localparam int HEADER_CYCLES = 4;
  localparam int RANDOM_CYCLES = 4000;
  localparam int WAIT_LIMIT = 200;
  localparam int MAX_ERRORS = 20;

  localparam int ENTRY_W = 8 + 8 + TAG_W + 1;

  // Kept words of the directed part: the ends of the pass medians, both map
  // regions and the top address
  localparam int KEPT_COUNT = 6;
  localparam int KEPT_WORDS [KEPT_COUNT] = '{0, 37, 59, 64, 109, 127};

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             reset_pin = 1'b0;
  logic             stall;
  logic             request_valid = 1'b0;
  logic             request_seed = 1'b0;
  logic [6:0]       request_word = '0;
  logic [1:0]       request_lane = '0;
  logic             request_upsample = 1'b0;
  logic [7:0]       request_group = '0;
  logic [TAG_W-1:0] request_tag = '0;
  logic             request_last = 1'b0;
  logic             request_accept;
  logic             seed_valid = 1'b0;
  logic [7:0]       seed_value = '0;
  logic             seed_pop;
  logic             median_valid = 1'b0;
  logic [11:0]      median_value = '0;
  logic             median_store = 1'b0;
  logic [6:0]       median_word = '0;
  logic [1:0]       median_lane = '0;
  logic             pop;
  logic             head_valid;
  logic [7:0]       head_base;
  logic [7:0]       head_group;
  logic [TAG_W-1:0] head_tag;
  logic             head_last;
  logic [1:0]       count_next;

  // The interlock is held open: medians here are not tied to requests, and
  // the top-level bench covers the interlock.
  dre_base_source dut (
    .clk,
    .rst,
    .stall,
    .scan_en         (1'b0),
    .request_valid,
    .request_seed,
    .request_word,
    .request_lane,
    .request_upsample,
    .request_check   (1'b0),
    .request_lag     (8'd0),
    .request_group,
    .request_tag,
    .request_last,
    .request_accept,
    .seed_valid,
    .seed_value,
    .seed_pop,
    .median_valid,
    .median_value,
    .median_store,
    .median_word,
    .median_lane,
    .pop,
    .head_valid,
    .head_base,
    .head_group,
    .head_tag,
    .head_last,
    .count_next
  );

  // Input buffer and stall as the engine has them. The sequencer pops in every
  // cycle without a stall in which a beat waits beside a base, and the input
  // buffer asks for a beat only while the queue holds more bases than it holds
  // beats. The bench picks only the beats offered (desc_valid) and a full
  // output buffer (hold), which stalls the next cycle. The reset pin register
  // is set a cycle ahead of the distributed reset and masks desc_ready.
  logic desc_valid = 1'b1;
  logic hold = 1'b0;
  int   beats_q = 0;
  logic ready_q = 1'b0;
  logic stall_q = 1'b0;
  int   starved_stalls = 0;
  int   withheld = 0;

  assign stall = stall_q;
  assign pop = beats_q != 0 && head_valid === 1'b1 && !stall_q;

  always @(posedge clk) begin
    int remaining;
    int queued;
    bit push;
    bit starved;
    remaining = beats_q - int'(pop);
    queued = int'(count_next);
    push = desc_valid && ready_q && !reset_pin;
    starved = remaining == 0 && ready_q && !desc_valid;
    if (rst) begin
      beats_q <= 0;
      ready_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      if (starved && queued != 0)
        starved_stalls++;
      if (ready_q && !desc_valid)
        withheld++;
      beats_q <= remaining + int'(push);
      if (push)
        ready_q <= remaining + 1 != 2 && queued > remaining + 1;
      else
        ready_q <= remaining != 2 && queued > remaining;
      stall_q <= (queued != 0 && starved) || hold;
    end
  end

  // run settings
  int unsigned seed = 1;
  real period_ns = 1.0;
  logic [31:0] random_state;

  // Reference seed store: each lane holds the last median written to it
  logic [11:0] store [WORDS][4];
  bit          written [WORDS][4];

  // The read port's word and data, and whether a request for that word may
  // take them without a read (interface document, Memory clocks)
  bit          kept_valid = 1'b0;
  logic [6:0]  port_word = '0;
  logic [11:0] port_data [4];
  bit          port_loaded = 1'b0;
  int          lane_write_edge [4];
  bit          stall_since [4];
  bit          reset_since = 1'b0;
  bit          other_word_shown [4];

  // expected base queue, in order of acceptance
  logic [ENTRY_W-1:0] expected [$];
  string              expected_source [$];
  string              source;

  // an accept or a stall that the directed part plans for this cycle
  bit must_accept = 1'b0;
  bit must_stall = 1'b0;
  string planned = "";

  // The directed part takes every request in its cycle, but for one held by
  // a stall or by a write to its word, as the sequencer would hold it.
  bit directed = 1'b0;
  bit may_wait = 1'b0;

  // Whether a request is taken with three bases queued or in the read stage:
  // a four-entry queue takes it, a three-entry one may refuse it. The first
  // such request sets the rule for the rest of the run.
  int three_rule = -1;
  int three_requests = 0;

  // counts
  int edge_n = 0;
  int error_count = 0;
  int accepted = 0;
  int reads = 0;
  int reuses = 0;
  int popped = 0;
  int neighbour_writes = 0;
  int neighbour_reuses = 0;
  bit neighbour_written = 1'b0;
  int rereads_next [4] = '{0, 0, 0, 0};
  int rereads_after [4] = '{0, 0, 0, 0};
  int rereads_stall [4] = '{0, 0, 0, 0};
  int rereads_other [4] = '{0, 0, 0, 0};
  int rereads_reset = 0;
  int resets = 0;
  int queue_three = 0;
  int stalls = 0;
  bit started = 1'b0;

  // reporting
  task automatic report_error(input string text);
    $display("ERROR cycle %0d: %s", edge_n, text);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $fatal(1, "bench stopped");
    end
  endtask

  // base = clamp(centre - BAND/2, 0, 256 - BAND), the centre being the seed, the
  // median's disparity doubled (m >> 3) in pass 0, else its disparity (m >> 4)
  function automatic logic [7:0] band_base(input int centre);
    int lowered;
    lowered = centre - BAND / 2;
    if (lowered < 0)
      lowered = 0;
    if (lowered > 256 - BAND)
      lowered = 256 - BAND;
    return 8'(lowered);
  endfunction

  function automatic logic [7:0] median_base(input logic [11:0] median, input bit upsample);
    return band_base(upsample ? int'(median >> 3) : int'(median >> 4));
  endfunction

  // Each median differs in its disparity from the 100 written before it, and
  // neither centre reaches a clamp, so recent stale data give another base.
  int median_count = 0;

  function automatic logic [11:0] next_median();
    logic [11:0] value;
    value = 12'(((20 + (median_count * 37) % 101) << 4) | ((median_count * 5) % 16));
    median_count++;
    return value;
  endfunction

  // every rising edge
  always @(posedge clk) begin
    bit accept_expected;
    bit accept_open;
    bit write;
    int in_flight;
    logic [11:0] value;
    logic [7:0] base;
    logic [ENTRY_W-1:0] entry;
    edge_n++;

    write = median_valid && median_store && !stall;
    in_flight = expected.size();

    // queue head
    if (pop) begin
      if (head_valid !== 1'b1)
        report_error("pop with no base at the queue head");
      else if (expected.size() == 0)
        report_error($sformatf("base %0d of group %0d at the queue head, none expected", head_base, head_group));
      else begin
        entry = expected.pop_front();
        source = expected_source.pop_front();
        if ({head_last, head_tag, head_group, head_base} !== entry)
          report_error($sformatf("queue head, %s: expected base %0d group %0d tag %h last %b, got base %0d group %0d tag %h last %b",
                                 source, entry[7:0], entry[15:8], entry[ENTRY_W-2:16], entry[ENTRY_W-1],
                                 head_base, head_group, head_tag, head_last));
        popped++;
      end
    end

    // The queue never holds a fourth base, because the sequencer pops whenever
    // the input buffer holds a beat and the buffer asks for beats only for bases.
    // After this edge it holds every base accepted before this cycle and not
    // popped, and the source's count must say the same.
    if (started) begin
      queue_depth: assert (in_flight - int'(pop) <= 3)
        else report_error($sformatf("%0d bases in the queue after this edge", in_flight - int'(pop)));
      if (int'(count_next) != in_flight - int'(pop))
        report_error($sformatf("queue count %0d after this edge, expected %0d", count_next, in_flight - int'(pop)));
      if (in_flight - int'(pop) == 3)
        queue_three++;
      if (beats_q != 0 && head_valid !== 1'b1)
        report_error("a beat waits in the input buffer without a base beside it");
    end
    if (must_stall && stall !== 1'b1)
      report_error($sformatf("directed run: no stall in the cycle of the %s", planned));
    if (stall === 1'b1)
      stalls++;

    // A request goes out unless stalled, its warper seed is missing, a write
    // hits its word in the same cycle, or the queue and the read stage hold
    // three bases and the queue has no room for a fourth.
    accept_open = request_valid && !stall && (request_seed ? seed_valid : !(write && median_word == request_word));
    if (accept_open && in_flight == 3) begin
      three_requests++;
      if (three_rule < 0 && !$isunknown(request_accept))
        three_rule = int'(request_accept);
    end
    accept_expected = accept_open && (in_flight < 3 || (in_flight == 3 && three_rule == 1));
    if (must_accept && !accept_expected)
      report_error($sformatf("directed run: %s cannot be accepted in its cycle", planned));
    if (directed && request_valid && !accept_expected && !may_wait && !must_accept)
      report_error($sformatf("directed run: request for word %0d lane %0d cannot be accepted in its cycle", request_word,
                             request_lane));
    if (request_accept !== accept_expected)
      report_error($sformatf("request for word %0d lane %0d: accept %b, expected %b", request_word, request_lane,
                             request_accept, accept_expected));
    if (seed_pop !== (accept_expected && request_seed))
      report_error($sformatf("seed_pop %b with a seed request %b accepted %b", seed_pop, request_seed, accept_expected));

    if (accept_expected) begin
      accepted++;
      if (request_seed) begin
        base = band_base(int'(seed_value));
        source = "warper seed";
      end else begin
        if (!written[request_word][request_lane])
          report_error($sformatf("bench error: word %0d lane %0d read before its first write", request_word, request_lane));
        value = store[request_word][request_lane];
        base = median_base(value, request_upsample);
        note_request(value);
      end
      expected.push_back({request_last, request_tag, request_group, base});
      expected_source.push_back(source);
    end

    if (write)
      note_write();

    if (stall)
      for (int i = 0; i < 4; i++)
        stall_since[i] = 1'b1;

    // The reset empties the queue and the read stage and drops the kept word.
    if (rst) begin
      expected.delete();
      expected_source.delete();
      kept_valid = 1'b0;
      reset_since = 1'b1;
    end
  end

  // Reference of the reuse: which requests take the kept data, and for a read
  // again after a write to the kept word, whether the kept data would have
  // given another base
  task automatic note_request(input logic [11:0] value);
    int lane;
    bit stale;
    lane = request_lane;
    source = $sformatf("word %0d lane %0d", request_word, request_lane);
    if (kept_valid && port_word == request_word) begin
      source = {source, ", kept data"};
      reuses++;
      if (port_data[lane] !== value)
        report_error("bench error: kept data differ from the store on a reuse");
      if (neighbour_written)
        neighbour_reuses++;
    end else begin
      reads++;
      if (port_loaded && port_word == request_word && lane_write_edge[lane] >= 0) begin
        stale = median_base(port_data[lane], request_upsample) != median_base(value, request_upsample);
        if (edge_n - lane_write_edge[lane] == 1)
          source = {source, ", read again in the cycle after a write to this lane of the kept word"};
        else
          source = $sformatf("%s, read again %0d cycles after a write to this lane of the kept word", source,
                             edge_n - lane_write_edge[lane]);
        if (stall_since[lane])
          source = {source, ", with a stall between"};
        if (reset_since)
          source = {source, ", and a reset"};
        if (stale) begin
          if (edge_n - lane_write_edge[lane] == 1)
            rereads_next[lane]++;
          if (edge_n - lane_write_edge[lane] == 2)
            rereads_after[lane]++;
          if (stall_since[lane])
            rereads_stall[lane]++;
          if (other_word_shown[lane])
            rereads_other[lane]++;
          if (reset_since)
            rereads_reset++;
        end
      end
      port_word = request_word;
      port_loaded = 1'b1;
      for (int i = 0; i < 4; i++) begin
        port_data[i] = store[request_word][i];
        lane_write_edge[i] = -1;
        stall_since[i] = 1'b0;
        other_word_shown[i] = 1'b0;
      end
      reset_since = 1'b0;
      kept_valid = 1'b1;
      neighbour_written = 1'b0;
    end
  endtask

  task automatic note_write();
    store[median_word][median_lane] = median_value;
    written[median_word][median_lane] = 1'b1;
    if (port_loaded && median_word == port_word) begin
      kept_valid = 1'b0;
      lane_write_edge[median_lane] = edge_n;
      stall_since[median_lane] = 1'b0;
      other_word_shown[median_lane] = !request_valid || request_seed || request_word != median_word;
    end
    if (kept_valid && (median_word == port_word + 7'd1 || median_word == port_word - 7'd1)) begin
      neighbour_writes++;
      neighbour_written = 1'b1;
    end
  endtask

  // driving, at falling edges
  logic [7:0] group_count = '0;

  task automatic idle(input logic [6:0] word);
    request_valid = 1'b0;
    request_seed = 1'b0;
    request_word = word;
  endtask

  task automatic ask(input logic [6:0] word, input logic [1:0] lane);
    request_valid = 1'b1;
    request_seed = 1'b0;
    request_word = word;
    request_lane = lane;
    request_upsample = word >= 7'd64;
    request_group = group_count;
    request_tag = TAG_W'(hash32(32'(group_count) + seed));
    request_last = group_count[2:0] == 3'd7;
    group_count = group_count + 8'd1;
  endtask

  // A warper seed, with the word field left pointing at another word as the
  // sequencer leaves it in level-0 pass 0
  task automatic ask_seed(input logic [6:0] word);
    ask(word, 2'd0);
    request_seed = 1'b1;
    seed_valid = 1'b1;
    seed_value = 8'(hash32(32'(group_count) ^ 32'h5EED));
  endtask

  task automatic write(input logic [6:0] word, input logic [1:0] lane);
    median_valid = 1'b1;
    median_store = 1'b1;
    median_word = word;
    median_lane = lane;
    median_value = next_median();
  endtask

  // the same median again, as the median stage holds it through a stall
  task automatic write_again();
    median_valid = 1'b1;
    median_store = 1'b1;
  endtask

  // Requests and writes of the directed part must meet in the cycle planned.
  task automatic expect_accept(input string what);
    must_accept = 1'b1;
    planned = what;
  endtask

  // One cycle. Beats are offered in every cycle unless the caller withholds
  // them, and no output buffer is full unless the caller holds one.
  task automatic step();
    @(negedge clk);
    must_accept = 1'b0;
    must_stall = 1'b0;
    may_wait = 1'b0;
    request_valid = 1'b0;
    request_seed = 1'b0;
    seed_valid = 1'b0;
    median_valid = 1'b0;
    median_store = 1'b0;
    desc_valid = 1'b1;
    hold = 1'b0;
  endtask

  task automatic drain();
    repeat (8)
      step();
    if (expected.size() != 0 || head_valid !== 1'b0)
      report_error($sformatf("%0d bases left in the queue", expected.size()));
  endtask

  // The pin register is set a cycle before the distributed reset and clears a
  // cycle before it, so the caller's stimulus for the cycle of reset_start
  // still meets a running source.
  task automatic reset_start();
    reset_pin = 1'b1;
    step();
    rst = 1'b1;
  endtask

  // The sequencer makes no request until the input buffer has taken and
  // checked a header after the reset.
  task automatic reset_rest(input int count);
    repeat (count - 1)
      step();
    reset_pin = 1'b0;
    step();
    rst = 1'b0;
    resets++;
    repeat (HEADER_CYCLES)
      step();
  endtask

  task automatic reset_cycles(input int count);
    reset_start();
    reset_rest(count);
  endtask

  // A cycle without a request. The directed part keeps at most two bases in
  // the queue and the read stage at each of its requests, because a
  // three-entry queue may refuse a request with three.
  task automatic gap(input logic [6:0] word);
    idle(word);
    step();
  endtask

  // Directed part for kept word K and lane L. Each case reads K, writes lane L
  // of K and asks for lane L of K again.
  task automatic kept_word_cases(input logic [6:0] kept, input logic [1:0] lane);
    logic [1:0] other;
    other = lane + 2'd1;

    // read, reuse, write, request in the next cycle
    gap(kept);
    ask(kept, other);
    step();
    ask(kept, lane);
    step();
    idle(kept + 7'd1);
    write(kept, lane);
    step();
    ask(kept, lane);
    expect_accept("request in the cycle after the write");
    step();

    // request in the cycle after next, with an idle cycle between
    gap(kept);
    ask(kept, other);
    step();
    idle(kept - 7'd1);
    write(kept, lane);
    step();
    idle(kept + 7'd1);
    step();
    ask(kept, lane);
    expect_accept("request two cycles after the write");
    step();

    // a stall between the write and the request, which holds a request for
    // the kept word and a median for the word beside it; a full output buffer
    // in the write's cycle stalls the cycle after
    gap(kept);
    ask(kept, lane);
    step();
    idle(kept + 7'd1);
    write(kept, lane);
    hold = 1'b1;
    step();
    must_stall = 1'b1;
    may_wait = 1'b1;
    planned = "request held by a stall";
    ask(kept, lane);
    write(kept + 7'd1, lane);
    step();
    request_valid = 1'b1;
    write_again();
    expect_accept("request after the stall");
    step();

    // a warper seed taken in the write's cycle
    gap(kept);
    ask(kept, other);
    step();
    ask_seed(kept + 7'd1);
    write(kept, lane);
    expect_accept("warper seed in the write's cycle");
    step();
    ask(kept, lane);
    expect_accept("request after the warper seed");
    step();

    // a request for the kept word in the write's cycle waits a cycle
    gap(kept);
    ask(kept, other);
    step();
    ask(kept, lane);
    write(kept, lane);
    may_wait = 1'b1;
    step();
    request_valid = 1'b1;
    expect_accept("request held by the write to its word");
    step();

    // writes to the words beside it leave the kept data in use
    gap(kept);
    ask(kept, other);
    step();
    idle(kept);
    write(kept - 7'd1, lane);
    step();
    ask(kept, lane);
    write(kept + 7'd1, lane);
    expect_accept("request beside a write");
    step();
    ask(kept, other);
    step();
    ask(kept + 7'd1, lane);
    step();
    gap(kept);
    ask(kept - 7'd1, lane);
    step();
  endtask

  // Words one address bit away from the kept word, each read and followed by
  // the kept word, which must then be read again
  task automatic address_bit_cases(input logic [6:0] kept);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      gap(kept);
      ask(kept, 2'(bit_index));
      step();
      ask(kept ^ (7'd1 << bit_index), 2'(bit_index + 1));
      step();
      ask(kept, 2'(bit_index + 2));
      step();
    end
  endtask

  // A reset in the middle: the kept word's lane is written in the first reset
  // cycle, and the first request after the reset asks for it.
  task automatic reset_case(input logic [6:0] kept, input logic [1:0] lane);
    ask(kept, lane + 2'd1);
    step();
    ask(kept, lane + 2'd2);
    reset_start();
    ask(kept, lane + 2'd3);
    write(kept, lane);
    may_wait = 1'b1;
    reset_rest(RESET_CYCLES);
    if (head_valid !== 1'b0)
      report_error("a base is at the queue head after the reset");
    ask(kept, lane);
    expect_accept("first request after the reset");
    step();
    ask(kept, lane + 2'd1);
    step();
    drain();
  endtask

  task automatic directed_part();
    // every lane of every word written once
    for (int word = 0; word < WORDS; word++)
      for (int lane = 0; lane < 4; lane++) begin
        write(7'(word), 2'(lane));
        step();
      end

    for (int k = 0; k < KEPT_COUNT; k++) begin
      for (int lane = 0; lane < 4; lane++)
        kept_word_cases(7'(KEPT_WORDS[k]), 2'(lane));
      address_bit_cases(7'(KEPT_WORDS[k]));
      drain();
      if (k == KEPT_COUNT / 2 - 1)
        for (int lane = 0; lane < 4; lane++)
          reset_case(7'(KEPT_WORDS[k]), 2'(lane));
    end
  endtask

  // Random part around a few words and their neighbours. A request stays until
  // it is taken, as the sequencer holds it, and a median stays through a stall.
  // Stalls come from full output buffers and from beats withheld while bases
  // wait.
  function automatic logic [31:0] random_next();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  bit last_accept = 1'b0;
  bit last_median_done = 1'b0;

  always @(posedge clk) begin
    last_accept = request_accept === 1'b1;
    last_median_done = median_valid && !stall;
  end

  task automatic random_part();
    logic [6:0] centre;
    logic [31:0] roll;
    int stall_left;
    int waited;
    stall_left = 0;
    waited = 0;
    centre = 7'(KEPT_WORDS[seed % KEPT_COUNT]);
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      roll = random_next();
      if (cycle % 500 == 499)
        centre = 7'(random_next());

      if (roll[31:23] == 9'd0) begin
        request_valid = 1'b0;
        seed_valid = 1'b0;
        median_valid = 1'b0;
        reset_cycles(RESET_CYCLES);
        stall_left = 0;
        continue;
      end

      // request: a new one once the last is taken
      if (request_valid && !last_accept) begin
        waited++;
        if (waited > WAIT_LIMIT) begin
          $display("ERROR cycle %0d: request for word %0d waited %0d cycles", edge_n, request_word, waited);
          $display("BENCH FAIL: watchdog");
          $fatal(1, "bench stopped");
        end
      end else begin
        waited = 0;
        request_valid = 1'b0;
        request_seed = 1'b0;
        seed_valid = 1'b0;
        if (roll[6:5] != 2'd0) begin
          if (roll[9:7] == 3'd0)
            ask_seed(centre + 7'(roll[11:10]) - 7'd1);
          else
            ask(centre + 7'(roll[11:10] % 3) - 7'd1, roll[13:12]);
        end
      end

      // median: a new one once the last is done
      if (!median_valid || last_median_done) begin
        median_valid = 1'b0;
        median_store = 1'b0;
        if (roll[16:14] < 3'd3) begin
          write(centre + 7'(roll[18:17] % 3) - 7'd1, roll[20:19]);
          median_store = roll[22:21] != 2'd0;
        end
      end

      if (stall_left == 0 && roll[2:0] == 3'd0)
        stall_left = 1 + int'(roll[4:3] % 3);
      hold = stall_left > 0;
      if (stall_left > 0)
        stall_left--;

      // a quarter of the beats withheld
      desc_valid = roll[25:24] != 2'd0;
      @(negedge clk);
    end
    request_valid = 1'b0;
    seed_valid = 1'b0;
    median_valid = 1'b0;
    hold = 1'b0;
    desc_valid = 1'b1;
    drain();
  endtask

  task automatic print_rereads(input string part);
    $display("%s: reads again after a write to the kept word that a reuse would have got wrong, by lane", part);
    $display("  in the next cycle               %3d %3d %3d %3d", rereads_next[0], rereads_next[1], rereads_next[2],
             rereads_next[3]);
    $display("  in the cycle after              %3d %3d %3d %3d", rereads_after[0], rereads_after[1], rereads_after[2],
             rereads_after[3]);
    $display("  with a stall between            %3d %3d %3d %3d", rereads_stall[0], rereads_stall[1], rereads_stall[2],
             rereads_stall[3]);
    $display("  another word asked in the write %3d %3d %3d %3d", rereads_other[0], rereads_other[1], rereads_other[2],
             rereads_other[3]);
    $display("  after a reset                   %3d", rereads_reset);
    $display("  reuses after a write beside it  %3d", neighbour_reuses);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = hash32(seed) | 32'd1;
    for (int word = 0; word < WORDS; word++)
      for (int lane = 0; lane < 4; lane++)
        written[word][lane] = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_write_edge[lane] = -1;
      stall_since[lane] = 1'b0;
      other_word_shown[lane] = 1'b0;
    end
  end

  initial begin
    #(period_ns * 0.5 * 1ns);
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    @(negedge clk);
    reset_cycles(RESET_CYCLES);
    started = 1'b1;

    directed = 1'b1;
    directed_part();
    directed = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (rereads_next[lane] == 0 || rereads_after[lane] == 0 || rereads_stall[lane] == 0
          || rereads_other[lane] == 0)
        report_error($sformatf("directed run: lane %0d lacks a read again after a write to the kept word", lane));
    if (rereads_reset == 0 || neighbour_reuses == 0)
      report_error("directed run: no read after a reset, or no reuse after a write beside the kept word");
    $display("directed part: %0d requests, %0d reads, %0d reuses, %0d resets, %0d writes beside the kept word",
             accepted, reads, reuses, resets, neighbour_writes);
    print_rereads("directed part");

    random_part();

    $display("%0d requests, %0d reads, %0d reuses, %0d bases checked, %0d resets, %0d cycles; seed %0d", accepted,
             reads, reuses, popped, resets, edge_n, seed);
    print_rereads("whole run");

    // The queue must have stood at its bound, and the starved input must have
    // stalled the source, or the depth check has judged nothing.
    $display("queue at three bases in %0d cycles, %0d stalls (%0d for beats withheld with bases waiting), %0d beats withheld",
             queue_three, stalls, starved_stalls, withheld);
    if (three_rule == 1)
      $display("requests with three bases queued or in the read stage: %0d, each taken", three_requests);
    else if (three_rule == 0)
      $display("requests with three bases queued or in the read stage: %0d, each refused", three_requests);
    if (queue_three == 0 || starved_stalls == 0)
      report_error("the queue never held three bases, or no withheld beat stalled the source");

    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
