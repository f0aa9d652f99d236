// Self-checking top-level testbench of the engine

module dre_tb;

  import dre_tb_pkg::*;

  localparam int MAX_FRAMES = 20;
  localparam int CASE_WORDS = 1 + 24 * MAX_FRAMES;
  localparam int MAX_DISP = 16384;
  localparam int MAX_CMAP = 8192;
  localparam int MAX_PRIOR = 8192;
  localparam int MAX_ROW = 1920;
  localparam int MAX_GROUPS = 240;
  localparam int JUNK_BEATS = 16;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 100;
  localparam int MAX_ERRORS = 20;
  localparam int LATENCY_LIMIT = 12;
  localparam int FILL_ROWS = 7;
  localparam int FILL_SETTLE = 4;
  localparam int DUE_MAPS = 12;
  localparam int GIVE_UP_CYCLES = 1024;
  localparam int START_LIMIT = 2048;

  // Unread entries keep these values. Neither is a legal line of the model's
  // files, so a short or missing file shows up as a mismatch in length.
  localparam logic [95:0] DISP_UNREAD = {8{12'hFFE}};
  localparam logic [63:0] CMAP_UNREAD = {64{1'b1}};

  localparam int PHASE_JUNK = 0;
  localparam int PHASE_HEADER = 1;
  localparam int PHASE_BODY = 2;
  localparam int PHASE_DONE = 3;

  localparam int RESET_RESTART = 0;
  localparam int RESET_OFFER = 1;
  localparam int RESET_HELD = 2;
  localparam int RESET_FRONT = 3;

  localparam int SEARCH_NONE = 0;
  localparam int SEARCH_TAKEN = 1;
  localparam int SEARCH_WAITING = 2;
  localparam int SEARCH_GIVEN_UP = 3;

  localparam int CUT_NONE = 0;
  localparam int CUT_ROW = 1;
  localparam int CUT_MAP = 2;

  localparam int STEP_LEVEL [7] = '{0, 1, 2, 2, 1, 2, 2};
  localparam int STEP_ROW [7] = '{0, 0, 0, 1, 1, 2, 3};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [511:0] desc_data = '0;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic [95:0] disp_data;
  logic prior_valid = 1'b0;
  logic prior_ready;
  logic [63:0] prior_data = '0;
  logic cmap_valid;
  logic cmap_ready = 1'b0;
  logic [63:0] cmap_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dre dut (
    .clk,
    .rst_n,
    .desc_valid,
    .desc_ready,
    .desc_data,
    .disp_valid,
    .disp_ready,
    .disp_data,
    .prior_valid,
    .prior_ready,
    .prior_data,
    .cmap_valid,
    .cmap_ready,
    .cmap_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  real period_ns = 1.0;
  int desc_gap = 0;
  int prior_gap = 0;
  int disp_gap = 0;
  int cmap_gap = 0;
  int cycle_limit = 200000;
  bit setup_done = 1'b0;

  // case and expected streams
  logic [31:0] case_words [CASE_WORDS];
  logic [95:0] disp_expected [MAX_DISP];
  logic [63:0] cmap_expected [MAX_CMAP];
  int frame_total;
  logic [511:0] frame_header [MAX_FRAMES];
  logic [31:0] frame_gen_seed [MAX_FRAMES];
  logic [31:0] frame_ramp [MAX_FRAMES];
  logic [31:0] frame_noise [MAX_FRAMES];
  int frame_prior_mode [MAX_FRAMES];
  logic [31:0] frame_prior_seed [MAX_FRAMES];
  logic [7:0] frame_prior_map_tag [MAX_FRAMES];
  int frame_pattern [MAX_FRAMES];
  int frame_source [MAX_FRAMES];
  bit frame_reset_after [MAX_FRAMES];
  bit frame_map_lost [MAX_FRAMES];
  bit frame_search_cut [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_junk [MAX_FRAMES];
  bit frame_valid [MAX_FRAMES];
  int disp_first [MAX_FRAMES + 1];
  int cmap_first [MAX_FRAMES + 1];
  int map_first [MAX_FRAMES];
  int map_count [MAX_FRAMES];
  int header_edge [MAX_FRAMES];
  int disp_done_edge [MAX_FRAMES];
  int disp_frame_errors [MAX_FRAMES];
  int disp_total;
  int cmap_total;

  // prior stream
  logic [63:0] prior_words [MAX_PRIOR];
  bit prior_filled [MAX_PRIOR];
  int prior_total = 0;
  int prior_avail = 0;
  int prior_next = 0;
  int prior_taken = 0;
  int prior_end = 0;
  int prior_limit = MAX_PRIOR;
  bit prior_offer = 1'b0;
  bit prior_pause = 1'b0;
  bit prior_reload = 1'b0;
  bit prior_rest = 1'b0;
  bit prior_rested = 1'b0;
  int map_start [MAX_FRAMES];

  // prior search of each frame, as the bench follows it
  int follow_first = 0;
  int search_from [MAX_FRAMES];
  int search_past [MAX_FRAMES];
  int search_outcome [MAX_FRAMES];
  int search_drops [MAX_FRAMES];
  bit map_due [MAX_FRAMES];
  logic [63:0] cmap_words [MAX_CMAP];

  // prior_ready while the first rows of a map arrive
  int fill_frame = -1;
  int fill_last = 0;
  bit fill_closing = 1'b0;
  int output_edge = 0;
  bit prior_ready_before [2] = '{1'b0, 1'b0};
  bit prior_moved_before [2] = '{1'b0, 1'b0};
  int fill_checked = 0;
  int fill_rests_checked = 0;

  // descriptor stream
  int desc_frame = 0;
  int desc_phase = PHASE_HEADER;
  int desc_junk = 0;
  int desc_r = 0;
  int desc_step = 0;
  int desc_pass = 0;
  int desc_group = 0;
  int desc_level = 0;
  int desc_row = 0;
  int desc_groups = 0;
  int desc_body_taken = 0;
  logic [511:0] desc_beat = '0;
  bit desc_have = 1'b0;
  bit desc_offer = 1'b0;
  bit desc_pause = 1'b0;
  bit desc_reload = 1'b0;
  logic [31:0] row_right [MAX_ROW];
  logic [511:0] row_beats [MAX_GROUPS];

  // handshake patterns
  logic [31:0] desc_lfsr;
  logic [31:0] prior_lfsr;
  logic [31:0] disp_lfsr;
  logic [31:0] cmap_lfsr;
  bit random_inputs = 1'b0;
  bit output_hold = 1'b0;

  // output checking
  int edge_n = 0;
  int disp_next = 0;
  int cmap_next = 0;
  int disp_checked = 0;
  int cmap_checked = 0;
  int error_count = 0;
  int last_progress = 0;
  bit checking = 1'b0;
  bit finishing = 1'b0;

  // frame-start flags, counted by their expected value
  int frame_starts = 0;
  int flags_checked [2] = '{0, 0};

  // weak-match marks, pixels checked in each frame with a limit
  int marks_seen [MAX_FRAMES];
  int kept_seen [MAX_FRAMES];
  int reset_frame = -1;
  int reset_marks = 0;

  // beats offered and not yet taken
  bit disp_waiting = 1'b0;
  bit cmap_waiting = 1'b0;
  logic [95:0] disp_waiting_data;
  logic [63:0] cmap_waiting_data;

  // latency of level-2 pass-3 beats
  int arrival_edge [MAX_DISP];
  int arrivals = 0;
  int departures = 0;
  int latency_max = 0;

  // reset sequencing
  bit reset_request = 1'b0;
  bit reset_busy = 1'b0;
  int reset_length = 8;
  int reset_kind = RESET_RESTART;
  int reset_edge_a = -1;
  int reset_edge_b = -1;
  int reset_count = 0;

  // resets against the marks of the case
  int last_header = -1;
  bit reset_after_seen [MAX_FRAMES];
  bit map_cut_seen [MAX_FRAMES];
  bit map_done [MAX_FRAMES];

  // frame starts after a reset or a dropped header
  bit loop_run = 1'b0;
  bit dropped_bodies = 1'b0;
  int loop_cut = CUT_NONE;
  int loop_cut_tag = -1;
  int loop_recovery = SEARCH_NONE;
  int loop_first = 0;
  int dropped_beats = 0;
  int start_idle [MAX_FRAMES];
  int start_idle_run = 0;
  int first_beat_edge [MAX_FRAMES];

  // desc_ready at full rate, by step, pass and first or later beat of the pass
  bit rate_check = 1'b0;
  bit rate_reported = 1'b0;
  int rate_low [7][4][2];
  int rate_judged = 0;

  // resets between a header and the last east beat of the frame before it
  bit window_run = 1'b0;
  int window_resets = 0;
  int window_offset [MAX_FRAMES];
  int window_left [MAX_FRAMES];
  int window_offers = 0;
  int window_accesses = 0;

  // reporting
  task automatic fail_now(input string text);
    $display("ERROR cycle %0d: %s", edge_n, text);
    $display("BENCH FAIL: test %s, %0d errors", test_name, error_count + 1);
    $fatal(1, "bench stopped");
  endtask

  task automatic report_error(input string text);
    $display("ERROR cycle %0d: %s", edge_n, text);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: test %s, stopped after %0d errors", test_name, error_count);
      $fatal(1, "bench stopped");
    end
  endtask

  function automatic int frame_of_disp(input int index);
    for (int f = frame_total - 1; f > 0; f--)
      if (index >= disp_first[f])
        return f;
    return 0;
  endfunction

  function automatic int frame_of_cmap(input int index);
    for (int f = frame_total - 1; f > 0; f--)
      if (index >= cmap_first[f])
        return f;
    return 0;
  endfunction

  // generator
  task automatic load_row(input int f, input int level, input int row);
    int width;
    int disparity;
    int x;
    logic [31:0] left;
    logic [31:0] gen_seed;
    width = frame_width[f] >> (2 - level);
    gen_seed = frame_gen_seed[f];
    for (int n = 0; n < width; n++) begin
      case (frame_pattern[f])
        1: row_right[n] = '0;
        2: row_right[n] = pattern2_right(gen_seed, level, row, n);
        default: row_right[n] = mix(gen_seed, 0, level, row, n);
      endcase
    end
    for (int g = 0; g < width / 8; g++) begin
      for (int i = 0; i < 8; i++) begin
        x = 8 * g + i;
        left = '0;
        if (frame_pattern[f] == 0) begin
          disparity = ramp_disparity(frame_ramp[f], level, x, row);
          if (x >= disparity)
            left = row_right[x - disparity];
          if (frame_noise[f] != 0)
            left = left ^ (mix(gen_seed, 1, level, row, x) & mix(gen_seed, 2, level, row, x)
                           & mix(gen_seed, 3, level, row, x) & frame_noise[f]);
        end
        row_beats[g][32 * i +: 32] = left;
        row_beats[g][256 + 32 * i +: 32] = row_right[x];
      end
    end
  endtask

  // Each junk beat breaks one rule of a header, and the last two are all
  // zeros and plain data, so the engine must take and drop every one.
  function automatic logic [511:0] junk_beat(input logic [511:0] header, input int index);
    logic [511:0] beat;
    beat = header;
    case (index)
      0: beat[7] = ~beat[7];
      1: beat[43] = ~beat[43];
      2: beat[127] = ~beat[127];
      3: beat[480] = ~beat[480];
      4: beat[152] = ~beat[152];
      5: beat[32 +: 11] = 11'd80;
      6: beat[32 +: 11] = 11'd1952;
      7: beat[32 +: 11] = 11'd32;
      8: beat[48 +: 11] = 11'd18;
      9: beat[48 +: 11] = 11'd12;
      10: beat[48 +: 11] = 11'd1204;
      11: begin
        beat[95] = 1'b1;
        beat[64 +: 11] = 11'd48;
        beat[80 +: 11] = 11'd16;
      end
      12: begin
        beat[95] = 1'b1;
        beat[64 +: 11] = 11'd64;
        beat[80 +: 11] = 11'd1208;
      end
      13: beat[32 +: 11] = 11'd0;
      14: beat = '0;
      default: beat = {16{hash32(32'(index))}};
    endcase
    return beat;
  endfunction

  // descriptor stream
  task automatic desc_select_row();
    desc_level = STEP_LEVEL[desc_step];
    desc_row = (desc_r << desc_level) + STEP_ROW[desc_step];
    desc_groups = frame_width[desc_frame] >> (5 - desc_level);
    load_row(desc_frame, desc_level, desc_row);
  endtask

  task automatic desc_load_beat();
    desc_have = 1'b1;
    case (desc_phase)
      PHASE_JUNK: desc_beat = junk_beat(frame_header[desc_frame], desc_junk);
      PHASE_HEADER: desc_beat = frame_header[desc_frame];
      PHASE_BODY: desc_beat = row_beats[desc_group];
      default: desc_have = 1'b0;
    endcase
  endtask

  task automatic desc_start_frame(input int f);
    desc_frame = f;
    desc_junk = 0;
    if (f >= frame_total)
      desc_phase = PHASE_DONE;
    else if (frame_junk[f] > 0)
      desc_phase = PHASE_JUNK;
    else
      desc_phase = PHASE_HEADER;
    desc_load_beat();
  endtask

  task automatic desc_advance();
    case (desc_phase)
      PHASE_JUNK: begin
        desc_junk++;
        if (desc_junk == frame_junk[desc_frame])
          desc_phase = PHASE_HEADER;
      end
      PHASE_HEADER: begin
        header_edge[desc_frame] = edge_n;
        start_idle_run = 0;
        if (frame_valid[desc_frame])
          last_header = desc_frame;
        else if (!dropped_bodies || !legal_size(frame_width[desc_frame], frame_height[desc_frame])) begin
          desc_start_frame(desc_frame + 1);
          return;
        end
        desc_phase = PHASE_BODY;
        desc_body_taken = 0;
        desc_r = 0;
        desc_step = 0;
        desc_pass = 0;
        desc_group = 0;
        desc_select_row();
      end
      PHASE_BODY: begin
        desc_body_taken++;
        desc_group++;
        if (desc_group == desc_groups) begin
          desc_group = 0;
          desc_pass++;
          if (desc_pass == 4) begin
            desc_pass = 0;
            desc_step++;
            if (desc_step == 7) begin
              desc_step = 0;
              desc_r++;
            end
            if (desc_r == frame_height[desc_frame] / 4) begin
              desc_start_frame(desc_frame + 1);
              return;
            end
            desc_select_row();
          end
        end
      end
      default: ;
    endcase
    desc_load_beat();
  endtask

  // prior stream
  task automatic build_prior_map(input int f);
    int words_per_row;
    int map_h;
    int u;
    int v;
    int entry;
    logic [63:0] word;
    words_per_row = header_prior_w(frame_header[f]) / 16;
    map_h = header_prior_h(frame_header[f]) / 4;
    for (int w = 0; w < words_per_row * map_h; w++) begin
      v = w / words_per_row;
      word = '0;
      for (int i = 0; i < 4; i++) begin
        u = 4 * (w % words_per_row) + i;
        entry = 16 * ramp_disparity(frame_ramp[f], 0, u, v) + int'(mix(frame_prior_seed[f], 4, 0, v, u) & 32'd15);
        if (entry > 4095)
          entry = 4095;
        word[16 * i +: 12] = 12'(entry);
      end
      if (w == 0)
        word = word | map_flag_word(frame_prior_map_tag[f]);
      prior_words[map_first[f] + w] = word;
      prior_filled[map_first[f] + w] = 1'b1;
    end
  endtask

  task automatic prior_update_avail();
    while (prior_avail < prior_total && prior_filled[prior_avail])
      prior_avail++;
  endtask

  function automatic int map_at(input int position);
    for (int f = 0; f < frame_total; f++)
      if (map_first[f] == position && map_count[f] > 0)
        return f;
    return -1;
  endfunction

  function automatic logic [7:0] map_tag_of(input int f);
    if (frame_prior_mode[f] == 2)
      return header_map_tag(frame_header[frame_source[f]]);
    return frame_prior_map_tag[f];
  endfunction

  function automatic int map_words(input int f);
    return header_prior_w(frame_header[f]) / 16 * (header_prior_h(frame_header[f]) / 4);
  endfunction

  function automatic int next_map_word(input int position);
    for (int p = position; p < prior_total; p++)
      if (map_at(p) >= 0)
        return p;
    return prior_total;
  endfunction

  // A returned coarse map reaches the stream only once its frame has sent it
  function automatic bit map_made_before(input int owner, input int f);
    return frame_prior_mode[owner] != 2 || frame_source[owner] < f;
  endfunction

  // The list of due maps at the search of frame f: the map tags of the last
  // twelve frames decoded from first on, each until a flagged word with its
  // tag is taken or dropped
  function automatic bit listed_due(input int first, input int f, input bit any_tag, input logic [7:0] tag);
    int counted;
    counted = 0;
    for (int k = f - 1; k >= first && counted < DUE_MAPS; k--) begin
      if (!frame_valid[k])
        continue;
      counted++;
      if (map_due[k] && (any_tag || header_map_tag(frame_header[k]) == tag))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic clear_due(input int first, input int f, input logic [7:0] tag);
    for (int k = first; k < f; k++)
      if (header_map_tag(frame_header[k]) == tag)
        map_due[k] = 1'b0;
  endtask

  // Which map each frame from first on takes, and where the engine must
  // leave the prior stream after them, by the list of due maps (Helmond-DRE
  // interface, Coarse map and prior map). The list starts empty, as after a
  // reset. A frame that takes no map of its own gets no map start, and one
  // that would wait for ever ends the walk with prior_end at -1 - f.
  task automatic follow_prior_stream(input int position, input int first);
    int owner;
    bit named;
    bit any;
    bit waiting;
    logic [7:0] tag;
    for (int f = 0; f < frame_total; f++)
      map_start[f] = -1;
    follow_first = first;
    waiting = 1'b0;
    for (int f = first; f < frame_total; f++) begin
      search_from[f] = position;
      search_outcome[f] = SEARCH_NONE;
      search_drops[f] = 0;
      map_due[f] = 1'b0;
      if (frame_valid[f] && header_prior_en(frame_header[f])) begin
        named = listed_due(first, f, 1'b0, header_prior_tag(frame_header[f]));
        any = listed_due(first, f, 1'b1, 8'd0);
        forever begin
          owner = position < prior_total ? map_at(position) : -1;
          if (position < prior_total && owner < 0) begin
            position++;
            continue;
          end

          // nothing more that the fabric can send before this frame runs
          if (owner < 0 || !map_made_before(owner, f)) begin
            if (any) begin
              prior_end = -1 - f;
              return;
            end
            search_outcome[f] = SEARCH_GIVEN_UP;
            break;
          end

          tag = map_tag_of(owner);
          if (tag == header_prior_tag(frame_header[f])) begin
            search_outcome[f] = SEARCH_TAKEN;
            map_start[f] = position;
            clear_due(first, f, tag);
            position += map_words(f);
            break;
          end
          if (!named) begin
            search_outcome[f] = SEARCH_WAITING;
            break;
          end
          clear_due(first, f, tag);
          search_drops[f]++;
          position++;
        end
        waiting = search_outcome[f] == SEARCH_WAITING;
      end

      // A word left waiting has crossed the port, so a reset discards it
      search_past[f] = position + int'(search_outcome[f] == SEARCH_WAITING);
      map_due[f] = frame_valid[f];
    end
    prior_end = position + int'(waiting);
  endtask

  // A frame that would wait for ever is a case error, unless the case has a
  // reset fall before its search ends
  task automatic check_follow(input int first);
    int stuck;
    bit rescued;
    if (prior_end >= 0)
      return;
    stuck = -1 - prior_end;
    rescued = 1'b0;
    for (int k = first; k <= stuck; k++)
      rescued = rescued || frame_reset_after[k];
    if (!rescued)
      fail_now($sformatf("case error: frame %0d waits for a prior map that the stream never brings", stuck));
  endtask

  // Stream position of the last word of prior row min(6, last row) of the
  // map that frame f takes
  function automatic int fill_end_position(input int f);
    int rows;
    rows = header_prior_h(frame_header[f]) / 4;
    if (rows > FILL_ROWS)
      rows = FILL_ROWS;
    return map_start[f] + header_prior_w(frame_header[f]) / 16 * rows - 1;
  endfunction

  // The source rests before the last word of prior row 6 until it has seen
  // prior_ready high with nothing offered, so that the word finds the
  // engine's prior buffer empty.
  function automatic bit prior_resting();
    if (!prior_rest || prior_rested)
      return 1'b0;
    for (int f = 0; f < frame_total; f++)
      if (map_start[f] >= 0 && header_prior_h(frame_header[f]) / 4 > FILL_ROWS
          && prior_next == fill_end_position(f))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int first_map_from(input int f);
    for (int k = f; k < frame_total; k++)
      if (map_count[k] > 0)
        return map_first[k];
    return prior_total;
  endfunction

  // transfers
  task automatic take_descriptor();
    if (desc_phase == PHASE_BODY && frame_valid[desc_frame] && desc_level == 2 && desc_pass == 3) begin
      arrival_edge[arrivals % MAX_DISP] = edge_n;
      arrivals++;
    end
    if (desc_phase == PHASE_BODY && desc_body_taken == 0)
      first_beat_edge[desc_frame] = edge_n;
    if (desc_phase == PHASE_BODY && !frame_valid[desc_frame])
      dropped_beats++;
    desc_offer = 1'b0;
    desc_advance();
  endtask

  task automatic take_prior();
    prior_offer = 1'b0;
    prior_rested = 1'b0;
    prior_taken++;
    prior_next++;
  endtask

  // The expected flag must also agree with the map search that the bench
  // follows on the prior stream, so a wrong expected stream shows too.
  task automatic check_start_flag(input int f, input logic expected, input logic seen);
    logic taken;
    taken = map_start[f] >= 0;
    if (expected !== taken)
      report_error($sformatf("case error: frame %0d has the prior flag %b in the expected stream, but by the prior stream that the bench sends it takes %s",
                             f, expected, taken ? "its map" : "no map"));
    if (seen !== expected)
      report_error($sformatf("frame-start flag of frame %0d: expected %b, seen %b", f, expected, seen));
    flags_checked[expected === 1'b1]++;
  endtask

  task automatic check_disp();
    int f;
    int latency;
    bit start;
    if (disp_next >= disp_total) begin
      report_error($sformatf("east port sent beat %h after the last expected beat", disp_data));
      return;
    end
    f = frame_of_disp(disp_next);
    start = frame_start_beat(disp_expected[disp_next]);
    if (start && frame_start_beat(disp_data))
      check_start_flag(f, disp_expected[disp_next][0], disp_data[0]);
    else if (disp_data !== disp_expected[disp_next]) begin
      disp_frame_errors[f]++;
      report_error($sformatf("east beat %0d of frame %0d (line %0d): expected %h, got %h",
                             disp_next - disp_first[f], f, disp_next, disp_expected[disp_next], disp_data));
    end
    else if (!start && header_limited(frame_header[f])) begin
      marks_seen[f] += weak_marks(disp_data);
      kept_seen[f] += 8 - weak_marks(disp_data);
    end
    if (!start) begin
      if (departures >= arrivals)
        report_error($sformatf("east beat %0d of frame %0d left before its level-2 pass-3 beat arrived",
                               disp_next - disp_first[f], f));
      else begin
        latency = edge_n - arrival_edge[departures % MAX_DISP];
        if (latency > latency_max)
          latency_max = latency;
      end
      departures++;
    end
    disp_next++;
    disp_checked++;
    if (disp_next == disp_first[f + 1])
      disp_done_edge[f] = edge_n;
  endtask

  task automatic check_cmap();
    int f;
    int index;
    if (cmap_next >= cmap_total) begin
      report_error($sformatf("north port sent coarse-map word %h after the last expected word", cmap_data));
      return;
    end
    f = frame_of_cmap(cmap_next);
    index = cmap_next - cmap_first[f];
    if (cmap_data !== cmap_expected[cmap_next])
      report_error($sformatf("coarse-map word %0d of frame %0d (line %0d): expected %h, got %h",
                             index, f, cmap_next, cmap_expected[cmap_next], cmap_data));
    cmap_words[cmap_next] = cmap_data;
    cmap_next++;
    cmap_checked++;
    if (cmap_next == cmap_first[f + 1]) begin
      map_done[f] = 1'b1;
      return_map(f);
    end
  endtask

  // The fabric offers a coarse map to the frames that name it once its last
  // word has left, since it returns only maps sent in full
  task automatic return_map(input int f);
    for (int k = f + 1; k < frame_total; k++)
      if (frame_prior_mode[k] == 2 && frame_source[k] == f)
        for (int i = 0; i < map_count[k]; i++) begin
          prior_words[map_first[k] + i] = cmap_words[cmap_first[f] + i];
          prior_filled[map_first[k] + i] = 1'b1;
        end
    prior_update_avail();
  endtask

  // Rows 0 to 11 of a map never wait for the warper. Until row 6 is in, the
  // warper cannot read the band, and once the frames before have sent their
  // last results nothing stalls, so only the engine's two-word prior buffer
  // may lower prior_ready (Helmond-DRE interface, Coarse map and prior map).
  task automatic check_prior_fill(input bit active, input bit moved);
    bit ready;
    bit settled;
    ready = prior_ready === 1'b1;
    settled = fill_frame >= 0 && edge_n > output_edge + FILL_SETTLE
              && disp_next >= disp_first[fill_frame] && cmap_next >= cmap_first[fill_frame];
    if (active && settled) begin
      fill_checked++;
      if (prior_moved_before[0] && !prior_moved_before[1] && prior_ready_before[1])
        fill_rests_checked++;
    end
    if (active && settled && !ready) begin
      if (!prior_moved_before[0])
        report_error($sformatf("prior_ready low in a cycle after no transfer, at word %0d of the map of frame %0d (rows 0 to 6)",
                               prior_next - map_start[fill_frame], fill_frame));
      else if (!prior_moved_before[1] && prior_ready_before[1])
        report_error($sformatf("prior_ready low after word %0d of the map of frame %0d, which followed a cycle with prior_ready high and no transfer (rows 0 to 6)",
                               prior_next - 1 - map_start[fill_frame], fill_frame));
    end

    if (fill_closing || !active) begin
      fill_frame = -1;
      fill_closing = 1'b0;
    end
    if (active && moved) begin
      for (int f = 0; f < frame_total; f++)
        if (map_start[f] >= 0 && prior_next == map_start[f] + 1) begin
          fill_frame = f;
          fill_last = fill_end_position(f);
        end
      if (fill_frame >= 0 && prior_next == fill_last) begin
        if (fill_last == map_start[fill_frame] + map_words(fill_frame) - 1)
          fill_frame = -1;
        else
          fill_closing = 1'b1;
      end
    end

    prior_ready_before[1] = prior_ready_before[0];
    prior_moved_before[1] = prior_moved_before[0];
    prior_ready_before[0] = active && ready;
    prior_moved_before[0] = active && moved;
  endtask

  // At full rate no beat of pass 0 of level-2 rows 4r+1 and 4r+3 and level-1
  // row 2r+1 may find desc_ready low, as these rows read medians of a row
  // finished a whole row earlier (Helmond-DRE interface, Descriptor rate).
  // Every other cycle with desc_ready low is counted for the record. A beat
  // that waits is reported once.
  task automatic check_desc_rate(input bit ready);
    bit later;
    later = desc_group != 0;
    if (desc_pass == 0 && (desc_step == 3 || desc_step == 4 || desc_step == 6)) begin
      rate_judged++;
      if (!ready && !rate_reported)
        report_error($sformatf("desc_ready low as beat %0d of pass 0 of level-%0d row %0d of frame %0d is offered at full rate, where no wait is allowed",
                               desc_group, desc_level, desc_row, desc_frame));
    end
    if (!ready)
      rate_low[desc_step][desc_pass][later]++;
    rate_reported = !ready;
  endtask

  task automatic report_desc_rate();
    int low;
    low = 0;
    for (int step = 0; step < 7; step++)
      for (int pass = 0; pass < 4; pass++)
        if (rate_low[step][pass][0] + rate_low[step][pass][1] > 0) begin
          $display("desc_ready low at full rate, step %0d (level %0d) pass %0d: %0d cycles at the first beat, %0d at later beats",
                   step + 1, STEP_LEVEL[step], pass, rate_low[step][pass][0], rate_low[step][pass][1]);
          low += rate_low[step][pass][0] + rate_low[step][pass][1];
        end
    $display("desc_ready judged high at %0d beats of pass 0 of steps 4, 5 and 7; low in %0d cycles with a beat offered",
             rate_judged, low);
    if (rate_judged == 0)
      report_error("no beat of pass 0 of steps 4, 5 and 7 was judged at full rate");
  endtask

  // reset
  function automatic bit in_reset_window();
    return reset_busy && edge_n >= reset_edge_a + 1 && edge_n <= reset_edge_b + 2;
  endfunction

  task automatic check_reset_outputs();
    if (desc_ready !== 1'b0 || prior_ready !== 1'b0 || disp_valid !== 1'b0 || cmap_valid !== 1'b0)
      report_error($sformatf("reset %0d, edge E_a+%0d: desc_ready %b prior_ready %b disp_valid %b cmap_valid %b, all must be low",
                             reset_count, edge_n - reset_edge_a, desc_ready, prior_ready, disp_valid, cmap_valid));
  endtask

  // The engine is a source on both output ports, so an offered beat must
  // stay, unchanged, until it is taken.
  task automatic check_held_outputs();
    if (disp_waiting && (disp_valid !== 1'b1 || disp_data !== disp_waiting_data))
      report_error($sformatf("east port withdrew or changed beat %h before it was taken (now valid %b, data %h)",
                             disp_waiting_data, disp_valid, disp_data));
    if (cmap_waiting && (cmap_valid !== 1'b1 || cmap_data !== cmap_waiting_data))
      report_error($sformatf("north port withdrew or changed coarse-map word %h before it was taken (now valid %b, data %h)",
                             cmap_waiting_data, cmap_valid, cmap_data));
  endtask

  task automatic check_known_outputs();
    if ($isunknown({desc_ready, prior_ready, disp_valid, cmap_valid}))
      report_error($sformatf("handshake output unknown: desc_ready %b prior_ready %b disp_valid %b cmap_valid %b",
                             desc_ready, prior_ready, disp_valid, cmap_valid));
  endtask

  // A reset of the reset_header run must fall after the next header's
  // transfer, at E_a or before, and before the last east beat of the frame
  // before it. The bench then knows exactly which east beats and coarse-map
  // words of both frames have left, and expects none of the rest.
  task automatic note_window_reset();
    int taken;
    int previous;
    int sent;
    int total;
    taken = desc_frame;
    previous = taken - 1;
    if (desc_phase != PHASE_BODY || previous < 0) begin
      report_error($sformatf("reset %0d fell before the header of frame %0d was taken", reset_count + 1, desc_frame));
      return;
    end
    sent = disp_next - disp_first[previous];
    total = disp_first[taken] - disp_first[previous];
    window_offset[window_resets] = edge_n - header_edge[taken];
    window_left[window_resets] = total - sent;
    if (sent >= total)
      report_error($sformatf("reset %0d fell after the last east beat of frame %0d", reset_count + 1, previous));
    if (cmap_next < cmap_first[taken])
      report_error($sformatf("reset %0d fell before the coarse map of frame %0d had left", reset_count + 1, previous));
    $display("reset %0d at E_a = header of frame %0d + %0d edges: frame %0d sent %0d of %0d east beats, the last %0d dropped; frame %0d sent %0d of %0d coarse-map words, the rest dropped",
             reset_count + 1, taken, window_offset[window_resets], previous, sent, total, total - sent,
             taken, cmap_next - cmap_first[taken], cmap_first[taken + 1] - cmap_first[taken]);
    window_resets++;
  endtask

  // Every port is offered a transfer in each cycle of the reset and in the
  // first cycle after it in which a transfer may happen (starting at E_b + 2).
  task automatic check_window_offer(input bit desc_moved);
    if (desc_valid !== 1'b1 || prior_valid !== 1'b1 || disp_ready !== 1'b1 || cmap_ready !== 1'b1)
      report_error($sformatf("reset %0d, edge E_a+%0d: desc_valid %b prior_valid %b disp_ready %b cmap_ready %b, a transfer must be offered on every port",
                             reset_count, edge_n - reset_edge_a, desc_valid, prior_valid, disp_ready, cmap_ready));
    if (edge_n == reset_edge_b + 3) begin
      window_accesses++;
      if (desc_moved)
        $display("reset %0d: header of frame %0d taken at E_b+3, the first edge that may take it", reset_count, desc_frame);
      else
        $display("reset %0d: header of frame %0d offered and not taken at E_b+3", reset_count, desc_frame);
    end
    else
      window_offers++;
  endtask

  // The case marks the frame whose header was the last taken before a reset
  // (bit 8), each frame whose coarse map the reset cuts short (bit 9), and a
  // frame whose search the reset cut before it met a flagged word (bit 10).
  // Bit 10 decides where the case has the prior stream go on, which must be
  // where the bench goes on.
  task automatic note_reset_marks();
    int f;
    int resumed;
    int expected;
    f = last_header;
    if (f < 0)
      return;
    reset_after_seen[f] = 1'b1;
    for (int k = 0; k <= f; k++)
      if (frame_valid[k] && !map_done[k])
        map_cut_seen[k] = 1'b1;
    if (f < follow_first)
      return;
    resumed = next_map_word(prior_next);
    expected = next_map_word(frame_search_cut[f] ? search_from[f] : search_past[f]);
    if (resumed != expected)
      report_error($sformatf("case error: after reset %0d the prior stream goes on at word %0d, but with search cut %b in frame %0d the case has it go on at word %0d",
                             reset_count, resumed, frame_search_cut[f], f, expected));
  endtask

  // A loop run resets the frame with its cut tag at level-2 row 4, when the
  // east port has sent the frame-start beat and rows 0 to 3 and the north
  // port level-0 rows 0 and 1, or while the frame takes its prior map, once
  // the frames before have sent all their results.
  task automatic note_loop_reset();
    int f;
    int east;
    int north;
    int words;
    f = last_header;
    if (f < 0 || int'(header_map_tag(frame_header[f])) != loop_cut_tag) begin
      report_error($sformatf("reset %0d fell outside the frame with map tag %02h", reset_count + 1, loop_cut_tag));
      return;
    end
    east = disp_next - disp_first[f];
    north = cmap_next - cmap_first[f];
    words = prior_next - map_start[f];
    $display("reset %0d in frame %0d (map tag %02h): %0d east beats and %0d coarse-map words of the frame sent, %0d words of its prior map taken",
             reset_count + 1, f, loop_cut_tag, east, north, map_start[f] < 0 ? 0 : words);
    if (loop_cut == CUT_ROW && (east != 1 + 4 * (frame_width[f] / 8) || north != 2 * (frame_width[f] / 16)))
      report_error($sformatf("reset %0d fell with %0d east beats and %0d coarse-map words of frame %0d sent, %0d and %0d expected at level-2 row 4",
                             reset_count + 1, east, north, f, 1 + 4 * (frame_width[f] / 8), 2 * (frame_width[f] / 16)));
    if (loop_cut == CUT_MAP && (map_start[f] < 0 || words < 1 || words >= map_words(f) || disp_next < disp_first[f]))
      report_error($sformatf("reset %0d fell with %0d words of the prior map of frame %0d taken and %0d east beats of the frames before unsent, 1 to %0d and none expected",
                             reset_count + 1, words, f, disp_first[f] - disp_next, map_words(f) - 1));
  endtask

  // The transfers at E_a have been counted. From here on the frame in
  // progress is abandoned, and both output streams restart at the next frame.
  task automatic enter_reset();
    int next;
    if (window_run && checking)
      note_window_reset();
    if (loop_cut != CUT_NONE && checking)
      note_loop_reset();
    reset_count++;
    next = desc_phase == PHASE_BODY ? desc_frame + 1 : desc_frame;
    if (checking && disp_next > disp_first[next])
      report_error($sformatf("east port sent %0d beats past frame %0d before reset %0d",
                             disp_next - disp_first[next], next - 1, reset_count));
    if (checking && cmap_next > cmap_first[next])
      report_error($sformatf("north port sent %0d coarse-map words past frame %0d before reset %0d",
                             cmap_next - cmap_first[next], next - 1, reset_count));
    $display("cycle %0d: reset %0d (kind %0d, %0d edges), frame %0d next, east %0d of %0d, north %0d of %0d, prior at %0d",
             edge_n, reset_count, reset_kind, reset_edge_b - reset_edge_a, next, disp_next, disp_total,
             cmap_next, cmap_total, prior_next);
    if (checking && reset_frame < 0) begin
      reset_frame = frame_of_disp(disp_next);
      reset_marks = marks_seen[reset_frame];
    end
    disp_next = disp_first[next];
    cmap_next = cmap_first[next];
    arrivals = 0;
    departures = 0;
    if (reset_kind != RESET_HELD) begin
      desc_start_frame(next);
      desc_reload = 1'b1;
      desc_pause = reset_kind == RESET_RESTART || reset_kind == RESET_FRONT;
    end
    if (reset_kind == RESET_RESTART || reset_kind == RESET_OFFER) begin
      prior_next = first_map_from(next);
      prior_reload = 1'b1;
      prior_pause = reset_kind == RESET_RESTART;
    end
    if (checking) begin
      note_reset_marks();
      loop_first = next;
    end
    follow_prior_stream(prior_next, next);
    check_follow(next);
    random_inputs = 1'b0;
    checking = 1'b1;
  endtask

  // Between a header and the first descriptor beat of its frame, a run of
  // cycles with prior_ready high and no word offered is a search that waits.
  task automatic note_frame_start();
    int f;
    f = desc_frame;
    if (prior_ready === 1'b1 && prior_valid !== 1'b1) begin
      start_idle_run++;
      if (start_idle_run > start_idle[f])
        start_idle[f] = start_idle_run;
    end
    else
      start_idle_run = 0;
    if (loop_run && edge_n - header_edge[f] > START_LIMIT)
      fail_now($sformatf("frame %0d (map tag %02h, prior tag %02h) took no descriptor beat in %0d cycles after its header: desc_ready %b, prior_ready %b, prior_valid %b, prior at %0d of %0d offered",
                         f, header_map_tag(frame_header[f]), header_prior_tag(frame_header[f]), START_LIMIT,
                         desc_ready, prior_ready, prior_valid, prior_next, prior_avail));
  endtask

  // input drivers
  task automatic drive_inputs();
    if (random_inputs) begin
      desc_lfsr = xorshift(desc_lfsr);
      prior_lfsr = xorshift(prior_lfsr);
      disp_lfsr = xorshift(disp_lfsr);
      cmap_lfsr = xorshift(cmap_lfsr);
      desc_valid <= desc_lfsr[3] || reset_busy;
      desc_data <= {16{desc_lfsr ^ prior_lfsr}};
      prior_valid <= prior_lfsr[3] || reset_busy;
      prior_data <= {prior_lfsr, disp_lfsr};
      disp_ready <= disp_lfsr[3] || reset_busy;
      cmap_ready <= cmap_lfsr[3] || reset_busy;
      return;
    end

    desc_lfsr = xorshift(desc_lfsr);
    if (desc_pause || !desc_have)
      desc_offer = 1'b0;
    else if (!desc_offer || desc_reload)
      desc_offer = desc_lfsr[7:0] >= 8'(desc_gap);
    desc_reload = 1'b0;
    desc_valid <= desc_offer;
    if (desc_offer)
      desc_data <= desc_beat;

    prior_lfsr = xorshift(prior_lfsr);
    if (prior_pause || prior_next >= prior_avail || prior_next >= prior_limit || prior_resting())
      prior_offer = 1'b0;
    else if (!prior_offer || prior_reload)
      prior_offer = prior_lfsr[7:0] >= 8'(prior_gap);
    prior_reload = 1'b0;
    prior_valid <= prior_offer;
    if (prior_offer)
      prior_data <= prior_words[prior_next];

    disp_lfsr = xorshift(disp_lfsr);
    disp_ready <= !output_hold && disp_lfsr[7:0] >= 8'(disp_gap);
    cmap_lfsr = xorshift(cmap_lfsr);
    cmap_ready <= !output_hold && cmap_lfsr[7:0] >= 8'(cmap_gap);
  endtask

  // every rising edge
  always @(posedge clk) begin
    bit desc_moved;
    bit prior_moved;
    bit disp_moved;
    bit cmap_moved;
    edge_n++;

    desc_moved = desc_valid === 1'b1 && desc_ready === 1'b1;
    prior_moved = prior_valid === 1'b1 && prior_ready === 1'b1;
    disp_moved = disp_valid === 1'b1 && disp_ready === 1'b1;
    cmap_moved = cmap_valid === 1'b1 && cmap_ready === 1'b1;

    if (in_reset_window()) begin
      check_reset_outputs();
      desc_moved = 1'b0;
      prior_moved = 1'b0;
      disp_moved = 1'b0;
      cmap_moved = 1'b0;
    end
    else if (checking) begin
      check_known_outputs();
      check_held_outputs();
    end
    else begin
      desc_moved = 1'b0;
      prior_moved = 1'b0;
      disp_moved = 1'b0;
      cmap_moved = 1'b0;
    end

    disp_waiting = checking && !in_reset_window() && disp_valid === 1'b1 && disp_ready !== 1'b1;
    cmap_waiting = checking && !in_reset_window() && cmap_valid === 1'b1 && cmap_ready !== 1'b1;
    disp_waiting_data = disp_data;
    cmap_waiting_data = cmap_data;

    check_prior_fill(checking && !in_reset_window(), prior_moved);
    if (disp_moved || cmap_moved)
      output_edge = edge_n;
    if (prior_resting() && prior_valid === 1'b0 && prior_ready === 1'b1)
      prior_rested = 1'b1;

    if (rate_check && checking && !in_reset_window() && desc_phase == PHASE_BODY && desc_valid === 1'b1)
      check_desc_rate(desc_ready === 1'b1);
    if (checking && !in_reset_window() && desc_phase == PHASE_BODY && desc_body_taken == 0 && frame_valid[desc_frame]
        && header_edge[desc_frame] >= 0 && edge_n > header_edge[desc_frame])
      note_frame_start();
    if (window_run && window_resets > 0 && (in_reset_window() || edge_n == reset_edge_b + 3))
      check_window_offer(desc_moved);

    if (desc_moved)
      take_descriptor();
    if (prior_moved)
      take_prior();
    if (disp_moved)
      check_disp();
    if (cmap_moved)
      check_cmap();
    if (desc_moved || prior_moved || disp_moved || cmap_moved || reset_busy)
      last_progress = edge_n;

    if (reset_busy && edge_n == reset_edge_a)
      enter_reset();
    if (reset_busy && edge_n == reset_edge_b) begin
      desc_pause = 1'b0;
      prior_pause = 1'b0;
    end
    if (reset_busy && edge_n == reset_edge_b + 2)
      reset_busy = 1'b0;

    if (reset_request) begin
      reset_request = 1'b0;
      reset_busy = 1'b1;
      reset_edge_a = edge_n + 1;
      reset_edge_b = reset_edge_a + reset_length;
    end
    rst_n <= !(reset_busy && edge_n + 1 >= reset_edge_a && edge_n + 1 < reset_edge_b);

    drive_inputs();

    if (checking && !finishing && edge_n - last_progress > WATCHDOG_CYCLES)
      fail_now($sformatf("watchdog: no transfer for %0d cycles; descriptor frame %0d phase %0d row %0d pass %0d group %0d, east %0d of %0d, north %0d of %0d, prior at %0d of %0d",
                         WATCHDOG_CYCLES, desc_frame, desc_phase, desc_row, desc_pass, desc_group,
                         disp_next, disp_total, cmap_next, cmap_total, prior_next, prior_total));
    if (edge_n > cycle_limit)
      fail_now($sformatf("watchdog: run passed %0d cycles", cycle_limit));
  end

  // setup
  task automatic configure_run();
    case (test_name)
      "smoke", "workload", "latency", "edges", "b2b", "limits_b2b", "band_stage": ;
      "narrow_rate": rate_check = 1'b1;
      "reset_header": window_run = 1'b1;
      "frame192", "frame192_limit": begin
        desc_gap = 64;
        prior_gap = 64;
        disp_gap = 64;
        cmap_gap = 64;
        prior_rest = 1'b1;
      end
      "reset_restart", "reset_held", "reset_limit": begin
        desc_gap = 32;
        prior_gap = 32;
        disp_gap = 32;
        cmap_gap = 32;
        prior_rest = 1'b1;
      end
      "reset_min": ;
      "loop_one_pair", "loop_one_pair_restart": begin
        loop_run = 1'b1;
        loop_cut = CUT_ROW;
        loop_cut_tag = 'h41;
        loop_recovery = SEARCH_GIVEN_UP;
      end
      "loop_pairs", "loop_pairs_held": begin
        loop_run = 1'b1;
        loop_cut = CUT_MAP;
        loop_cut_tag = 196;
        loop_recovery = SEARCH_WAITING;
      end
      // The front end sends the illegal frame whole, and the engine must
      // drop its descriptor beats while it looks for the next header.
      "loop_dropped_header": begin
        loop_run = 1'b1;
        dropped_bodies = 1'b1;
        loop_recovery = SEARCH_WAITING;
      end
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic load_case();
    string path;
    int base;
    int width;
    int height;
    logic [31:0] marks;

    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    for (int i = 0; i < MAX_DISP; i++)
      disp_expected[i] = DISP_UNREAD;
    for (int i = 0; i < MAX_CMAP; i++)
      cmap_expected[i] = CMAP_UNREAD;

    path = $sformatf("tests/cases/%s", test_name);
    $readmemh({path, ".case"}, case_words);
    $readmemh({path, ".disp"}, disp_expected);
    $readmemh({path, ".cmap"}, cmap_expected);

    frame_total = int'(case_words[0]);
    if (frame_total < 1 || frame_total > MAX_FRAMES)
      fail_now($sformatf("%s.case holds %0d frames, 1 to %0d expected", path, frame_total, MAX_FRAMES));

    disp_first[0] = 0;
    cmap_first[0] = 0;
    for (int f = 0; f < frame_total; f++) begin
      base = 1 + 24 * f;
      for (int i = 0; i < 16; i++)
        frame_header[f][32 * i +: 32] = case_words[base + i];
      frame_gen_seed[f] = case_words[base + 16];
      frame_ramp[f] = case_words[base + 17];
      frame_noise[f] = case_words[base + 18];
      frame_prior_mode[f] = int'(case_words[base + 19]);
      frame_prior_seed[f] = case_words[base + 20];
      frame_prior_map_tag[f] = case_words[base + 21][7:0];
      frame_pattern[f] = int'(case_words[base + 22]);
      marks = case_words[base + 23];
      frame_source[f] = f - (marks[7:0] == 8'd0 ? 1 : int'(marks[7:0]));
      frame_reset_after[f] = marks[8];
      frame_map_lost[f] = marks[9];
      frame_search_cut[f] = marks[10];
      width = header_width(frame_header[f]);
      height = header_height(frame_header[f]);
      frame_width[f] = width;
      frame_height[f] = height;
      frame_junk[f] = 0;
      frame_valid[f] = header_valid(frame_header[f]);
      if (!frame_valid[f] && frame_prior_mode[f] != 0)
        fail_now($sformatf("%s.case frame %0d has an illegal header and a prior map", path, f));
      if (marks[31:11] != '0 || (frame_prior_mode[f] != 2 && marks[7:0] != 8'd0))
        fail_now($sformatf("%s.case frame %0d has word 23 at %h, with bits the format does not allow", path, f, marks));
      if (frame_prior_mode[f] == 2 && (frame_source[f] < 0 || !frame_valid[frame_source[f]]))
        fail_now($sformatf("%s.case frame %0d takes the coarse map of a frame that makes none", path, f));
      disp_first[f + 1] = disp_first[f];
      cmap_first[f + 1] = cmap_first[f];
      if (frame_valid[f]) begin
        disp_first[f + 1] += 1 + width / 8 * height;
        cmap_first[f + 1] += width / 16 * (height / 4);
      end
      header_edge[f] = -1;
      first_beat_edge[f] = -1;
      start_idle[f] = 0;
      reset_after_seen[f] = 1'b0;
      map_cut_seen[f] = 1'b0;
      map_done[f] = 1'b0;
      disp_done_edge[f] = -1;
      disp_frame_errors[f] = 0;
      marks_seen[f] = 0;
      kept_seen[f] = 0;
    end
    disp_total = disp_first[frame_total];
    cmap_total = cmap_first[frame_total];

    if (disp_total >= MAX_DISP || cmap_total >= MAX_CMAP)
      fail_now($sformatf("%s needs %0d east beats and %0d north words, more than the bench holds", path, disp_total, cmap_total));
    if (disp_expected[disp_total - 1] === DISP_UNREAD || disp_expected[disp_total] !== DISP_UNREAD)
      fail_now($sformatf("%s.disp does not hold exactly the %0d east beats of the case", path, disp_total));
    if (cmap_expected[cmap_total - 1] === CMAP_UNREAD || cmap_expected[cmap_total] !== CMAP_UNREAD)
      fail_now($sformatf("%s.cmap does not hold exactly the %0d coarse-map words of the case", path, cmap_total));

    // frame-start beats: the first line of each frame and no other
    frame_starts = 0;
    for (int i = 0; i < disp_total; i++)
      if (frame_start_beat(disp_expected[i])) begin
        if (i != disp_first[frame_of_disp(i)])
          fail_now($sformatf("%s.disp line %0d is a frame-start beat inside frame %0d", path, i, frame_of_disp(i)));
        frame_starts++;
      end
    for (int f = 0; f < frame_total; f++)
      if (frame_valid[f] && !frame_start_beat(disp_expected[disp_first[f]]))
        fail_now($sformatf("%s.disp line %0d, the first of frame %0d, is no frame-start beat", path, disp_first[f], f));

    prior_total = 0;
    for (int f = 0; f < frame_total; f++) begin
      map_first[f] = prior_total;
      map_count[f] = 0;
      if (frame_prior_mode[f] == 1)
        map_count[f] = header_prior_w(frame_header[f]) / 16 * (header_prior_h(frame_header[f]) / 4);
      else if (frame_prior_mode[f] == 2 && !frame_map_lost[frame_source[f]])
        map_count[f] = cmap_first[frame_source[f] + 1] - cmap_first[frame_source[f]];
      prior_total += map_count[f];
    end
    if (prior_total > MAX_PRIOR)
      fail_now($sformatf("%s.case has %0d prior words, more than the bench holds", path, prior_total));
    for (int i = 0; i < prior_total; i++)
      prior_filled[i] = 1'b0;
    for (int f = 0; f < frame_total; f++)
      if (frame_prior_mode[f] == 1)
        build_prior_map(f);
    prior_update_avail();
    follow_prior_stream(0, 0);
    check_follow(0);

    $display("test %s: %0d frames, %0d east beats, %0d coarse-map words, %0d prior words, seed %0d",
             test_name, frame_total, disp_total, cmap_total, prior_total, seed);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    configure_run();
    load_case();
    // Junk goes before the first good header and before the last but one.
    if (test_name == "edges") begin
      frame_junk[frame_total - 2] = JUNK_BEATS;
      for (int f = 0; f < frame_total; f++)
        if (frame_valid[f]) begin
          frame_junk[f] = JUNK_BEATS;
          break;
        end
      for (int f = 0; f < frame_total; f++)
        for (int i = 0; i < frame_junk[f]; i++)
          if (header_valid(junk_beat(frame_header[f], i)))
            fail_now($sformatf("junk beat %0d before frame %0d is a valid header", i, f));
    end
    desc_lfsr = hash32(seed * 4 + 1) | 32'd1;
    prior_lfsr = hash32(seed * 4 + 2) | 32'd1;
    disp_lfsr = hash32(seed * 4 + 3) | 32'd1;
    cmap_lfsr = hash32(seed * 4 + 4) | 32'd1;
    desc_start_frame(0);

    // Every run but reset_min starts in reset at time zero. reset_min
    // starts with toggling inputs from whatever state the design powers up in.
    if (test_name == "reset_min") begin
      rst_n = 1'b1;
      random_inputs = 1'b1;
    end
    else begin
      reset_kind = RESET_RESTART;
      reset_busy = 1'b1;
      reset_edge_a = 1;
      reset_edge_b = 9;
    end
    setup_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // run control, at falling edges
  task automatic request_reset(input int length, input int kind);
    @(negedge clk);
    reset_length = length;
    reset_kind = kind;
    reset_request = 1'b1;
    @(negedge clk);
    while (reset_busy)
      @(negedge clk);
  endtask

  // Both output buffers are left full, so that a handshake output that is
  // not forced low in the first reset cycles shows up as a transfer.
  task automatic fill_outputs();
    output_hold = 1'b1;
    repeat (8)
      @(negedge clk);
    output_hold = 1'b0;
  endtask

  task automatic wait_mid_map();
    while (!(desc_frame == 0 && desc_phase == PHASE_BODY && prior_taken >= map_count[0] / 2
             && desc_body_taken >= 200))
      @(negedge clk);
    if (prior_taken >= map_count[0])
      report_error("the first frame took its whole prior map before the reset");
  endtask

  task automatic run_reset_restart();
    wait_mid_map();
    fill_outputs();
    request_reset(6, RESET_RESTART);
    while (!(disp_next >= disp_first[1] + (disp_first[2] - disp_first[1]) / 2))
      @(negedge clk);
    fill_outputs();
    request_reset(5, RESET_RESTART);
    while (!(desc_frame == 2 && desc_phase == PHASE_BODY && prior_next >= map_first[2] + 4))
      @(negedge clk);
    request_reset(4, RESET_RESTART);
  endtask

  task automatic run_reset_held();
    prior_limit = map_first[2];
    wait_mid_map();
    fill_outputs();
    request_reset(5, RESET_HELD);
    while (!(desc_frame == 2 && desc_phase == PHASE_BODY))
      @(negedge clk);
    repeat (40)
      @(negedge clk);
    if (prior_next != map_first[2])
      report_error("second reset did not fall between header 2 and word 0 of its map");
    request_reset(4, RESET_HELD);
    prior_limit = MAX_PRIOR;
  endtask

  task automatic run_reset_min();
    repeat (40)
      @(negedge clk);
    request_reset(4, RESET_OFFER);
    while (!(desc_frame == 1 && desc_phase == PHASE_BODY && desc_body_taken >= 1000))
      @(negedge clk);
    if (!(desc_valid && prior_valid && disp_ready && cmap_ready))
      report_error("second minimum reset must start with a transfer offered on every port");
    request_reset(4, RESET_HELD);
  endtask

  // E_a falls at the next rising edge
  task automatic reset_at_next_edge(input int length, input int kind);
    reset_length = length;
    reset_kind = kind;
    reset_busy = 1'b1;
    reset_edge_a = edge_n + 1;
    reset_edge_b = reset_edge_a + length;
    rst_n <= 1'b0;
    @(negedge clk);
    while (reset_busy)
      @(negedge clk);
  endtask

  // True when the header of frame f is taken at the next edge or was taken before
  function automatic bit header_by_next_edge(input int f);
    if (header_edge[f] >= 0)
      return 1'b1;
    return desc_frame == f && desc_phase == PHASE_HEADER && desc_valid === 1'b1 && desc_ready === 1'b1;
  endfunction

  // East beats of frame f still to leave after the next edge
  function automatic int east_left_after_next_edge(input int f);
    return disp_first[f + 1] - disp_next - int'(disp_valid === 1'b1 && disp_ready === 1'b1);
  endfunction

  // Reset i of n falls i edges after the header of frame 2i + 1 is taken,
  // and the last one when a single east beat of the frame before is left.
  function automatic bit window_point_next(input int i, input int n);
    int previous;
    previous = 2 * i;
    if (i == n - 1)
      return header_by_next_edge(previous + 1) && east_left_after_next_edge(previous) == 1;
    if (i == 0)
      return header_edge[previous + 1] < 0 && header_by_next_edge(previous + 1);
    return header_edge[previous + 1] >= 0 && edge_n + 1 == header_edge[previous + 1] + i;
  endfunction

  // Each is a minimum reset with every port offered a transfer, and the
  // streams restart at frame 2i + 2.
  task automatic run_reset_header();
    int resets;
    resets = (frame_total - 1) / 2;
    for (int i = 0; i < resets; i++) begin
      while (!window_point_next(i, resets)) begin
        if (disp_next >= disp_first[2 * i + 1]) begin
          report_error($sformatf("reset %0d found no edge in its window: the last east beat of frame %0d left first",
                                 i + 1, 2 * i));
          break;
        end
        @(negedge clk);
      end
      if (window_point_next(i, resets))
        reset_at_next_edge(4, RESET_OFFER);
    end
  endtask

  // The reset falls in the first frame with the run's cut tag, during pass 1
  // of level-2 row 4, or once four words of its prior map have been taken
  // and the frames before have sent all their results.
  task automatic run_loop_reset(input int kind);
    int cut;
    cut = -1;
    for (int f = frame_total - 1; f >= 0; f--)
      if (frame_valid[f] && int'(header_map_tag(frame_header[f])) == loop_cut_tag)
        cut = f;
    if (cut < 0)
      fail_now($sformatf("case error: no frame has the map tag %02h of the reset", loop_cut_tag));
    if (loop_cut == CUT_ROW)
      while (!(desc_frame == cut && desc_phase == PHASE_BODY && desc_level == 2 && desc_row == 4 && desc_pass == 1))
        @(negedge clk);
    else
      while (!(desc_frame == cut && desc_phase == PHASE_BODY && disp_next >= disp_first[cut] && cmap_next >= cmap_first[cut]
               && map_start[cut] >= 0 && prior_next >= map_start[cut] + 4))
        @(negedge clk);
    request_reset(4, kind);
  endtask

  task automatic run_reset_limit();
    while (!(disp_next >= disp_first[0] + (disp_first[1] - disp_first[0]) / 2))
      @(negedge clk);
    fill_outputs();
    request_reset(5, RESET_RESTART);
  endtask

  // Every frame with a limit that marks anything must show both kinds of
  // pixel, or its marks prove nothing.
  task automatic check_marks();
    for (int f = 0; f < frame_total; f++) begin
      if (!frame_valid[f] || !header_limited(frame_header[f]))
        continue;
      if (disp_done_edge[f] < 0)
        $display("weak-match marks of frame %0d, cost limit %0d: %0d pixels marked, %0d kept before the reset",
                 f, header_cost_limit(frame_header[f]), marks_seen[f], kept_seen[f]);
      else
        $display("weak-match marks of frame %0d, cost limit %0d: %0d pixels marked, %0d kept",
                 f, header_cost_limit(frame_header[f]), marks_seen[f], kept_seen[f]);
      if (disp_done_edge[f] >= 0 && int'(header_cost_limit(frame_header[f])) < LARGEST_LIMIT
          && (marks_seen[f] == 0 || kept_seen[f] == 0))
        report_error($sformatf("frame %0d with cost limit %0d showed %0d marked and %0d kept pixels, both kinds expected",
                               f, header_cost_limit(frame_header[f]), marks_seen[f], kept_seen[f]));
    end
  endtask

  // Each header must cross the port before the last east beat of the valid
  // frame before it, so that frame's last results were judged in flight. An
  // illegal header must be illegal for one field alone, its cost limit or its
  // prior size, so that it shows the engine's check of that field.
  task automatic check_headers_in_flight();
    int previous;
    int checked;
    int limit_dropped;
    int prior_dropped;
    bit limit_only;
    bit prior_only;
    string cause;
    previous = -1;
    checked = 0;
    limit_dropped = 0;
    prior_dropped = 0;
    for (int f = 0; f < frame_total; f++) begin
      if (previous >= 0) begin
        if (header_edge[f] < 0 || disp_done_edge[previous] < 0)
          report_error($sformatf("header of frame %0d or the last east beat of frame %0d never crossed its port", f, previous));
        else if (header_edge[f] >= disp_done_edge[previous])
          report_error($sformatf("header of frame %0d taken at cycle %0d, not before the last east beat of frame %0d at cycle %0d",
                                 f, header_edge[f], previous, disp_done_edge[previous]));
        else begin
          $display("header of frame %0d (cost limit %02h) taken %0d cycles before the last east beat of frame %0d",
                   f, header_cost_limit(frame_header[f]), disp_done_edge[previous] - header_edge[f], previous);
          checked++;
        end
      end
      if (!frame_valid[f]) begin
        limit_only = header_valid(with_cost_limit(frame_header[f], NO_LIMIT));
        prior_only = header_valid(with_prior_en(frame_header[f], 1'b0));
        if (prior_only)
          cause = $sformatf("prior size %0dx%0d", header_prior_w(frame_header[f]), header_prior_h(frame_header[f]));
        else
          cause = $sformatf("cost limit %02h", header_cost_limit(frame_header[f]));
        if (!limit_only && !prior_only)
          report_error($sformatf("header of frame %0d is illegal for more than its cost limit or its prior size", f));
        else if (f + 1 >= frame_total || !frame_valid[f + 1])
          report_error($sformatf("no valid frame follows the illegal header of frame %0d", f));
        else if (disp_done_edge[f + 1] < 0 || disp_frame_errors[f + 1] != 0)
          report_error($sformatf("frame %0d after the illegal header (%s) did not end bit for bit", f + 1, cause));
        else begin
          $display("illegal header of frame %0d (%s) dropped, frame %0d matched from its frame-start beat",
                   f, cause, f + 1);
          if (prior_only)
            prior_dropped++;
          else
            limit_dropped++;
        end
      end
      else
        previous = f;
    end
    if (checked == 0 || limit_dropped == 0 || prior_dropped == 0)
      report_error($sformatf("%0d headers checked in flight, %0d headers dropped for their cost limit and %0d for their prior size, some of each expected",
                             checked, limit_dropped, prior_dropped));
  endtask

  task automatic check_reset_marks();
    if (reset_frame < 0)
      report_error("no reset fell in a frame");
    else if (!header_limited(frame_header[reset_frame]) || reset_marks == 0)
      report_error($sformatf("reset fell in frame %0d (cost limit %02h) after %0d marked pixels, a limit with marks seen expected",
                             reset_frame, header_cost_limit(frame_header[reset_frame]), reset_marks));
    else
      $display("reset in frame %0d (cost limit %0d) after %0d marked pixels", reset_frame,
               header_cost_limit(frame_header[reset_frame]), reset_marks);
  endtask

  // The first reset falls at the header's own edge, where the interface's
  // example loses all 8 beats of a 64x16 frame's last row at full rate, the
  // second one edge later and the last with one beat left to leave.
  task automatic check_window_resets();
    int resets;
    resets = (frame_total - 1) / 2;
    if (window_resets != resets || resets < 3)
      report_error($sformatf("%0d resets fell between a header and the last east beat of the frame before, %0d expected and at least 3",
                             window_resets, resets));
    else begin
      if (window_offset[0] != 0 || window_left[0] != 8)
        report_error($sformatf("reset at the header's edge + %0d dropped %0d east beats, the header's own edge and 8 expected",
                               window_offset[0], window_left[0]));
      if (window_offset[1] != 1)
        report_error($sformatf("second reset fell at the header's edge + %0d, 1 expected", window_offset[1]));
      if (window_left[resets - 1] != 1)
        report_error($sformatf("last reset left %0d east beats to drop, 1 expected", window_left[resets - 1]));
    end
    if (window_accesses != window_resets)
      report_error($sformatf("%0d accesses checked in the first cycle after %0d resets", window_accesses, window_resets));
    $display("%0d resets between a header and the last east beat of the frame before, %0d reset cycles with every port offered a transfer",
             window_resets, window_offers);
  endtask

  task automatic check_case_resets();
    for (int f = 0; f < frame_total; f++)
      if (frame_reset_after[f] !== reset_after_seen[f] || frame_map_lost[f] !== map_cut_seen[f]
          || (frame_search_cut[f] && !frame_reset_after[f]))
        report_error($sformatf("case error: frame %0d is marked reset after %b, map lost %b and search cut %b, but the run's resets give reset after %b and map lost %b",
                               f, frame_reset_after[f], frame_map_lost[f], frame_search_cut[f],
                               reset_after_seen[f], map_cut_seen[f]));
  endtask

  function automatic string outcome_name(input int f);
    case (search_outcome[f])
      SEARCH_TAKEN: return search_drops[f] > 0 ? $sformatf("taken, %0d flagged words dropped before", search_drops[f]) : "taken";
      SEARCH_WAITING: return "left a word waiting";
      SEARCH_GIVEN_UP: return "given up";
      default: return "no search";
    endcase
  endfunction

  // A frame whose search gives up must have waited 1,024 cycles in a row
  // with prior_ready high and no word offered before its first descriptor
  // beat (Helmond-DRE interface, Coarse map and prior map).
  task automatic check_give_ups();
    int given_up;
    given_up = 0;
    for (int f = 0; f < frame_total; f++) begin
      if (!frame_valid[f] || search_outcome[f] != SEARCH_GIVEN_UP || reset_after_seen[f])
        continue;
      given_up++;
      if (first_beat_edge[f] < 0)
        report_error($sformatf("frame %0d gave up its prior search and never took a descriptor beat", f));
      else if (start_idle[f] < GIVE_UP_CYCLES)
        report_error($sformatf("frame %0d gave up its prior search after %0d cycles in a row with prior_ready high and no word offered, at least %0d expected",
                               f, start_idle[f], GIVE_UP_CYCLES));
      else
        $display("frame %0d gave up its prior search: %0d cycles in a row with prior_ready high and no word offered, first descriptor beat %0d cycles after the header",
                 f, start_idle[f], first_beat_edge[f] - header_edge[f]);
    end
    if (loop_recovery == SEARCH_GIVEN_UP && given_up == 0)
      report_error("no frame gave up its prior search");
  endtask

  // From the first frame after the reset (or from the start), exactly one
  // frame with the prior enabled takes no map, in the way the run expects,
  // and at least two later frames take theirs.
  task automatic check_loop_recovery();
    int missed;
    int taken_after;
    missed = -1;
    taken_after = 0;
    for (int f = loop_first; f < frame_total; f++) begin
      if (!frame_valid[f]) begin
        $display("frame %0d: header dropped (cost limit %0d)", f, header_cost_limit(frame_header[f]));
        continue;
      end
      $display("frame %0d (map tag %02h, prior_en %0d, prior tag %02h): %s, prior flag %0d",
               f, header_map_tag(frame_header[f]), header_prior_en(frame_header[f]), header_prior_tag(frame_header[f]),
               outcome_name(f), map_start[f] >= 0);
      if (!header_prior_en(frame_header[f]))
        continue;
      if (search_outcome[f] == SEARCH_TAKEN) begin
        if (missed >= 0)
          taken_after++;
      end
      else if (missed < 0 && search_outcome[f] == loop_recovery)
        missed = f;
      else
        report_error($sformatf("case error: prior search of frame %0d %s, where the loop should have recovered",
                               f, outcome_name(f)));
    end
    if (dropped_bodies)
      $display("%0d descriptor beats sent after dropped headers", dropped_beats);
    if (dropped_bodies && dropped_beats == 0)
      report_error("no descriptor beat followed a dropped header");
    if (missed < 0 || taken_after < 2)
      report_error($sformatf("case error: from frame %0d on, no frame missed its map as the run expects, or fewer than two (%0d) took theirs after it",
                             loop_first, taken_after));
  endtask

  task automatic finish_run();
    finishing = 1'b1;
    repeat (DRAIN_CYCLES)
      @(negedge clk);

    if (desc_phase != PHASE_DONE)
      report_error($sformatf("descriptor stream stopped in frame %0d", desc_frame));
    if (disp_next != disp_total)
      report_error($sformatf("east port sent %0d of %0d beats", disp_next, disp_total));
    if (cmap_next != cmap_total)
      report_error($sformatf("north port sent %0d of %0d coarse-map words", cmap_next, cmap_total));
    if (prior_next != prior_end)
      report_error($sformatf("engine left the prior stream at word %0d, expected %0d", prior_next, prior_end));
    if (disp_checked == 0 || cmap_checked == 0)
      report_error("no output was checked");
    if (prior_rest && fill_rests_checked == 0)
      report_error("no transfer after a rest was checked in the first rows of a prior map");
    if (frame_starts > 0 && flags_checked[0] + flags_checked[1] == 0)
      report_error("no frame-start flag was checked");
    check_marks();
    if (test_name == "limits_b2b")
      check_headers_in_flight();
    if (test_name == "reset_limit")
      check_reset_marks();
    if (rate_check)
      report_desc_rate();
    if (window_run)
      check_window_resets();
    check_case_resets();
    check_give_ups();
    if (loop_run)
      check_loop_recovery();

    $display("checked %0d east beats, %0d coarse-map words; %0d prior words taken; %0d resets; %0d cycles",
             disp_checked, cmap_checked, prior_taken, reset_count, edge_n);
    $display("prior_ready checked in %0d cycles of the first prior rows, %0d after a transfer that followed a rest",
             fill_checked, fill_rests_checked);
    $display("frame-start flags checked: %0d set (prior map taken), %0d clear; %0d frame-start beats in the expected stream",
             flags_checked[1], flags_checked[0], frame_starts);

    if (test_name == "workload") begin
      if (header_edge[0] < 0 || disp_done_edge[0] < 0)
        report_error("workload frame did not complete");
      $display("FIGURE frame_cycles %0d", disp_done_edge[0] - header_edge[0]);
    end
    if (test_name == "latency") begin
      if (arrivals == 0 || departures != arrivals)
        report_error($sformatf("latency: %0d level-2 pass-3 beats in, %0d result beats out", arrivals, departures));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        report_error($sformatf("latency %0d cycles, the interface allows %0d", latency_max, LATENCY_LIMIT));
    end

    if (error_count > 0) begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (setup_done);
    case (test_name)
      "reset_restart": run_reset_restart();
      "reset_held": run_reset_held();
      "reset_min": run_reset_min();
      "reset_limit": run_reset_limit();
      "reset_header": run_reset_header();
      "loop_one_pair", "loop_pairs_held": run_loop_reset(RESET_HELD);
      "loop_one_pair_restart", "loop_pairs": run_loop_reset(RESET_FRONT);
      default: ;
    endcase
    while (!(desc_phase == PHASE_DONE && disp_next == disp_total && cmap_next == cmap_total))
      @(negedge clk);
    finish_run();
  end

endmodule
