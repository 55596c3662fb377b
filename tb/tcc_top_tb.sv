// Ophicleide-TCC top testbench

module tcc_top_tb;

  import tcc_bench_pkg::*;

  localparam int SLICES = 4;
  localparam int BEATS = 512;
  localparam int HISTORY = 256;
  localparam int BLOCK_NETS = SLICES * NETS;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0004;
  localparam logic [15:0] A_POWER = 16'h0008;
  localparam logic [15:0] A_STATUS = 16'h000C;
  localparam logic [15:0] A_BIST_CONTROL = 16'h0010;
  localparam logic [15:0] A_BIST_STATUS = 16'h0014;
  localparam logic [15:0] A_ERROR = 16'h0018;

  localparam logic [31:0] ID_VALUE = 32'h54434301;
  localparam logic [31:0] POWER_RESET = 32'h00000F0F;

  typedef enum int {P_ZERO, P_INCOMP, P_EXACT16, P_HEAVY, P_CLUSTER, P_LIGHT, P_MIXED, P_SPARSE, P_TAIL, P_WIDE, P_ALIGNED} profile_t;
  typedef enum int {R_HIGH, R_LOW, R_RANDOM, R_TOGGLE, R_HOLD_RESTART, R_STEER} ready_mode_t;

  typedef struct packed {
    logic [31:0] window;
    logic        restart;
    logic        zero_ref;
    logic        clean;
    logic        lossy;
    logic        skipped;
    logic        started;
  } expect_t;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 0.889;
  real core_high_ns;
  real core_low_ns;
  real reg_phase_ns;

  // Ports
  logic         cnt_valid = 1'b0;
  logic         cnt_ready;
  logic [511:0] cnt_data = '0;
  logic         pk_valid;
  logic         pk_ready = 1'b0;
  logic [255:0] pk_data;
  logic [1:0]   pk_keep;
  logic [3:0]   pk_slice;
  logic [1:0]   pk_header;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  tcc_top dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .cnt_valid  (cnt_valid),
    .cnt_ready  (cnt_ready),
    .cnt_data   (cnt_data),
    .pk_valid   (pk_valid),
    .pk_ready   (pk_ready),
    .pk_data    (pk_data),
    .pk_keep    (pk_keep),
    .pk_slice   (pk_slice),
    .pk_header  (pk_header),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  tcc_reg_host host (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Run state
  string test_name = "workload";
  string tests [$];
  int seed = 1;
  int cycle = 0;
  int cycle_limit = 200000;
  bit failed = 1'b0;

  // Output side
  ready_mode_t ready_mode = R_HIGH;
  int ready_pct = 50;
  logic stall_valid = 1'b0;
  logic [255:0] stall_data;
  logic [1:0] stall_keep;
  logic [3:0] stall_slice;
  logic [1:0] stall_header;
  int reset_edges = 0;
  int settle_edges = 3;
  int reg_edges = 0;
  int out_beats = 0;
  int out_full_beats = 0;
  int out_headers = 0;
  int max_eow_in_header = 0;
  int ready_high_cycles = 0;
  int last_ready_cycle = 0;
  int ready_low_run = 0;

  // Output steering onto the end-of-window words of slice 0
  int steer_words = 0;
  int steer_open = 0;
  int steer_quiet = 0;
  int steer_pulses = 0;
  int steer_releases = 0;

  // Counter source
  bit src_on = 1'b0;
  int src_valid_pct = 100;
  bit src_junk = 1'b0;
  int src_beat = 0;
  int src_window = 0;
  bit gen_done = 1'b0;
  int windows_since_stop = 0;
  int accept_cycle [int];
  counter_window sent [HISTORY][SLICES];
  int win_bits [HISTORY][SLICES];

  // Generator
  counter_window gen_cur [SLICES];
  bit gen_zero [SLICES];
  profile_t next_profile [SLICES];
  int hot_pct [SLICES];
  int warm_pct [SLICES];
  int sparse_nets = 2;
  int tail_beats = 48;
  int heavy_bits = 40;
  int backlog [SLICES];

  // Register model
  bit enable_model = 1'b0;
  bit enable_pending = 1'b0;
  logic [31:0] power_model = POWER_RESET;
  bit power_pending = 1'b0;
  bit bist_active = 1'b0;
  bit bist_ready_seen = 1'b0;
  bit stream_idle = 1'b0;

  // Expected windows
  expect_t exp_q [SLICES][$];
  bit pend_restart [SLICES];
  bit pend_zero [SLICES];
  bit pend_clean [SLICES];
  bit resetting [SLICES];

  // Slice reset again before its previous restart header has left the output
  bit restart_hold [SLICES];
  bit hold_release [SLICES];
  int held_window [SLICES];
  int hold_slice = 0;

  // Decoder
  record_parser parser [SLICES];
  bit check_clean [SLICES];
  int dec_windows [SLICES];
  logic [127:0] restart_log [SLICES][$];

  // Reporting
  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, cycle %0d, t=%0.3f ns)", reason, test_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Net lengths of a window that fills exactly window_total bits, all active nets at its start
  localparam int ALIGNED_BITS = 10 * WORD_BITS;
  localparam int ALIGNED_FIRST_BITS = 11 * WORD_BITS;

  function automatic int aligned_bits(input int n, input int window_total);
    int active;
    int nets;
    active = window_total - RUN_BITS - EOW_BITS;
    nets = (active + 43) / 44;
    if (n < nets - 1)
      return 44;
    if (n == nets - 1)
      return active - 44 * (nets - 1);
    return 0;
  endfunction

  // Record length of one net under a profile
  function automatic int pick_bits(input int s, input int n, input profile_t profile, inout int segment);
    int roll;
    case (profile)
      P_ZERO: return 0;
      P_INCOMP: return 44;
      P_EXACT16: return 16;
      P_HEAVY: return heavy_bits;
      P_SPARSE: return n % (NETS / sparse_nets) == NETS / sparse_nets / 2 ? 44 : 0;
      P_TAIL: return n >= NETS - 4 * tail_beats ? 44 : 0;
      P_ALIGNED: return aligned_bits(n, gen_zero[s] ? ALIGNED_FIRST_BITS : ALIGNED_BITS);
      default: begin
        // Segments of 16 nets (8 for the mixed profile) share one kind of activity
        if (n % (profile == P_MIXED ? 8 : 16) == 0) begin
          roll = random_below(100);
          if (profile == P_LIGHT)
            segment = roll < 30 ? 1 : 0;
          else if (profile == P_MIXED)
            segment = roll < 40 ? 0 : roll < 70 ? 1 : roll < 90 ? 3 : 2;
          else if (roll < hot_pct[s] && backlog[s] <= 7)
            segment = 2;
          else if (roll < hot_pct[s] + warm_pct[s])
            segment = 1;
          else
            segment = 0;

          // Keep the slice's backlog under three beats. An incompressible segment of 16 nets
          // leaves an ideal slice about 4.4 nets behind, and any other segment wins back 4.
          if (profile == P_CLUSTER)
            backlog[s] = segment == 2 ? backlog[s] + 5 : backlog[s] > 4 ? backlog[s] - 4 : 0;
        end
        case (segment)
          1: return random_between(11, 26);
          2: return 44;
          3: return random_between(11, 16);
          default: return 0;
        endcase
      end
    endcase
  endfunction

  // Generate the next window of every slice
  function automatic void generate_window(input int window);
    counter_window previous;
    counter_window current;
    int segment;
    for (int s = 0; s < SLICES; s++) begin
      if (gen_zero[s])
        previous = new();
      else
        previous = gen_cur[s];
      current = new();
      segment = 0;
      backlog[s] += 8;
      for (int n = 0; n < NETS; n++) begin
        if (next_profile[s] == P_WIDE)
          current.net[n] = make_net_fields(previous.net[n], 8, MAX_FIELD);
        else
          current.net[n] = make_net_near(previous.net[n], pick_bits(s, n, next_profile[s], segment));
      end
      win_bits[window % HISTORY][s] = window_bits(previous, current);
      gen_cur[s] = current;
      sent[window % HISTORY][s] = current;
      gen_zero[s] = 1'b0;
    end
  endfunction

  function automatic logic [511:0] beat_data(input int beat);
    logic [511:0] data;
    for (int s = 0; s < SLICES; s++)
      for (int j = 0; j < 4; j++)
        data[128 * s + 32 * j +: 32] = gen_cur[s].net[4 * beat + j];
    return data;
  endfunction

  function automatic logic [511:0] junk_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32 * i +: 32] = random32();
    return data;
  endfunction

  // Record an accepted beat
  function automatic void accept_beat();
    expect_t entry;
    int window;
    window = src_window;
    if (src_beat == 0) begin
      accept_cycle[window] = cycle;
      for (int s = 0; s < SLICES; s++) begin
        entry = '0;
        entry.window = window;
        if (resetting[s]) begin
          entry.lossy = 1'b1;
        end else if (restart_hold[s]) begin
          entry.lossy = 1'b1;
          entry.skipped = 1'b1;
        end else begin
          entry.restart = pend_restart[s];
          entry.zero_ref = pend_zero[s];
          entry.clean = pend_clean[s];
          pend_restart[s] = 1'b0;
          pend_zero[s] = 1'b0;
          pend_clean[s] = 1'b0;
        end
        exp_q[s].push_back(entry);
      end
    end
    src_beat++;
    if (src_beat == BEATS) begin
      src_beat = 0;
      src_window++;
      gen_done = 1'b0;
      windows_since_stop++;
    end
  endfunction

  // Mark windows that a slice reset or clamp may abort
  function automatic void mark_lossy(input int s);
    int size;
    size = exp_q[s].size();
    for (int i = (size > 2 ? size - 2 : 0); i < size; i++)
      exp_q[s][i].lossy = 1'b1;
    resetting[s] = 1'b1;
  endfunction

  // Decoder
  function automatic void parser_errors(input int s);
    if (parser[s].errors.size() != 0)
      fail(parser[s].errors.pop_front());
  endfunction

  // Compare each window that the parser completed with what was sent
  function automatic void windows_done(input int s);
    decoded_window decoded;
    counter_window expected;
    expect_t front;
    while (parser[s].done.size() != 0) begin
      decoded = parser[s].done.pop_front();
      while (exp_q[s].size() > 0 && exp_q[s][0].lossy && exp_q[s][0].window[15:0] != 16'(decoded.number))
        void'(exp_q[s].pop_front());
      if (exp_q[s].size() == 0)
        fail($sformatf("slice %0d ends window %0d, which was never sent", s, decoded.number));
      front = exp_q[s][0];
      if (front.window[15:0] != 16'(decoded.number))
        fail($sformatf("slice %0d ends window %0d, expected window %0d", s, decoded.number, front.window));
      if (front.restart && !front.started)
        fail($sformatf("slice %0d window %0d has no restart header", s, decoded.number));
      expected = sent[front.window % HISTORY][s];
      for (int n = 0; n < NETS; n++)
        if (decoded.net[n] !== expected.net[n])
          fail($sformatf("slice %0d window %0d net %0d decodes to %08h, sent %08h", s, decoded.number, n,
                         decoded.net[n], expected.net[n]));
      void'(exp_q[s].pop_front());
      dec_windows[s]++;
    end
  endfunction

  // Match a restart header with the event that caused it
  function automatic void restart_expected(input int s, input logic [15:0] window, input bit zero_ref);
    expect_t front;
    int skipped;
    skipped = 0;
    while (exp_q[s].size() > 0 && exp_q[s][0].window[15:0] != window) begin
      if (!exp_q[s][0].lossy)
        fail($sformatf("slice %0d restarts at window %0d, but window %0d was not finished",
                       s, window, exp_q[s][0].window));
      skipped += exp_q[s][0].skipped;
      void'(exp_q[s].pop_front());
    end
    if (skipped != 0)
      note($sformatf("slice %0d restarts at window %0d after %0d skipped windows", s, window, skipped));
    if (exp_q[s].size() == 0)
      fail($sformatf("slice %0d restarts at window %0d, which was never sent", s, window));
    front = exp_q[s][0];
    if (front.skipped)
      fail($sformatf("slice %0d restarts at window %0d, which started before the restart header of window %0d left the output",
                     s, window, held_window[s]));
    if (!front.restart)
      fail($sformatf("slice %0d restarts at window %0d without a flush, reset or memory test", s, window));
    if (front.zero_ref != zero_ref)
      fail($sformatf("slice %0d restart header of window %0d has zero_ref %0d, expected %0d",
                     s, window, zero_ref, front.zero_ref));
    exp_q[s][0].started = 1'b1;
    check_clean[s] = front.clean;
  endfunction

  function automatic void take_header(input int s, input logic [127:0] header);
    if (header_zero_ref(header) && !header_restart(header))
      fail($sformatf("slice %0d header has zero_ref without restart", s));
    if (header_restart(header) && restart_hold[s] && header_window(header) == (held_window[s] & 16'hFFFF)) begin
      hold_release[s] = 1'b1;
      note($sformatf("restart header of slice %0d window %0d leaves the output", s, held_window[s]));
    end
    if (header_restart(header)) begin
      restart_expected(s, 16'(header_window(header)), header_zero_ref(header));
      restart_log[s].push_back(header);
    end
    parser[s].push_header(header, s, -1);
    parser_errors(s);
    out_headers++;
    if (header_eow_count(header) > max_eow_in_header)
      max_eow_in_header = header_eow_count(header);
  endfunction

  function automatic void take_word(input int s, input logic [127:0] word);
    int restarts;
    restarts = parser[s].restarts;
    if (s == 0)
      steer_words++;
    parser[s].push_stream_word(word);
    parser_errors(s);
    if (parser[s].restarts != restarts && check_clean[s]
        && (parser[s].discarded_nonzero || parser[s].aborted_nets != 0))
      fail($sformatf("slice %0d: %0d bits before a restart after a flush are not zero padding (%0d nets)", s,
                     parser[s].discarded_bits, parser[s].aborted_nets));
    check_clean[s] = 1'b0;
    windows_done(s);
  endfunction

  function automatic void take_beat();
    int s;
    for (int slot = 0; slot < 2; slot++) begin
      if (pk_keep[slot]) begin
        s = int'(pk_slice[2 * slot +: 2]);
        if (pk_header[slot])
          take_header(s, pk_data[128 * slot +: 128]);
        else
          take_word(s, pk_data[128 * slot +: 128]);
      end
    end
  endfunction

  function automatic void reset_decoders();
    for (int s = 0; s < SLICES; s++) begin
      parser[s] = new($sformatf("slice %0d", s));
      check_clean[s] = 1'b0;
      exp_q[s].delete();
      pend_restart[s] = 1'b1;
      pend_zero[s] = 1'b1;
      pend_clean[s] = 1'b0;
      resetting[s] = 1'b0;
      restart_hold[s] = 1'b0;
      hold_release[s] = 1'b0;
      gen_zero[s] = 1'b1;
      restart_log[s].delete();
    end
  endfunction

  // Output beat with a restart header of slice s
  function automatic bit restart_header_out(input int s);
    for (int slot = 0; slot < 2; slot++)
      if (pk_keep[slot] && pk_header[slot] && int'(pk_slice[2 * slot +: 2]) == s
          && header_restart(pk_data[128 * slot +: 128]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Check that every window sent has been decoded
  function automatic void check_drained();
    for (int s = 0; s < SLICES; s++) begin
      while (exp_q[s].size() > 0 && exp_q[s][0].lossy)
        void'(exp_q[s].pop_front());
      if (exp_q[s].size() != 0)
        fail($sformatf("slice %0d: window %0d was sent but not received", s, exp_q[s][0].window));
      if (parser[s].header_held)
        fail($sformatf("slice %0d stream ends after a header", s));
      if (parser[s].started && !parser[s].clean_end())
        fail($sformatf("slice %0d stream ends with %0d bits that are not zero padding", s,
                       parser[s].pending_bits()));
    end
  endfunction

  // Slice 0 word that holds an end-of-window code, for a stream that started at window 0 after a core reset
  function automatic bit steer_eow_word(input int word);
    longint bits;
    bits = 0;
    for (int w = 0; w < src_window + int'(gen_done) && w < HISTORY; w++) begin
      bits += win_bits[w][0];
      if ((bits - 1) / WORD_BITS == word)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // First word of the beat after one that starts at word, with slice 0 alone and its ring full
  function automatic int steer_next_start(input int word);
    if (steer_eow_word(word) || steer_eow_word(word + 1))
      return word + 1;
    return word + 2;
  endfunction

  // Step the output of slice 0 one beat at a time while it stalls, and release it when the
  // fourth word at the head of its FIFO holds an end-of-window code. The merge then looks
  // past a take that has not landed yet, and the header must still come before that word.
  // The ring of five head slots is indexed by word number, so only every fifth word counts.
  // Beats granted while the ring ran short hold single words, so three steps must first
  // replace the output, skid and spare beats before the head can be predicted.
  function automatic bit steer_ready();
    int head;
    if (steer_open > 0) begin
      steer_open--;
      if (steer_open == 0)
        steer_quiet = 12;
      return 1'b1;
    end
    if (steer_quiet > 0) begin
      steer_quiet--;
      return 1'b0;
    end
    if (pk_valid !== 1'b1)
      return 1'b0;

    // Find the FIFO head behind the output, skid and spare beats
    head = steer_words;
    repeat (3)
      head = steer_next_start(head);

    if (steer_pulses >= 3 && head % 5 == 2 && steer_eow_word(head + 3)
        && !steer_eow_word(head) && !steer_eow_word(head + 1) && !steer_eow_word(head + 2)) begin
      steer_releases++;
      steer_pulses = 0;
      steer_open = 3;
      note($sformatf("slice 0 released with end-of-window word %0d fourth in its FIFO", head + 3));
    end else begin
      steer_pulses++;
      steer_quiet = 8;
    end
    return 1'b1;
  endfunction

  // Per-cycle checks and drive, at the falling edge
  function automatic void check_outputs();
    bit must_be_low;
    if (!core_rst_n && reset_edges >= settle_edges - 1 && cnt_ready !== 1'b0)
      fail("cnt_ready is not 0 in core reset");
    if (reset_edges >= settle_edges && pk_valid !== 1'b0)
      fail("pk_valid is not 0 after the first edge of core reset");
    if (core_rst_n)
      settle_edges = 1;
    if (pk_valid === 1'b1) begin
      if (pk_keep != 2'b01 && pk_keep != 2'b11)
        fail($sformatf("pk_keep is %02b while pk_valid is 1", pk_keep));
    end else if (pk_keep != 2'b00) begin
      fail($sformatf("pk_keep is %02b while pk_valid is 0", pk_keep));
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (!pk_keep[slot] && pk_data[128 * slot +: 128] != '0)
        fail($sformatf("empty slot %0d does not read 0", slot));
      if (!pk_keep[slot] && (pk_header[slot] || pk_slice[2 * slot +: 2] != 2'b00))
        fail($sformatf("pk_header or pk_slice is not 0 in empty slot %0d", slot));
    end
    if (stall_valid && core_rst_n && reset_edges == 0) begin
      if (pk_valid !== 1'b1 || pk_data != stall_data || pk_keep != stall_keep || pk_slice != stall_slice
          || pk_header != stall_header)
        fail("output beat changed while pk_ready was 0");
    end

    must_be_low = 1'b0;
    if (!enable_model && !enable_pending && src_beat == 0)
      must_be_low = 1'b1;
    if (!power_pending && (power_model & POWER_RESET) != 0)
      must_be_low = 1'b1;
    if (must_be_low && cnt_ready !== 1'b0)
      fail($sformatf("cnt_ready is 1 while the stream must be stopped (enable %0d, POWER %03h, beat %0d)",
                     enable_model, power_model, src_beat));
    if (bist_active && cnt_ready === 1'b1)
      bist_ready_seen = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
  end

  always @(negedge core_clk) begin
    logic ready_next;
    bit offer;
    bit take;
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
    check_outputs();

    // Choose pk_ready
    case (ready_mode)
      R_HIGH: ready_next = 1'b1;
      R_LOW: ready_next = 1'b0;
      R_RANDOM: ready_next = random_percent(ready_pct);
      R_STEER: ready_next = steer_ready();
      R_HOLD_RESTART: begin
        ready_next = 1'b1;
        if (pk_valid === 1'b1 && core_rst_n && restart_header_out(hold_slice)) begin
          ready_next = 1'b0;
          ready_mode = R_LOW;
          note($sformatf("restart header of slice %0d held at the output", hold_slice));
        end
      end
      default: ready_next = !pk_ready;
    endcase
    if (pk_valid === 1'b1 && ready_next && core_rst_n) begin
      take_beat();
      out_beats++;
      if (pk_keep == 2'b11)
        out_full_beats++;
    end
    stall_valid = pk_valid === 1'b1 && !ready_next && core_rst_n;
    stall_data = pk_data;
    stall_keep = pk_keep;
    stall_slice = pk_slice;
    stall_header = pk_header;
    pk_ready = ready_next;

    // Drive the counter stream
    if (cnt_ready === 1'b1) begin
      ready_high_cycles++;
      last_ready_cycle = cycle;
      ready_low_run = 0;
    end else begin
      ready_low_run++;
    end
    if (src_on && core_rst_n && src_beat == 0 && !gen_done) begin
      generate_window(src_window);
      gen_done = 1'b1;
    end
    offer = src_on && random_percent(src_valid_pct);
    take = offer && cnt_ready === 1'b1 && core_rst_n;
    cnt_valid = offer;
    if (offer && (take || !src_junk))
      cnt_data = beat_data(src_beat);
    else if (src_junk)
      cnt_data = junk_data();
    if (take)
      accept_beat();

    // Windows that start at the edge at which the held header leaves are still skipped
    for (int s = 0; s < SLICES; s++) begin
      if (hold_release[s]) begin
        restart_hold[s] = 1'b0;
        hold_release[s] = 1'b0;
      end
    end

    // Note a stop at the window boundary, which flushes every slice
    if (src_beat == 0 && !enable_model && !enable_pending && windows_since_stop > 0) begin
      for (int s = 0; s < SLICES; s++) begin
        if (!pend_restart[s])
          pend_clean[s] = 1'b1;
        pend_restart[s] = 1'b1;
      end
      windows_since_stop = 0;
    end
  end

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_beat(input int window, input int beat, input int limit);
    int start;
    start = cycle;
    while (src_window < window || (src_window == window && src_beat < beat)) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("stream stuck at window %0d beat %0d, waiting for window %0d beat %0d",
                       src_window, src_beat, window, beat));
    end
  endtask

  // Register access with the model kept up to date
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int window_before;
    window_before = src_window * BEATS + src_beat;
    host.read(address, data);
    if (address == A_STATUS)
      check_status(data, window_before);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%04h reads %08h, expected %08h (mask %08h)", what, address, data,
                     expected, mask));
  endtask

  function automatic void check_status(input logic [31:0] status, input int position_before);
    int window_low;
    int window_high;
    int window;
    logic [3:0] live;
    window_low = position_before / BEATS;
    window_high = src_window;
    window = int'(status[31:16]);
    if (!(window >= (window_low & 16'hFFFF) && window <= (window_high & 16'hFFFF)))
      fail($sformatf("STATUS window is %0d, the stream was between windows %0d and %0d", window,
                     window_low, window_high));
    if (status[0]) begin
      live = ~power_model[3:0] & ~power_model[11:8];
      if (status[1])
        fail("STATUS shows idle and running together");
      if (status[11:8] != 4'hF || status[15:12] != 4'hF)
        fail($sformatf("STATUS shows idle with queues %01h and FIFOs %01h not all empty", status[11:8],
                       status[15:12]));
      if (!power_pending && (status[7:4] & live) != live)
        fail($sformatf("STATUS shows idle but slice idle is %01h with slices %01h live", status[7:4], live));
    end
    if (!power_pending && !test_mode && (status[7:4] & power_model[3:0]) != 4'h0)
      fail($sformatf("STATUS slice idle is %01h for clamped slices %01h", status[7:4], power_model[3:0]));
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] raised;
    if (address == A_CONTROL) begin
      enable_pending = 1'b1;
      if (data[0])
        stream_idle = 1'b0;
    end
    if (address == A_POWER) begin
      raised = data & ~power_model & POWER_RESET;
      power_pending = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if ((raised[s] || raised[8 + s]) && !power_model[s] && !power_model[8 + s] && !stream_idle)
          mark_lossy(s);
    end
    host.write(address, data);
    if (address == A_CONTROL) begin
      enable_model = data[0];
      enable_pending = 1'b0;
    end
    if (address == A_POWER) begin
      for (int s = 0; s < SLICES; s++) begin
        if (raised[8 + s]) begin
          if (!stream_idle || !pend_restart[s])
            pend_clean[s] = stream_idle;
          pend_restart[s] = 1'b1;
          pend_zero[s] = 1'b1;
          gen_zero[s] = 1'b1;
          resetting[s] = 1'b0;
        end
      end
      power_model = data & POWER_RESET;
      power_pending = 1'b0;
    end
  endtask

  // Power and stream control
  task automatic power_up();
    reg_write(A_POWER, 32'h0000000F);
    reg_write(A_POWER, 32'h00000000);
  endtask

  task automatic start_stream();
    src_on = 1'b1;
    reg_write(A_CONTROL, 32'h1);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(A_STATUS, status);
      reads++;
      if (reads > 400)
        fail($sformatf("%s: STATUS never shows idle (%08h)", what, status));
    end while (!status[0]);
    stream_idle = 1'b1;
  endtask

  task automatic stop_and_drain(input string what);
    ready_mode = R_HIGH;
    reg_write(A_CONTROL, 32'h0);
    if (src_beat != 0)
      wait_beat(src_window + 1, 0, 20000);
    wait_idle(what);
    wait_cycles(8);
    if (cnt_ready !== 1'b0)
      fail($sformatf("%s: cnt_ready is 1 after the stream stopped", what));
    check_drained();
    note($sformatf("%s: stream stopped and drained after window %0d, windows decoded %0d/%0d/%0d/%0d", what,
                   src_window - 1, dec_windows[0], dec_windows[1], dec_windows[2], dec_windows[3]));
  endtask

  function automatic void reset_model();
    reset_decoders();
    src_beat = 0;
    src_window = 0;
    gen_done = 1'b0;
    windows_since_stop = 0;
    enable_model = 1'b0;
    enable_pending = 1'b0;
    power_model = POWER_RESET;
    power_pending = 1'b0;
    bist_active = 1'b0;
    stream_idle = 1'b0;
    accept_cycle.delete();
    steer_words = 0;
  endfunction

  task automatic set_profiles(input profile_t p0, input profile_t p1, input profile_t p2, input profile_t p3);
    next_profile[0] = p0;
    next_profile[1] = p1;
    next_profile[2] = p2;
    next_profile[3] = p3;
  endtask

  task automatic set_profile_all(input profile_t profile);
    set_profiles(profile, profile, profile, profile);
  endtask

  // Memory test steps
  task automatic bist_start(input bit expect_refused);
    logic [31:0] error;
    reg_read(A_ERROR, error);
    if (error[0])
      fail("ERROR.bist_refused is set before a memory test start");
    if (!expect_refused) begin
      bist_active = 1'b1;
      bist_ready_seen = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (!power_model[s] && !power_model[8 + s]) begin
          pend_zero[s] = 1'b1;
          pend_restart[s] = 1'b1;
          gen_zero[s] = 1'b1;
        end
      end
    end
    host.write(A_BIST_CONTROL, 32'h1);
    reg_read(A_ERROR, error);
    if (error[0] != expect_refused)
      fail($sformatf("ERROR.bist_refused is %0d after a start, expected %0d", error[0], expect_refused));
  endtask

  // Stuck cell in one macro of a record FIFO, in the bench's model of the register file
  function automatic void set_fifo_fault(input int fifo, input bit high, input int address, input int bit_index,
                                         input bit value);
    tcc_bench_pkg::fault_fifo = fifo;
    tcc_bench_pkg::fault_high = high;
    tcc_bench_pkg::fault_address = address;
    tcc_bench_pkg::fault_bit = bit_index;
    tcc_bench_pkg::fault_value = value;
    if (high)
      note($sformatf("FIFO %0d high macro: word %0d bit %0d stuck at %0d", fifo, address, bit_index, value));
    else
      note($sformatf("FIFO %0d low macro: word %0d bit %0d stuck at %0d", fifo, address, bit_index, value));
  endfunction

  function automatic void clear_fifo_fault();
    tcc_bench_pkg::fault_fifo = -1;
  endfunction

  task automatic bist_wait(output logic [31:0] status);
    int reads;
    int start;
    bit ready_before;
    reads = 0;
    start = cycle;
    do begin
      // Take cnt_ready as seen only before the read is raised. The read samples busy at one core_clk
      // edge and returns some 30 cycles later, and the stream may start right after the test ends.
      ready_before = bist_ready_seen;
      host.read(A_BIST_STATUS, status);
      if (status[0] && ready_before)
        fail("cnt_ready rose while the memory test runs");
      reads++;
      if (reads > 2000)
        fail("memory test never ends");
    end while (status[0]);
    bist_active = 1'b0;
    note($sformatf("memory test ended after about %0d cycles, BIST_STATUS %08h", cycle - start, status));
  endtask

  // Runs
  task automatic test_workload();
    int warm;
    int measured;
    int cycles;
    real rate;
    real block_bits;
    real slice_bits;
    real worst_slice;
    int peak_cycles;
    int full_before;
    warm = 4;
    measured = 64;
    cycle_limit = cycle + 60000;
    hot_pct = '{20, 19, 18, 17};
    warm_pct = '{34, 36, 38, 40};
    set_profile_all(P_CLUSTER);
    power_up();
    ready_mode = R_HIGH;
    start_stream();
    for (int w = 1; w < warm + measured; w++) begin
      wait_beat(w, 1, 4000);
      if (w % 8 == 0)
        note($sformatf("window %0d of %0d started", w, warm + measured));
    end
    set_profile_all(P_INCOMP);
    wait_beat(warm + measured, 1, 4000);

    // Throughput of the measured windows
    cycles = accept_cycle[warm + measured] - accept_cycle[warm];
    rate = real'(measured * BLOCK_NETS) / real'(cycles);
    block_bits = 0.0;
    worst_slice = 0.0;
    for (int s = 0; s < SLICES; s++) begin
      slice_bits = 0.0;
      for (int w = warm; w < warm + measured; w++)
        slice_bits += real'(win_bits[w % HISTORY][s]);
      block_bits += slice_bits;
      slice_bits = slice_bits / real'(measured * NETS);
      if (slice_bits > worst_slice)
        worst_slice = slice_bits;
    end
    block_bits = block_bits / real'(measured * BLOCK_NETS);
    note($sformatf("measured windows %0d to %0d: %0d cycles, record bits a net %0.3f (worst slice %0.3f)",
                   warm, warm + measured - 1, cycles, block_bits, worst_slice));
    if (block_bits > 16.0 || worst_slice > 32.0)
      fail("workload records exceed 16 bits a net over the block or 32 over a slice");
    $display("FIGURE record_bits_per_net %0.4f", block_bits);
    $display("FIGURE nets_per_cycle %0.6f", rate);
    if (cycles > measured * BEATS)
      fail($sformatf("throughput %0.6f nets a cycle is below 16 (%0d cycles for %0d windows)", rate, cycles,
                     measured));

    // Peak phase, every slice incompressible and the output streaming
    wait_cycles(400);
    full_before = out_full_beats;
    peak_cycles = 3000;
    $display("FIGURE peak_start_ns %0.3f", $realtime);
    wait_cycles(peak_cycles);
    $display("FIGURE peak_end_ns %0.3f", $realtime);
    note($sformatf("peak phase: %0d of %0d cycles carried two words", out_full_beats - full_before, peak_cycles));
    if ((out_full_beats - full_before) < peak_cycles * 98 / 100)
      fail("output is not streaming during the peak phase");
    if (next_profile[0] != P_INCOMP || src_window < warm + measured)
      fail("peak phase is not on incompressible counters");
    stop_and_drain("workload");
  endtask

  // Rate of windows first to first + measured - 1 against the bound of the busiest FIFO and the output
  task automatic measure_rate(input int first, input int measured, input string figure, input real low_margin);
    int cycles;
    real rate;
    real bound_cycles;
    real slots;
    real slice_words;
    real bound;
    wait_beat(first + measured, 1, 30000);
    cycles = accept_cycle[first + measured] - accept_cycle[first];
    rate = real'(measured * BLOCK_NETS) / real'(cycles);
    bound_cycles = real'(measured * BEATS);
    slots = 0.0;
    for (int s = 0; s < SLICES; s++) begin
      slice_words = 0.0;
      for (int w = first; w < first + measured; w++)
        slice_words += real'(win_bits[w % HISTORY][s]) / 128.0;
      slots += slice_words + real'(measured);
      if (slice_words > bound_cycles)
        bound_cycles = slice_words;
      note($sformatf("windows %0d to %0d, slice %0d: %0.2f bits a net", first, first + measured - 1, s,
                     slice_words * 128.0 / real'(measured * NETS)));
    end
    if (slots / 2.0 > bound_cycles)
      bound_cycles = slots / 2.0;
    bound = real'(measured * BLOCK_NETS) / bound_cycles;
    note($sformatf("%0d cycles for %0d windows, %0.4f nets a cycle, bound %0.4f", cycles, measured, rate, bound));
    $display("FIGURE %s %0.4f", figure, rate);
    if (rate > bound * 1.001 || rate < bound * (1.0 - low_margin))
      fail($sformatf("%s is %0.4f, the bound is %0.4f", figure, rate, bound));
  endtask

  task automatic test_exact16();
    int first;
    int measured;
    real record_bits_net;
    cycle_limit = cycle + 40000;
    measured = 16;
    set_profile_all(P_EXACT16);
    power_up();
    ready_mode = R_LOW;
    start_stream();

    // Fill every queue and FIFO first, so the output limits the rate from the start
    while (ready_low_run < 200 || (src_window == 0 && src_beat == 0)) begin
      wait_cycles(1);
      if (cycle > 6000)
        fail("the stream never fills with pk_ready low");
    end
    note($sformatf("stream full at window %0d beat %0d, releasing pk_ready", src_window, src_beat));
    ready_mode = R_HIGH;
    first = src_window + 2;
    wait_beat(first + measured, 1, 30000);
    record_bits_net = 0.0;
    for (int w = first; w < first + measured; w++)
      for (int s = 0; s < SLICES; s++)
        record_bits_net += real'(win_bits[w % HISTORY][s] - EOW_BITS);
    record_bits_net = record_bits_net / real'(measured * BLOCK_NETS);
    if (record_bits_net != 16.0)
      fail($sformatf("records average %0.4f bits a net, not 16.0", record_bits_net));
    measure_rate(first, measured, "nets_per_cycle_at_16_bits", 0.005);
    stop_and_drain("exact16");
  endtask

  task automatic test_backpressure();
    cycle_limit = cycle + 30000;
    set_profiles(P_MIXED, P_MIXED, P_CLUSTER, P_MIXED);
    hot_pct = '{30, 30, 30, 30};
    warm_pct = '{30, 30, 30, 30};
    power_up();
    src_valid_pct = 70;
    src_junk = 1'b1;
    ready_mode = R_RANDOM;
    ready_pct = 50;
    start_stream();
    wait_beat(1, 1, 8000);
    note("pk_ready toggles every cycle");
    ready_mode = R_TOGGLE;
    src_valid_pct = 100;
    wait_beat(2, 1, 8000);
    note("pk_ready random with bursts");
    src_valid_pct = 85;
    while (src_window < 3) begin
      ready_mode = R_RANDOM;
      ready_pct = random_between(10, 90);
      wait_cycles(random_between(20, 200));
      ready_mode = random_between(0, 1) == 1 ? R_LOW : R_TOGGLE;
      wait_cycles(random_between(1, 150));
    end
    stop_and_drain("backpressure");
  endtask

  task automatic test_long_stall();
    int stall_start;
    cycle_limit = cycle + 40000;
    set_profile_all(P_INCOMP);
    power_up();
    ready_mode = R_HIGH;
    start_stream();
    wait_cycles(300);
    note("pk_ready low for 3000 cycles");
    ready_mode = R_LOW;
    stall_start = cycle;
    wait_cycles(3000);
    if (last_ready_cycle > stall_start + 1000)
      fail($sformatf("cnt_ready still rises %0d cycles into a long output stall", last_ready_cycle - stall_start));
    if (pk_valid !== 1'b1)
      fail("pk_valid fell during the output stall");
    ready_mode = R_HIGH;
    wait_beat(1, 200, 8000);
    note("pk_ready low for 2500 cycles in mid-window");
    ready_mode = R_LOW;
    wait_cycles(2500);
    ready_mode = R_RANDOM;
    ready_pct = 60;
    wait_beat(3, 1, 12000);

    // End every window with a burst of 32 to 64 incompressible beats, so that windows end while
    // the slices lag and their queues are close to full
    set_profile_all(P_TAIL);
    ready_mode = R_HIGH;
    for (int beats = 32; beats <= 64; beats += 16) begin
      tail_beats = beats;
      note($sformatf("incompressible bursts of %0d beats at the window end", tail_beats));
      wait_beat(src_window + 2, 1, 20000);
    end
    stop_and_drain("long_stall");
  endtask

  task automatic test_zero_windows();
    int zero_windows;
    cycle_limit = cycle + 200000;
    zero_windows = 8;
    set_profile_all(P_ZERO);
    power_up();
    ready_mode = R_LOW;
    start_stream();
    wait_beat(zero_windows - 1, 1, 8000);
    set_profile_all(P_SPARSE);
    note("all-zero windows queued, windows of about one word follow until the FIFOs fill");
    while (ready_low_run < 300) begin
      wait_cycles(1);
      if (src_window > 100)
        fail("the FIFOs never fill with pk_ready low");
    end
    note($sformatf("stream full at window %0d beat %0d, releasing pk_ready", src_window, src_beat));
    ready_mode = R_RANDOM;
    ready_pct = 50;
    wait_cycles(1000);
    ready_mode = R_HIGH;
    set_profile_all(P_ZERO);
    wait_beat(src_window + 2, 1, 4000);
    stop_and_drain("zero_windows");
    note($sformatf("%0d headers, largest eow_count %0d", out_headers, max_eow_in_header));
    if (max_eow_in_header < 5)
      fail("no header counted five or more window ends");
    restart_sweep();
  endtask

  // Put a restart word into every entry of every record FIFO, first after a
  // flush and then after a slice reset. An all-zero window that ends in a
  // flush is exactly one word, so each window moves the write pointer by one.
  task automatic restart_sweep();
    int window;
    set_profile_all(P_ZERO);
    ready_mode = R_HIGH;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0)
        note($sformatf("%0d single-word windows, each restarted after a flush", FIFO_WORDS));
      else
        note($sformatf("%0d single-word windows, each restarted after a slice reset", FIFO_WORDS));
      for (int i = 0; i < FIFO_WORDS; i++) begin
        window = src_window;
        reg_write(A_CONTROL, 32'h1);
        wait_beat(window, 1, 4000);
        reg_write(A_CONTROL, 32'h0);
        wait_beat(window + 1, 0, 4000);
        if (pass == 1) begin
          wait_idle("restart sweep");
          reg_write(A_POWER, 32'h00000F00);
          reg_write(A_POWER, 32'h00000000);
        end
      end
    end
    wait_idle("restart sweep");
    check_drained();
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after the restart sweep");
    note($sformatf("restart sweep done after window %0d, windows decoded %0d/%0d/%0d/%0d", src_window - 1,
                   dec_windows[0], dec_windows[1], dec_windows[2], dec_windows[3]));
  endtask

  task automatic test_heavy_slice();
    int heavy;
    cycle_limit = cycle + 30000;
    heavy = seed % SLICES;
    set_profile_all(P_LIGHT);
    next_profile[heavy] = P_HEAVY;
    power_up();
    ready_mode = R_HIGH;

    // One slice at the 32-bit bound keeps the full rate
    heavy_bits = 32;
    note($sformatf("slice %0d at 32 bits a net", heavy));
    start_stream();
    wait_beat(5, 1, 8000);
    heavy_bits = 40;
    measure_rate(1, 4, "nets_per_cycle_slice_at_32_bits", 0.005);

    // One slice at 40 bits a net runs at its FIFO's word rate
    note($sformatf("slice %0d at 40 bits a net", heavy));
    measure_rate(7, 4, "nets_per_cycle_slice_at_40_bits", 0.01);
    stop_and_drain("heavy_slice");
  endtask

  // Slice 0 alone fills its FIFO, then its output is released beat by beat so that the merge
  // takes two words a beat while a word with an end code waits fourth in line
  task automatic test_one_slice();
    cycle_limit = cycle + 20000;
    set_profiles(P_ALIGNED, P_ZERO, P_ZERO, P_ZERO);
    power_up();
    ready_mode = R_LOW;
    start_stream();
    for (int round = 0; round < 2; round++) begin
      wait_beat(src_window + 4, 1, 6000);
      note("slice 0 output stepped one beat at a time");
      steer_open = 0;
      steer_quiet = 0;
      steer_pulses = 0;
      ready_mode = R_STEER;
      wait_cycles(300);
      ready_mode = R_LOW;
    end
    for (int w = 0; w < src_window; w++)
      if (win_bits[w][0] != (w == 0 ? ALIGNED_FIRST_BITS : ALIGNED_BITS))
        fail($sformatf("slice 0 window %0d has %0d record bits, not whole words", w, win_bits[w][0]));
    note($sformatf("%0d releases with an end-of-window word fourth in line", steer_releases));
    if (steer_releases < 2)
      fail("the output was released fewer than twice at an end-of-window word");
    stop_and_drain("one_slice");
  endtask

  // Reset slice s again while the restart header of its previous reset has not left the output
  task automatic reset_slice_again(input int s);
    bit found;
    found = 1'b0;
    foreach (exp_q[s][i]) begin
      if (!found && exp_q[s][i].restart && !exp_q[s][i].started) begin
        held_window[s] = exp_q[s][i].window;
        found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("slice %0d has no restart header left to send", s));
    note($sformatf("slice %0d reset again before its restart header of window %0d has left", s, held_window[s]));
    restart_hold[s] = 1'b1;
    reg_write(A_POWER, 32'h1 << (8 + s));
    reg_write(A_POWER, 32'h0);
    host.write(A_ERROR, 32'h2);
  endtask

  task automatic test_reset_again();
    int victim;
    int start;
    cycle_limit = cycle + 40000;
    victim = seed % SLICES;
    sparse_nets = 8;
    set_profile_all(P_SPARSE);
    power_up();
    ready_mode = R_HIGH;
    start_stream();
    wait_beat(1, 10, 4000);

    // Stall the output so that the restart word waits in the FIFO behind other words
    note($sformatf("output stalled, slice %0d reset in mid-window", victim));
    ready_mode = R_LOW;
    wait_cycles(600);
    reg_write(A_POWER, 32'h1 << (8 + victim));
    reg_write(A_POWER, 32'h0);
    host.write(A_ERROR, 32'h2);
    wait_beat(src_window + 1, 300, 4000);
    reset_slice_again(victim);

    // Let a whole window start before the header can leave, then release the output
    wait_beat(src_window + 2, 10, 4000);
    note("output released");
    ready_mode = R_HIGH;
    wait_beat(src_window + 2, 10, 4000);
    if (restart_hold[victim])
      fail($sformatf("restart header of slice %0d window %0d never left the output", victim, held_window[victim]));

    // Hold the restart header itself at the output
    note($sformatf("slice %0d reset, its restart header to be held at the output", victim));
    hold_slice = victim;
    ready_mode = R_HOLD_RESTART;
    reg_write(A_POWER, 32'h1 << (8 + victim));
    reg_write(A_POWER, 32'h0);
    host.write(A_ERROR, 32'h2);
    start = cycle;
    while (ready_mode == R_HOLD_RESTART) begin
      wait_cycles(1);
      if (cycle - start > 4000)
        fail($sformatf("no restart header of slice %0d reached the output", victim));
    end
    reset_slice_again(victim);
    wait_beat(src_window + 2, 10, 4000);
    note("output released");
    ready_mode = R_HIGH;
    wait_beat(src_window + 2, 10, 4000);
    if (restart_hold[victim])
      fail($sformatf("restart header of slice %0d window %0d never left the output", victim, held_window[victim]));
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after the resets");
    stop_and_drain("reset_again");
  endtask

  // Core reset with an access pending across it
  task automatic reset_core_in_traffic();
    logic [31:0] data;
    note("core_rst_n in mid-traffic with a read pending");
    @(posedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 1'b0;
    reset_model();
    host.raise(1'b0, A_POWER, 32'h0);
    repeat (100) @(posedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 1'b1;
    host.complete(data);
    if (data != POWER_RESET)
      fail($sformatf("read pending across core reset returns POWER %08h", data));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int victim;
    int wait_phase;
    cycle_limit = cycle + 40000;
    hot_pct = '{25, 25, 25, 25};
    warm_pct = '{30, 30, 30, 30};
    set_profile_all(P_MIXED);
    next_profile[1] = P_CLUSTER;
    power_up();
    ready_mode = R_RANDOM;
    ready_pct = 70;
    start_stream();
    wait_beat(1, random_between(100, 400), 6000);

    // Core reset alone
    reset_core_in_traffic();
    reg_expect(A_STATUS, 32'h0000F001, 32'hFFFFF0FF, "STATUS after core reset");
    reg_expect(A_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after core reset");
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after core reset");
    power_up();
    start_stream();
    wait_beat(1, random_between(50, 300), 6000);

    // Register port reset alone, once in a read and once in a write
    for (int i = 0; i < 2; i++) begin
      note(i == 0 ? "reg_rst_n in mid-read" : "reg_rst_n in mid-write");
      host.raise(i == 1, i == 0 ? A_ID : A_CONTROL, 32'h1);
      wait_phase = random_between(5, 40);
      #(wait_phase * 1.0);
      reg_rst_n = 1'b0;
      host.drop();
      #(31.3);
      reg_rst_n = 1'b1;
      host.read(A_ID, data);
      if (data != ID_VALUE)
        fail($sformatf("first read after reg_rst_n returns %08h", data));
      reg_expect(A_CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL after reg_rst_n");
      reg_expect(A_POWER, 32'h0, 32'hFFFFFFFF, "POWER after reg_rst_n");
      reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after reg_rst_n");
    end

    // Register port reset while reg_ack is up, after a read and after a write
    for (int i = 0; i < 2; i++) begin
      note(i == 0 ? "reg_rst_n with reg_ack up after a read" : "reg_rst_n with reg_ack up after a write");
      host.raise_until_ack(i == 1, i == 0 ? A_ID : A_CONTROL, 32'h1, data);
      if (i == 0 && data != ID_VALUE)
        fail($sformatf("read of ID returns %08h", data));
      #(real'(random_between(1, 4)) + 0.3);
      reg_rst_n = 1'b0;
      #(24.0);
      host.drop();
      #(17.7);
      reg_rst_n = 1'b1;
      reg_expect(A_CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL after reg_rst_n with reg_ack up");
      reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after reg_rst_n with reg_ack up");
    end
    wait_beat(src_window + 1, 10, 6000);

    // Slice reset alone, with words of the slice waiting in its FIFO
    victim = random_between(0, SLICES - 1);
    note($sformatf("slice %0d reset in mid-traffic", victim));
    ready_mode = R_LOW;
    wait_cycles(150);
    reg_write(A_POWER, 32'h1 << (8 + victim));
    reg_expect(A_ERROR, 32'h2, 32'hFFFFFFFF, "ERROR after a slice reset in traffic");
    wait_cycles(60);
    ready_mode = R_RANDOM;
    reg_write(A_POWER, 32'h0);
    reg_read(A_STATUS, data);
    if (data[1] !== 1'b1)
      fail("STATUS.running is 0 after the slice reset");
    host.write(A_ERROR, 32'h2);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after write 1 to clear");
    wait_beat(src_window + 2, 1, 8000);

    // Reset the slice again while its restarted window, all zero, is still inside it
    note($sformatf("slice %0d reset twice, the second time before its restarted window leaves it", victim));
    next_profile[victim] = P_ZERO;
    reg_write(A_POWER, 32'h1 << (8 + victim));
    reg_write(A_POWER, 32'h0);
    wait_beat(src_window + 1, 40, 8000);
    reg_write(A_POWER, 32'h1 << (8 + victim));
    reg_write(A_POWER, 32'h0);
    next_profile[victim] = victim == 1 ? P_CLUSTER : P_MIXED;
    host.write(A_ERROR, 32'h2);
    wait_beat(src_window + 2, 1, 8000);

    // Reset each slice twice while its packer holds several words of incompressible records,
    // so that no bit of the old stream may reach the restarted one
    for (int i = 0; i < 2 * SLICES; i++) begin
      set_profile_all(P_ZERO);
      next_profile[i % SLICES] = P_INCOMP;
      wait_beat(src_window + 1, random_between(100, 400), 8000);
      note($sformatf("slice %0d reset in a window of incompressible counters", i % SLICES));
      reg_write(A_POWER, 32'h1 << (8 + i % SLICES));
      reg_write(A_POWER, 32'h0);
      host.write(A_ERROR, 32'h2);
    end
    set_profile_all(P_MIXED);
    wait_beat(src_window + 2, 1, 8000);
    stop_and_drain("slice reset");

    // Core reset while idle, then an access in its first cycle
    note("core_rst_n, then an access as it ends");
    @(posedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 1'b0;
    reset_model();
    #(40.0);
    core_rst_n = 1'b1;
    host.read(A_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("first read after core_rst_n returns %08h", data));
    reg_expect(A_POWER, POWER_RESET, 32'hFFFFFFFF, "POWER after core reset");
    power_up();
    start_stream();
    wait_beat(0, 300, 4000);
    stop_and_drain("after core reset");
  endtask

  task automatic test_power();
    logic [31:0] data;
    int victim;
    cycle_limit = cycle + 40000;
    hot_pct = '{25, 20, 15, 30};
    warm_pct = '{30, 35, 35, 30};
    set_profile_all(P_CLUSTER);
    power_up();
    ready_mode = R_RANDOM;
    ready_pct = 80;
    start_stream();
    wait_beat(1, random_between(100, 400), 6000);

    // Power down in order
    note("power down");
    reg_write(A_CONTROL, 32'h0);
    wait_idle("power down");
    reg_write(A_POWER, 32'h0000000F);
    reg_expect(A_STATUS, 32'h0, 32'h000000F0, "slice idle while clamped");
    reg_write(A_POWER, 32'h00000F0F);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after an orderly power down");
    wait_cycles(300);

    // Power up in order, with the source offering beats all along
    note("power up");
    reg_write(A_POWER, 32'h0000000F);
    wait_cycles(80);
    reg_write(A_POWER, 32'h00000000);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after an orderly power up");
    reg_write(A_CONTROL, 32'h1);
    stream_idle = 1'b0;
    wait_beat(src_window + 1, random_between(100, 400), 6000);

    // Clamp one slice in mid-traffic, then reset and release it
    victim = random_between(0, SLICES - 1);
    note($sformatf("slice %0d clamped in mid-traffic", victim));
    reg_write(A_POWER, 32'h1 << victim);
    reg_expect(A_ERROR, 32'h2, 32'hFFFFFFFF, "ERROR after a clamp in traffic");
    reg_write(A_POWER, (32'h101 << victim));
    wait_cycles(30);
    reg_write(A_POWER, 32'h1 << victim);
    wait_cycles(60);
    reg_write(A_POWER, 32'h0);
    host.write(A_ERROR, 32'h3);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after write 1 to clear");
    wait_beat(src_window + 2, 1, 8000);
    stop_and_drain("power");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] unmapped [12];
    cycle_limit = cycle + 30000;

    // Reset values
    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(A_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL reset value");
    reg_expect(A_POWER, POWER_RESET, 32'hFFFFFFFF, "POWER reset value");
    reg_expect(A_STATUS, 32'h0000F001, 32'hFFFFF0FF, "STATUS reset value");
    reg_expect(A_BIST_CONTROL, 32'h0, 32'hFFFFFFFF, "BIST_CONTROL reset value");
    reg_expect(A_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS reset value");
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR reset value");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC, 16'h1004, 16'h4008,
                 16'h0018 | 16'h0800, 16'h0006, 16'h0009};
    foreach (unmapped[i]) begin
      host.write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, "unmapped address");
    end
    host.write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_expect(A_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after unmapped writes");
    reg_expect(A_POWER, POWER_RESET, 32'hFFFFFFFF, "POWER after unmapped writes");
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after unmapped writes");
    reg_expect(A_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after unmapped writes");

    // Read-only and unused bits
    reg_write(A_CONTROL, 32'hFFFFFFFE);
    reg_expect(A_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after writing unused bits");
    reg_read(A_STATUS, data);
    host.write(A_STATUS, ~data);
    reg_expect(A_STATUS, data, 32'hFFFFFFFF, "STATUS after a write");
    host.write(A_BIST_STATUS, 32'hFFFFFFFF);
    reg_expect(A_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after a write");
    host.write(A_BIST_CONTROL, 32'hFFFFFFFE);
    reg_expect(A_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after writing start 0");
    reg_expect(A_BIST_CONTROL, 32'h0, 32'hFFFFFFFF, "BIST_CONTROL reads 0");
    host.write(A_ERROR, 32'hFFFFFFFF);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after writing ones while clear");

    // Check that an enable with every slice held starts nothing
    note("enable with every slice held");
    src_on = 1'b1;
    reg_write(A_CONTROL, 32'hFFFFFFFF);
    reg_expect(A_CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL after writing ones");
    wait_cycles(200);
    if (ready_high_cycles != 0)
      fail("cnt_ready rose while every slice is held");
    reg_expect(A_STATUS, 32'h2, 32'h3, "STATUS with the enable in effect");

    // Sticky errors and write 1 to clear
    bist_start(1'b1);
    reg_expect(A_BIST_STATUS, 32'h0, 32'hFFFFFFFF, "BIST_STATUS after a refused start");
    host.write(A_ERROR, 32'h0);
    reg_expect(A_ERROR, 32'h1, 32'hFFFFFFFF, "ERROR after writing 0");
    host.write(A_ERROR, 32'hFFFFFFFE);
    reg_expect(A_ERROR, 32'h1, 32'hFFFFFFFF, "ERROR after writing 1 to other bits");
    reg_write(A_POWER, 32'h00000F0E);
    reg_expect(A_ERROR, 32'h1, 32'hFFFFFFFF, "ERROR after clearing a POWER bit");
    reg_write(A_POWER, 32'h00000F0F);
    reg_expect(A_ERROR, 32'h3, 32'hFFFFFFFF, "ERROR after setting a POWER bit while not idle");
    host.write(A_ERROR, 32'h1);
    reg_expect(A_ERROR, 32'h2, 32'hFFFFFFFF, "ERROR after clearing bit 0");
    host.write(A_ERROR, 32'h2);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after clearing bit 1");
    reg_write(A_POWER, 32'hFFFFFFFF);
    reg_expect(A_POWER, 32'h00000F0F, 32'hFFFFFFFF, "POWER after writing ones");
    host.write(A_ERROR, 32'h3);

    // Stop, release the slices and stream one window
    reg_write(A_CONTROL, 32'h0);
    wait_idle("registers");
    reg_expect(A_STATUS, 32'h0, 32'h2, "STATUS.running after the enable is cleared");

    // Check that test_mode opens the clamps of released slices
    note("test_mode with every slice released and clamped");
    reg_write(A_POWER, 32'h0000000F);
    wait_cycles(20);
    reg_expect(A_STATUS, 32'h00000001, 32'h000000F1, "STATUS with the clamps engaged");
    test_mode = 1'b1;
    wait_cycles(20);
    reg_expect(A_STATUS, 32'h000000F1, 32'h000000F1, "STATUS with the clamps opened by test_mode");
    test_mode = 1'b0;
    wait_cycles(20);
    reg_expect(A_STATUS, 32'h00000001, 32'h000000F1, "STATUS after test_mode falls");
    reg_write(A_POWER, 32'hF0F0F0F0);
    reg_expect(A_POWER, 32'h0, 32'hFFFFFFFF, "POWER after writing unused bits");
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after releasing every slice");
    set_profile_all(P_MIXED);
    ready_mode = R_RANDOM;
    ready_pct = 60;
    reg_write(A_CONTROL, 32'h1);
    wait_beat(0, 256, 4000);
    reg_read(A_STATUS, data);
    if (data[1:0] != 2'b10)
      fail($sformatf("STATUS in traffic reads %08h", data));
    wait_beat(1, 100, 6000);
    stop_and_drain("registers");
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] data;
    int window;
    cycle_limit = cycle + 120000;

    // A test right after core reset skips the clamped slices
    note("memory test with every slice clamped");
    wait_idle("after reset");
    bist_start(1'b0);
    reg_expect(A_STATUS, 32'h4, 32'h4, "STATUS.bist_busy");
    bist_wait(status);
    if (status[15:0] != 16'h0006)
      fail($sformatf("BIST_STATUS with every slice clamped reads %08h", status));

    // A stuck cell fails its own FIFO and nothing else, and the next clean test passes again
    note("memory test with a stuck cell in FIFO 2, every slice clamped");
    set_fifo_fault(2, 1'b0, 41, 37, 1'b1);
    bist_start(1'b0);
    bist_wait(status);
    clear_fifo_fault();
    if (status[31:0] != 32'h00004002)
      fail($sformatf("BIST_STATUS after a test of FIFO 2 with a stuck cell reads %08h, expected 00004002", status));
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after a failed memory test");
    reg_expect(A_STATUS, 32'h1, 32'h5, "STATUS after a failed memory test");
    bist_start(1'b0);
    bist_wait(status);
    if (status[31:0] != 32'h00000006)
      fail($sformatf("BIST_STATUS of a clean test after a failed one reads %08h", status));

    // A start in traffic is refused
    set_profile_all(P_MIXED);
    power_up();
    ready_mode = R_RANDOM;
    ready_pct = 70;
    start_stream();
    wait_beat(0, 200, 4000);
    note("memory test start in traffic");
    bist_start(1'b1);
    reg_expect(A_BIST_STATUS, 32'h0006, 32'hFFFFFFFF, "BIST_STATUS after a refused start");
    host.write(A_ERROR, 32'h1);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after write 1 to clear");
    wait_beat(1, 100, 6000);

    // Stop, then test every slice with the enable set meanwhile
    note("stop, then a memory test of every slice with the enable set during it");
    reg_write(A_CONTROL, 32'h0);
    wait_idle("before the memory test");
    bist_start(1'b0);
    reg_write(A_CONTROL, 32'h1);
    reg_expect(A_CONTROL, 32'h1, 32'hFFFFFFFF, "CONTROL written during the memory test");
    reg_expect(A_STATUS, 32'h4, 32'h4, "STATUS.bist_busy");
    bist_start(1'b1);
    host.write(A_ERROR, 32'h1);
    bist_wait(status);
    if (status[15:0] != 16'h00F6)
      fail($sformatf("BIST_STATUS after testing every slice reads %08h", status));
    wait_beat(src_window + 1, 100, 6000);

    // Stop, clamp slices 1 and 3 and test the others
    note("stop, then a memory test of slices 0 and 2 with slices 1 and 3 clamped");
    reg_write(A_CONTROL, 32'h0);
    wait_idle("before the memory test");
    reg_write(A_POWER, 32'h0000000A);
    reg_expect(A_ERROR, 32'h0, 32'hFFFFFFFF, "ERROR after clamping while idle");
    bist_start(1'b0);
    bist_wait(status);
    if (status[15:0] != 16'h0056)
      fail($sformatf("BIST_STATUS with slices 1 and 3 clamped reads %08h", status));

    // A FIFO is tested whether or not its slice is, and its fault fails no slice
    note("memory test with a stuck cell in FIFO 1, whose slice is clamped");
    set_fifo_fault(1, 1'b1, 6, 60, 1'b0);
    bist_start(1'b0);
    bist_wait(status);
    clear_fifo_fault();
    if (status[31:0] != 32'h00002052)
      fail($sformatf("BIST_STATUS after a test with a stuck cell in FIFO 1 reads %08h, expected 00002052", status));

    reg_write(A_POWER, 32'h0);
    reg_write(A_CONTROL, 32'h1);
    wait_beat(src_window + 1, 100, 6000);

    // A clamp or a slice reset during the test fails that slice
    note("memory test with slice 2 clamped and slice 1 held in reset during it");
    reg_write(A_CONTROL, 32'h0);
    wait_idle("before the second memory test");
    bist_start(1'b0);
    wait_cycles(200);
    reg_write(A_POWER, 32'h00000204);
    bist_wait(status);
    if (status[2] != 1'b0 || status[7:4] != 4'hF || status[11:8] != 4'h6 || status[15:12] != 4'h0
        || status[1] != 1'b1)
      fail($sformatf("BIST_STATUS after clamping slice 2 and resetting slice 1 during their test reads %08h",
                     status));
    host.write(A_ERROR, 32'h3);
    reg_write(A_POWER, 32'h00000604);
    reg_write(A_POWER, 32'h00000004);
    reg_write(A_POWER, 32'h00000000);
    reg_write(A_CONTROL, 32'h1);
    stream_idle = 1'b0;
    wait_beat(src_window + 1, 100, 6000);
    stop_and_drain("bist");

    // Start the stream again after a memory test in every word of the slices' accumulators. An
    // all-zero window that ends in a flush is one word, so each round moves the restart on by one.
    note("eight memory tests, each after a window of one word");
    set_profile_all(P_ZERO);
    for (int i = 0; i < 8; i++) begin
      window = src_window;
      reg_write(A_CONTROL, 32'h1);
      wait_beat(window, 1, 4000);
      reg_write(A_CONTROL, 32'h0);
      wait_beat(window + 1, 0, 4000);
      wait_idle("memory test sweep");
      bist_start(1'b0);
      bist_wait(status);
      if (status[15:0] != 16'h00F6)
        fail($sformatf("BIST_STATUS in the memory test sweep reads %08h", status));
    end
    reg_write(A_CONTROL, 32'h1);
    wait_beat(src_window, 1, 4000);
    stop_and_drain("memory test sweep");
  endtask

  // Register reads that must hold no unknown bit
  task automatic reg_expect_known(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ($isunknown(data) || data !== expected)
      fail($sformatf("%s: register 0x%04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_reset_values(input string what);
    if (host.acknowledges != 0 && host.acknowledges != host.requests)
      fail($sformatf("%s: %0d acknowledges for %0d requests", what, host.acknowledges, host.requests));
    reg_expect_known(A_POWER, POWER_RESET, {what, ", POWER"});
    reg_expect_known(A_CONTROL, 32'h0, {what, ", CONTROL"});
    reg_expect_known(A_STATUS, 32'h0000FF01, {what, ", STATUS"});
    reg_expect_known(A_ID, ID_VALUE, {what, ", ID"});
    reg_expect_known(A_BIST_STATUS, 32'h0, {what, ", BIST_STATUS"});
    reg_expect_known(A_ERROR, 32'h0, {what, ", ERROR"});
  endtask

  // Assert both resets together and release them in the given order
  task automatic both_resets(input bit core_first, input real apart_ns);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_model();
    #(40.0);
    if (core_first) begin
      core_rst_n = 1'b1;
      #(apart_ns);
      reg_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
      #(apart_ns);
      core_rst_n = 1'b1;
    end
  endtask

  // Power-up, core_rst_n released before the first edge of reg_clk
  task automatic test_power_up();
    logic [31:0] data;
    cycle_limit = cycle + 20000;
    #(2.4);
    if (reg_edges != 0)
      fail("reg_clk rose before core_rst_n was released; give +reg_phase_ns above -2.6");
    core_rst_n = 1'b1;
    note($sformatf("power-up: core_rst_n released at 2.4 ns, reg_clk first rises at %0.2f ns, reg_rst_n released at 18 ns",
                   reg_phase_ns + 5.0));
    #(18.0 - 2.4);
    reg_rst_n = 1'b1;
    wait_cycles(60);
    if (host.requests != 0 || host.acknowledges != 0)
      fail("the port saw a request or an acknowledge at power-up");
    expect_reset_values("after power-up with core_rst_n released first");

    // Repeat both resets in each order, with an access as the later one ends
    for (int order = 0; order < 3; order++) begin
      note(order == 0 ? "both resets, reg_rst_n released 15.7 ns ahead" :
           order == 1 ? "both resets, core_rst_n released 13.3 ns ahead" : "both resets, released together");
      both_resets(order == 1, order == 0 ? 15.7 : order == 1 ? 13.3 : 0.0);
      host.read(A_POWER, data);
      if ($isunknown(data) || data !== POWER_RESET)
        fail($sformatf("first read after both resets returns POWER %08h", data));
      wait_cycles(30);
      expect_reset_values("after both resets");
    end
  endtask

  // One point of the core reset sweep. Variant 0 reads ID across the reset and then POWER, variant 1
  // reads ID and then writes POWER, and variant 2 writes POWER across the reset. Variants 3 and 4
  // repeat 0 and 1 with a host built of flops.
  task automatic core_reset_point(input int variant, input real offset);
    logic [31:0] data;
    logic [31:0] expected;
    realtime reset_time;
    int acks_before;
    bit registered;
    registered = variant >= 3;
    acks_before = host.acknowledges;
    if (variant == 2) begin
      host.raise(1'b1, A_POWER, 32'h0000000F);
    end else if (registered) begin
      @(posedge reg_clk);
      #1;
      host.raise_now(1'b0, A_ID, 32'h0);
    end else begin
      host.raise(1'b0, A_ID, 32'h0);
    end
    fork
      begin
        #(offset);
        reset_time = $realtime;
        core_rst_n = 1'b0;
        reset_model();
        power_pending = variant == 2;
        #(2.0 * period_ns);
        core_rst_n = 1'b1;
      end
      if (registered)
        host.complete_registered(data);
      else
        host.complete(data);
    join
    if (host.acknowledges != acks_before + 1)
      fail($sformatf("%0d acknowledges for one access across a core reset", host.acknowledges - acks_before));
    if (variant != 2 && data !== ID_VALUE)
      fail($sformatf("read of ID across a core reset %0.1f ns into the access returns %08h", offset, data));
    // Start the next access in the cycle in which reg_ack is seen low
    case (variant)
      0, 3: begin
        host.raise_now(1'b0, A_POWER, 32'h0);
        if (registered)
          host.complete_registered(data);
        else
          host.complete(data);
        if ($isunknown(data) || data !== POWER_RESET)
          fail($sformatf("POWER read right after an access across a core reset returns %08h", data));
      end
      1, 4: begin
        host.raise_now(1'b1, A_POWER, 32'h0000000F);
        if (registered)
          host.complete_registered(data);
        else
          host.complete(data);
        power_model = 32'h0000000F;
        reg_expect_known(A_POWER, 32'h0000000F, "POWER written right after an access across a core reset");
      end
      default: begin
        // An acknowledge within three reg_clk cycles of the reset belongs to a write that the reset then undid
        expected = (host.ack_rise_time - reset_time <= 30.0) ? POWER_RESET : 32'h0000000F;
        reg_expect_known(A_POWER, expected,
                         $sformatf("POWER after a write acknowledged %0.1f ns after a core reset", host.ack_rise_time - reset_time));
        power_model = expected;
        power_pending = 1'b0;
      end
    endcase
  endtask

  // One point of the register port reset sweep. Variant 0 reads ID and variant 1 writes POWER.
  task automatic port_reset_point(input int variant, input real offset);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] target;
    logic [31:0] result;
    int acks_before;
    bit acked;
    previous = power_model;
    target = previous == POWER_RESET ? 32'h0000050A : POWER_RESET;
    acks_before = host.acknowledges;
    if (variant == 1) begin
      power_pending = 1'b1;
      host.raise(1'b1, A_POWER, target);
    end else begin
      host.raise(1'b0, A_ID, 32'h0);
    end
    fork
      begin
        #(offset);
        reg_rst_n = 1'b0;
        host.drop();
        #(25.0);
        reg_rst_n = 1'b1;
      end
      host.complete(data);
    join
    acked = host.acknowledges != acks_before;
    if (variant == 0 && acked && data !== ID_VALUE)
      fail($sformatf("read of ID acknowledged before a reg_rst_n returns %08h", data));

    // Read POWER in the first cycle after the reset
    host.read(A_POWER, result);
    if ($isunknown(result))
      fail("POWER read after reg_rst_n has unknown bits");
    if (variant == 0 && result !== previous)
      fail($sformatf("POWER reads %08h after a read of ID cut off by reg_rst_n %0.1f ns into it, expected %08h",
                     result, offset, previous));
    if (variant == 1 && acked && result !== target)
      fail($sformatf("POWER reads %08h after its write was acknowledged, expected %08h", result, target));
    if (variant == 1 && result !== target && result !== previous)
      fail($sformatf("POWER reads %08h after a write of %08h cut off by reg_rst_n %0.1f ns into it, from %08h",
                     result, target, offset, previous));
    power_model = result;
    power_pending = 1'b0;
  endtask

  // Keep the request up for four cycles after the acknowledge, with a core reset in the second
  task automatic hold_after_ack(input bit write, input bit core_reset);
    logic [31:0] data;
    logic [31:0] held;
    host.raise_until_ack(write, write ? A_CONTROL : A_ID, 32'h1, data);
    if (!write && data !== ID_VALUE)
      fail($sformatf("read of ID returns %08h", data));
    for (int i = 0; i < 4; i++) begin
      if (core_reset && i == 1) begin
        core_rst_n = 1'b0;
        reset_model();
        #(2.0 * period_ns);
        core_rst_n = 1'b1;
      end
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell while reg_req was held");
      if (reg_rdata !== data)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was held", data, reg_rdata));
    end
    host.complete(held);
    if (held !== data)
      fail($sformatf("read data changed from %08h to %08h while reg_ack was held", data, held));
    if (write)
      reg_expect_known(A_CONTROL, core_reset ? 32'h0 : 32'h1, "CONTROL after a write held past its acknowledge");
  endtask

  task automatic test_reg_resets();
    int points;
    real step;
    real first;
    cycle_limit = cycle + 150000;
    // Start the sweeps 4.2 ns after the request, so that no point falls on a clock edge, where the
    // outcome would rest on the order of simulation events
    points = 40;
    step = 1.5;
    first = 4.2;

    // Start from POWER at its reset value, with every slice held and clamped
    note("core reset before the sweeps");
    @(posedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 1'b0;
    reset_model();
    #(2.0 * period_ns);
    core_rst_n = 1'b1;
    wait_cycles(20);
    reg_expect_known(A_POWER, POWER_RESET, "POWER before the core reset sweep");

    // Move a core reset of two cycles across an access
    for (int variant = 0; variant < 5; variant++) begin
      note(variant == 0 ? "core reset sweep: read of ID, then read of POWER" :
           variant == 1 ? "core reset sweep: read of ID, then write of POWER" :
           variant == 2 ? "core reset sweep: write of POWER" :
           variant == 3 ? "core reset sweep, host of flops: read of ID, then read of POWER" :
           "core reset sweep, host of flops: read of ID, then write of POWER");
      for (int i = 0; i < points; i++)
        core_reset_point(variant, first + step * real'(i));
    end

    // Move reg_rst_n across an access
    for (int variant = 0; variant < 2; variant++) begin
      note(variant == 0 ? "reg_rst_n sweep: read of ID, then read of POWER" : "reg_rst_n sweep: write of POWER, then read of POWER");
      for (int i = 0; i < points; i++)
        port_reset_point(variant, first + step * real'(i));
    end
    reg_expect_known(A_CONTROL, 32'h0, "CONTROL after the sweeps");
    reg_expect_known(A_ERROR, 32'h0, "ERROR after the sweeps");

    // Hold reg_req after reg_ack, which must hold reg_ack and the read data, across a core reset too
    note("reg_req held after reg_ack, with and without a core reset meanwhile");
    for (int i = 0; i < 4; i++)
      hold_after_ack(i >= 2, i % 2 == 1);
    reg_write(A_CONTROL, 32'h0);
    note($sformatf("%0d requests, %0d acknowledges; of %0d quiet accesses %0d rose at the fourth edge and %0d at the fifth",
                   host.requests, host.acknowledges, host.latency_checked, host.latency_seen[4], host.latency_seen[5]));
    note($sformatf("%0d requests up at a reset release or raised in the cycle after it, latest reg_ack at edge %0d",
                   host.release_checked, host.release_latest));

    // Stream a window to show that the block still works
    set_profile_all(P_MIXED);
    power_up();
    ready_mode = R_RANDOM;
    ready_pct = 70;
    start_stream();
    wait_beat(0, 200, 4000);
    stop_and_drain("reg_resets");
  endtask

  // One point of the short core reset sweep. The memory test start is the one write whose repetition
  // shows at the ports, because a second start meets the running test.
  task automatic short_reset_point(input int cycles, input real release_offset, input real delay);
    logic [31:0] data;
    string point;
    point = $sformatf("%0d-cycle core reset released %0.3f ns after a reg_clk edge, start raised %0.1f ns later",
                      cycles, release_offset, delay);

    // Pulse core_rst_n on a quiet port, released the given time after a reg_clk edge
    repeat (3) @(posedge reg_clk);
    #(20.0 + release_offset - real'(cycles) * period_ns);
    core_rst_n = 1'b0;
    reset_model();
    #(real'(cycles) * period_ns);
    core_rst_n = 1'b1;

    // Start the memory test, every slice held and clamped
    #(delay);
    host.raise_now(1'b1, A_BIST_CONTROL, 32'h1);
    host.complete(data);

    // Check that the start was performed once
    reg_read(A_ERROR, data);
    if (data[0])
      fail($sformatf("ERROR.bist_refused is set after a single memory test start, which was performed twice (%s)",
                     point));
    if (data !== 32'h0)
      fail($sformatf("ERROR reads %08h after a single memory test start (%s)", data, point));
    reg_read(A_BIST_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("BIST_STATUS reads %08h, the memory test did not start (%s)", data, point));
  endtask

  task automatic test_short_resets();
    int lengths [4];
    int checked_before;
    logic [31:0] status;
    cycle_limit = cycle + 40000;
    lengths = '{2, 3, 6, 11};
    checked_before = host.release_checked;
    host.release_latest = 0;
    foreach (lengths[i]) begin
      note($sformatf("core resets of %0d cycles, each followed by a memory test start", lengths[i]));

      // Step the release across the cycle
      for (int k = 0; k < 4; k++)
        short_reset_point(lengths[i], 0.375 + 1.75 * real'(k), 9.0 - 1.5 * real'(k));

      // Step it finely over the last 3 ns before an edge, with the start raised at the release or 1 ns
      // after it. A release there leaves ready low at that edge, so the reg side sees ready fall only
      // after it has raised the crossing request.
      for (int k = 0; k < 12; k++)
        short_reset_point(lengths[i], 7.125 + 0.25 * real'(k), k % 2 == 0 ? 0.0 : 1.0);
    end
    note($sformatf("%0d starts raised in the first cycle after a release, the latest reg_ack at edge %0d",
                   host.release_checked - checked_before, host.release_latest));

    // Let the last memory test end
    bist_wait(status);
    if (status[15:0] != 16'h0006)
      fail($sformatf("BIST_STATUS after the short core reset sweep reads %08h", status));
  endtask

  // Enable set again while the queues still hold the last beats of a stopped window
  task automatic test_restart_early();
    int waits [3];
    int window;
    logic [127:0] header;
    cycle_limit = cycle + 40000;
    waits = '{3, 8, 16};
    set_profile_all(P_WIDE);
    src_valid_pct = 100;
    src_junk = 1'b0;
    power_up();
    ready_mode = R_RANDOM;
    ready_pct = 60;
    start_stream();
    for (int i = 0; i < 3; i++) begin
      window = i + 1;
      wait_beat(window, 100, 8000);
      reg_write(A_CONTROL, 32'h0);
      note($sformatf("enable cleared in window %0d, now at beat %0d", window, src_beat));
      wait_beat(window + 1, 0, 8000);
      while (ready_low_run < waits[i])
        wait_cycles(1);
      note($sformatf("enable set again %0d cycles after beat 511 of window %0d", ready_low_run, window));
      reg_write(A_CONTROL, 32'h1);
    end
    wait_beat(4, 100, 8000);
    stop_and_drain("restart_early");

    // Check that every slice restarted at each window after a stop, without a zero reference
    for (int s = 0; s < SLICES; s++) begin
      if (restart_log[s].size() != 4)
        fail($sformatf("slice %0d has %0d restart headers, expected 4", s, restart_log[s].size()));
      for (int i = 0; i < 4; i++) begin
        header = restart_log[s][i];
        if (header_window(header) != i + (i == 0 ? 0 : 1) || header_zero_ref(header) != (i == 0))
          fail($sformatf("slice %0d restart header %0d gives window %0d and zero_ref %0d", s, i, header_window(header),
                         header_zero_ref(header)));
      end
    end
    note("every slice restarted after each stop, with padded flush words");
  endtask

  // Core reset between the tests of one run
  task automatic next_test(input string name);
    note($sformatf("core reset before test %s", name));
    @(posedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 1'b0;
    reset_model();
    src_on = 1'b0;
    src_valid_pct = 100;
    src_junk = 1'b0;
    ready_mode = R_HIGH;
    #(40.0);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic run_test(input string name);
    test_name = name;
    case (name)
      "workload": test_workload();
      "exact16": test_exact16();
      "backpressure": test_backpressure();
      "long_stall": test_long_stall();
      "zero_windows": test_zero_windows();
      "heavy_slice": test_heavy_slice();
      "resets": test_resets();
      "reset_again": test_reset_again();
      "power": test_power();
      "registers": test_registers();
      "bist": test_bist();
      "reg_resets": test_reg_resets();
      "short_resets": test_short_resets();
      "restart_early": test_restart_early();
      "one_slice": test_one_slice();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    for (int s = 0; s < SLICES; s++) begin
      next_profile[s] = P_MIXED;
      hot_pct[s] = 20;
      warm_pct[s] = 30;
      backlog[s] = 0;
      dec_windows[s] = 0;
      gen_cur[s] = new();
    end
    reset_model();

    // Split the list of tests, which run one after another
    tests.delete();
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    test_name = tests[0];

    // Both resets at the start, released apart, unless the power-up itself is the test
    if (tests[0] == "power_up") begin
      test_power_up();
    end else begin
      #(30.0);
      note($sformatf("seed %0d, core_clk period %0.3f ns", seed, period_ns));
      reg_rst_n = 1'b1;
      #(7.3);
      @(posedge core_clk);
      #(period_ns * 0.25);
      core_rst_n = 1'b1;
      wait_cycles(4);
      run_test(tests[0]);
    end
    for (int i = 1; i < tests.size(); i++) begin
      if (tests[i - 1] != "power_up")
        next_test(tests[i]);
      run_test(tests[i]);
    end

    if (!failed) begin
      note($sformatf("%0d cycles, %0d output beats, %0d headers", cycle, out_beats, out_headers));
      $display("BENCH PASS");
    end
    $finish;
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns))
      reg_phase_ns = 1.0 + real'((seed * 373) % 700) / 100.0;
    #(reg_phase_ns);
    forever begin
      #(5.0) reg_clk = 1'b1;
      #(5.0) reg_clk = 1'b0;
    end
  end

  always @(posedge reg_clk)
    reg_edges++;

  // Time limit as a last resort
  initial begin
    #(1.0e6);
    fail("watchdog: simulated time limit");
  end

endmodule
