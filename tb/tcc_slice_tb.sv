// Slice testbench

`timescale 1ns/1ps

module tcc_slice_tb;
  import tcc_bench_pkg::*;

  localparam int LATENCY_LIMIT = 11;
  localparam int IDLE_SETTLE = 16;
  localparam int BIST_START_CYCLES = 3;
  localparam int BIST_LIMIT = 60000;
  localparam int STALL_LIMIT = 20000;
  localparam int RATE_GUARD = 64;

  // Admission rule: latency margin, unknown and worst transfers, and the nets before a window end
  // in which the counter store may hold cin_ready low for its read-ahead
  localparam int MARGIN_BITS = 640;
  localparam int UNKNOWN_BITS = 220;
  localparam int WORST_BITS = 241;
  localparam int PAD_BITS = 127;
  localparam int STORE_GUARD = 15;
  localparam int HISTORY = 16;

  // March C- makes ten accesses to each of the 256 words for each of its two backgrounds, and a
  // single-port macro takes one access a cycle.
  localparam int BIST_MIN_CYCLES = 2 * 10 * 256;

  // Slice ports
  logic core_clk;
  logic slice_rst_n;
  logic cin_valid;
  logic [2:0] cin_count;
  logic cin_flush;
  logic [159:0] cin_data;
  logic cin_ready;
  logic rec_valid;
  logic [127:0] rec_data;
  logic [2:0] rec_eow_count;
  logic rec_restart;
  logic rec_zero_ref;
  logic [6:0] rec_space;
  logic rec_idle;
  logic bist_start;
  logic bist_busy;
  logic bist_fail;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic scan_en;
  logic test_mode;

  tcc_slice dut (
    .core_clk(core_clk),
    .slice_rst_n(slice_rst_n),
    .cin_valid(cin_valid),
    .cin_count(cin_count),
    .cin_flush(cin_flush),
    .cin_data(cin_data),
    .cin_ready(cin_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_eow_count(rec_eow_count),
    .rec_restart(rec_restart),
    .rec_zero_ref(rec_zero_ref),
    .rec_space(rec_space),
    .rec_idle(rec_idle),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Window as sent
  class sent_window;
    counter_window counters;
    counter_window previous;
    int capture_edge [NETS];
    int id;
    bit zero_ref;
    int nets_captured;
    int first_capture;
    int last_capture;
  endclass

  // Transfer waiting to be sent
  class planned_transfer;
    sent_window window;
    int first;
    int count;
    bit flush;
  endclass

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int cycle_limit;

  // Clock
  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Sequencer controls
  int gap_percent;
  int drain_percent;
  int reset_cycles;
  bit offer_in_reset;
  bit offer_after_reset;
  bit bist_request;
  bit bist_expect_taken;
  bit rate_check;
  int stream_rate;
  int stream_depth;
  planned_transfer plan [$];
  sent_window expected [$];
  counter_window last_counters;
  sent_window all_windows [$];
  counter_window zero_counters;
  bit zero_ref_next;
  int windows_queued;

  // Monitor state
  int cycle;
  bit failed;
  bit reset_seen;
  bit ready_last;
  bit valid_last;
  bit busy_last;
  bit transfer_permitted;
  planned_transfer transfer_driven;
  int occupancy;
  int stream_nets;
  int planned_nets;
  bit pop_planned;
  int words;
  int word_cycle [$];
  int restart_words [$];
  bit restart_clean [$];
  int bits_outstanding;
  int open_run;
  bit window_open;
  sent_window open_window;
  int quiet_cycles;
  int last_capture_cycle;
  int last_progress_cycle;
  int captures;
  int windows_done;
  int windows_dropped;
  int max_latency;
  int max_eow_count;
  int bist_pulse_cycle;
  bit bist_pending;
  bit bist_running;
  int bist_started_cycle;
  int bist_runs;
  int bist_cycles;
  int reset_edges;
  bit after_reset;
  record_parser parser;

  // Admission model state, one entry for each edge
  int edge_bits [HISTORY];
  int edge_bound [HISTORY];
  bit edge_flush [HISTORY];
  longint edge_offset [HISTORY];
  bit edge_ready [HISTORY];
  bit edge_busy [HISTORY];
  int edge_space [HISTORY];
  int edge_remaining [HISTORY];
  longint stream_offset;
  longint words_since_reset;
  int last_reset_edge;
  bit ready_predicted;
  bit ready_expected;
  string refusal;
  int ready_checks;
  int ready_ones_checked;
  int refusals [string];

  // Failure
  function automatic void fail(string text);
    if (!failed) begin
      $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
      failed = 1'b1;
      $finish;
    end
  endfunction

  function automatic logic [159:0] random_data();
    logic [159:0] value;
    for (int i = 0; i < 5; i++) begin
      value[32 * i +: 32] = random32();
    end
    return value;
  endfunction

  // Window decoded by the parser
  function automatic void check_window(decoded_window decoded);
    sent_window sent;
    int latency;
    if (expected.size() == 0) begin
      fail($sformatf("window %0d decoded, but no window is outstanding", decoded.number));
      return;
    end
    sent = expected.pop_front();
    if (sent.nets_captured != NETS) begin
      fail($sformatf("window %0d decoded after only %0d of its nets were sent", sent.id, sent.nets_captured));
      return;
    end
    if (decoded.zero_ref != sent.zero_ref) begin
      fail($sformatf("window %0d: zero_ref %0d, expected %0d", sent.id, decoded.zero_ref, sent.zero_ref));
      return;
    end
    for (int n = 0; n < NETS; n++) begin
      if (decoded.net[n] !== sent.counters.net[n]) begin
        fail($sformatf("window %0d net %0d decodes to %h, sent %h (previous %h)", sent.id, n, decoded.net[n], sent.counters.net[n], sent.previous.net[n]));
        return;
      end
      latency = word_cycle[decoded.end_word[n]] - sent.capture_edge[n];
      if (latency > max_latency) begin
        max_latency = latency;
      end
    end
    windows_done++;
    $display("progress: window %0d decoded at cycle %0d, %0d words, %.2f bits a net, latency so far %0d", sent.id, cycle, words, real'(decoded.bits) / NETS, max_latency);
  endfunction

  // Word that must carry rec_restart, and whether only padding may come before it
  function automatic void expect_restart(int word, bit clean);
    if (restart_words.size() == 0 || restart_words[restart_words.size() - 1] != word) begin
      restart_words.push_back(word);
      restart_clean.push_back(clean);
    end else begin
      restart_clean[restart_clean.size() - 1] &= clean;
    end
  endfunction

  // Record bits that a transfer of nets adds, given the zero nets still open before it
  function automatic int transfer_bits(planned_transfer transfer, inout int run);
    sent_window window;
    int bits;
    int record;
    int net;
    window = transfer.window;
    bits = 0;
    for (int i = 0; i < transfer.count; i++) begin
      net = transfer.first + i;
      record = net_bits(window.previous.net[net], window.counters.net[net]);
      if (record == 0) begin
        run++;
      end else begin
        if (run != 0) begin
          bits += RUN_BITS;
        end
        run = 0;
        bits += record;
      end
      if (net == NETS - 1) begin
        if (run != 0) begin
          bits += RUN_BITS;
        end
        run = 0;
        bits += EOW_BITS;
      end
    end
    return bits;
  endfunction

  // Admission against the free entries
  // A ready allows one more transfer of unknown content. If the FIFO frees nothing more, its free
  // entries must hold every word still to come from the nets taken, the transfer in flight and
  // the largest transfer that the ready allows.
  function automatic void check_admission(int space_before, bit valid_before);
    int bits;
    int run;
    int remaining;
    int largest;
    int needed;
    int free;
    bits = bits_outstanding + (rec_valid === 1'b1 ? WORD_BITS : 0);
    run = open_run;
    remaining = NETS;
    if (window_open) begin
      remaining = NETS - open_window.nets_captured;
    end
    if (transfer_driven != null && transfer_driven.flush) begin
      bits = (bits + WORD_BITS - 1) / WORD_BITS * WORD_BITS;
    end else if (transfer_driven != null) begin
      bits += transfer_bits(transfer_driven, run);
      remaining = NETS - transfer_driven.first - transfer_driven.count;
      if (remaining == 0) begin
        remaining = NETS;
      end
    end
    if (remaining == NETS) begin
      run = 0;
    end
    largest = 44 * (remaining < MAX_TRANSFER ? remaining : MAX_TRANSFER);
    largest += run != 0 ? RUN_BITS : 0;
    largest += remaining <= MAX_TRANSFER ? EOW_BITS : 0;
    needed = (bits + largest + WORD_BITS - 1) / WORD_BITS;
    free = space_before - int'(valid_before);
    if (needed > free) begin
      fail($sformatf("cin_ready is 1 with %0d free entries, but the nets taken and allowed can still make %0d words", free, needed));
    end
  endfunction

  // Admission rule model
  // The rule counts the transfers in S5 to S1 (a0 to a4) at their exact bits, the one in S0 (a5)
  // at 44 bits a net, and the three that the last, this and the next ready permit (a6 to a8) at
  // 220 bits. A flush counts 127 bits. Every term of the predicted fill must stay within the margin.
  function automatic int edge_slot(int edge_number);
    return ((edge_number % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic void note_edge_transfer(int bits, int bound, bit flush);
    int slot;
    slot = edge_slot(cycle);
    edge_bits[slot] = bits;
    edge_bound[slot] = bound;
    edge_flush[slot] = flush;
    if (flush) begin
      stream_offset = (stream_offset + WORD_BITS - 1) / WORD_BITS * WORD_BITS;
    end else begin
      stream_offset += bits;
    end
    edge_offset[slot] = stream_offset;
  endfunction

  function automatic void clear_admission_model();
    for (int i = 0; i < HISTORY; i++) begin
      edge_bits[i] = 0;
      edge_bound[i] = 0;
      edge_flush[i] = 1'b0;
      edge_offset[i] = 0;
      edge_ready[i] = 1'b0;
      edge_busy[i] = 1'b0;
      edge_space[i] = 0;
      edge_remaining[i] = NETS;
    end
    stream_offset = 0;
    words_since_reset = 0;
    ready_predicted = 1'b0;
  endfunction

  // Start the entry of this edge before the transfer taken at it is noted
  function automatic void open_edge();
    int slot;
    slot = edge_slot(cycle);
    edge_bits[slot] = 0;
    edge_bound[slot] = 0;
    edge_flush[slot] = 1'b0;
    edge_offset[slot] = stream_offset;
  endfunction

  // Close the entry with the outputs of this cycle and the inputs driven for it
  function automatic void close_edge();
    int slot;
    slot = edge_slot(cycle);
    edge_ready[slot] = cin_ready === 1'b1;
    edge_busy[slot] = bist_busy === 1'b1;
    edge_space[slot] = int'(rec_space);
    edge_remaining[slot] = window_open ? NETS - open_window.nets_captured : NETS;
  endfunction

  // Predict cin_ready of the next cycle from this cycle's state
  function automatic void predict_ready();
    int t;
    int arrival [9];
    int partial [8];
    longint fill;
    longint busy;
    longint words_needed;
    int term;
    bit flush_near;
    bit store_free;
    t = cycle;
    ready_predicted = 1'b0;
    refusal = "";
    if (!reset_seen || slice_rst_n !== 1'b1 || t < last_reset_edge + 1) begin
      return;
    end

    // Skip cycles with a flush in the pipeline, whose padding is counted at 127 bits but is
    // shorter, so that the partial words differ from the bounds
    flush_near = 1'b0;
    for (int k = 0; k <= 5; k++) begin
      flush_near |= edge_flush[edge_slot(t - k)];
    end
    if (flush_near) begin
      return;
    end
    for (int i = 0; i <= 4; i++) begin
      arrival[i] = edge_bits[edge_slot(t - 5 + i)];
    end
    arrival[5] = edge_bound[edge_slot(t)];
    arrival[6] = edge_ready[edge_slot(t - 1)] ? UNKNOWN_BITS : 0;
    arrival[7] = edge_ready[edge_slot(t)] ? UNKNOWN_BITS : 0;
    arrival[8] = UNKNOWN_BITS;
    for (int i = 0; i <= 3; i++) begin
      partial[i] = int'(edge_offset[edge_slot(t - 5 + i)] % WORD_BITS);
    end
    for (int i = 4; i <= 7; i++) begin
      partial[i] = WORD_BITS - 1;
    end
    fill = edge_offset[edge_slot(t - 6)] - WORD_BITS * words_since_reset;

    // Busy term, crediting the first release only when a whole word is there
    busy = fill < WORD_BITS ? fill + WORD_BITS : fill;
    foreach (arrival[i]) begin
      busy += arrival[i];
    end
    busy -= 9 * WORD_BITS;
    if (busy > MARGIN_BITS) begin
      refusal = "busy";
    end

    // Dry terms
    for (int i = 0; i <= 7 && refusal == ""; i++) begin
      term = partial[i] - (7 - i) * WORD_BITS;
      for (int j = i + 1; j <= 8; j++) begin
        term += arrival[j];
      end
      if (term > MARGIN_BITS) begin
        refusal = $sformatf("dry after a%0d", i);
      end
    end

    // FIFO credit for every word the admitted transfers can still make
    words_needed = (fill + arrival[0] + arrival[1] + arrival[2] + 6 * WORST_BITS + WORD_BITS - 1) / WORD_BITS + 2;
    if (refusal == "" && words_needed > edge_space[edge_slot(t - 1)]) begin
      refusal = "fifo";
    end
    if (refusal == "" && (edge_busy[edge_slot(t)] || edge_busy[edge_slot(t - 1)])) begin
      refusal = "memory test";
    end

    // The counter store may hold the ready low in the last nets of a window
    store_free = edge_remaining[edge_slot(t - 1)] > STORE_GUARD;
    if (refusal == "" && !store_free) begin
      return;
    end
    ready_predicted = 1'b1;
    ready_expected = refusal == "";
  endfunction

  function automatic void check_ready_prediction();
    if (!ready_predicted) begin
      return;
    end
    ready_checks++;
    if (ready_expected) begin
      ready_ones_checked++;
    end else if (refusals.exists(refusal)) begin
      refusals[refusal]++;
    end else begin
      refusals[refusal] = 1;
    end
    if (cin_ready !== ready_expected) begin
      fail($sformatf("cin_ready is %0d, the admission rule gives %0d%s", cin_ready, ready_expected, ready_expected ? "" : {" (", refusal, ")"}));
    end
  endfunction

  // Transfer taken at this edge
  function automatic void account_capture(planned_transfer transfer);
    sent_window window;
    int remaining;
    int bits;
    captures++;
    last_progress_cycle = cycle;
    if (rate_check && !transfer.flush && transfer.first >= RATE_GUARD && transfer.first + transfer.count <= NETS - RATE_GUARD) begin
      if (cycle != last_capture_cycle + 1) begin
        fail($sformatf("transfer at net %0d of window %0d taken %0d cycles after the one before it", transfer.first, transfer.window.id, cycle - last_capture_cycle));
      end
    end
    last_capture_cycle = cycle;
    if (transfer.flush) begin
      remaining = (bits_outstanding + WORD_BITS - 1) / WORD_BITS;
      bits_outstanding = remaining * WORD_BITS;
      expect_restart(words + remaining, 1'b1);
      note_edge_transfer(PAD_BITS, PAD_BITS, 1'b1);
      return;
    end
    window = transfer.window;
    if (transfer.first == 0) begin
      window.first_capture = cycle;
    end
    for (int i = 0; i < transfer.count; i++) begin
      window.capture_edge[transfer.first + i] = cycle;
    end
    bits = transfer_bits(transfer, open_run);
    bits_outstanding += bits;
    note_edge_transfer(bits, 44 * transfer.count, 1'b0);
    window.nets_captured += transfer.count;
    window_open = window.nets_captured != NETS;
    open_window = window;
    if (!window_open) begin
      window.last_capture = cycle;
    end
  endfunction

  // Word presented in this cycle
  function automatic void take_word();
    bit restart_expected;
    bit clean_expected;
    restart_expected = restart_words.size() != 0 && restart_words[0] == words;
    clean_expected = 1'b0;
    if (restart_expected) begin
      void'(restart_words.pop_front());
      clean_expected = restart_clean.pop_front();
    end
    if (rec_restart !== restart_expected) begin
      fail($sformatf("word %0d: rec_restart is %0d, expected %0d", words, rec_restart, restart_expected));
      return;
    end
    if (bits_outstanding < WORD_BITS) begin
      fail($sformatf("word %0d presented while the slice holds only %0d bits", words, bits_outstanding));
      return;
    end
    bits_outstanding -= WORD_BITS;
    if (int'(rec_eow_count) > max_eow_count) begin
      max_eow_count = int'(rec_eow_count);
    end
    word_cycle.push_back(cycle);
    words++;
    last_progress_cycle = cycle;
    parser.push_word(rec_data, int'(rec_eow_count), rec_restart, rec_zero_ref);
    if (parser.errors.size() != 0) begin
      fail(parser.errors.pop_front());
      return;
    end
    if (clean_expected && parser.discarded_nonzero) begin
      fail($sformatf("word %0d: the %0d bits before this restart are not zero padding", words - 1, parser.discarded_bits));
      return;
    end
    if (rec_restart && rec_zero_ref && expected.size() != 0 && !expected[0].zero_ref) begin
      fail($sformatf("word %0d: rec_zero_ref set, but window %0d is coded against window %0d", words - 1, expected[0].id, expected[0].id - 1));
      return;
    end
    while (parser.done.size() != 0 && !failed) begin
      check_window(parser.done.pop_front());
    end
  endfunction

  // Reset edge
  function automatic void account_reset();
    reset_edges++;
    if (expected.size() != 0) begin
      windows_dropped += expected.size();
    end
    expected.delete();
    plan.delete();
    planned_nets = 0;
    stream_nets = 0;
    bits_outstanding = 0;
    open_run = 0;
    window_open = 1'b0;
    restart_words.delete();
    restart_clean.delete();
    restart_words.push_back(words);
    restart_clean.push_back(1'b0);
    ready_last = 1'b0;
    zero_ref_next = 1'b1;
    bist_pending = 1'b0;
    bist_running = 1'b0;
    quiet_cycles = 0;
    after_reset = 1'b1;
    clear_admission_model();
    last_reset_edge = cycle;
  endfunction

  // Memory test
  function automatic void check_bist();
    if (bist_pending && bist_busy) begin
      bist_pending = 1'b0;
      bist_running = 1'b1;
      bist_started_cycle = cycle;
    end else if (bist_pending && cycle > bist_pulse_cycle + BIST_START_CYCLES) begin
      fail($sformatf("bist_busy did not rise within %0d cycles of a bist_start taken while rec_idle was 1", BIST_START_CYCLES));
      return;
    end else if (!bist_pending && !bist_running && bist_busy) begin
      fail("bist_busy is 1 but no test was started");
      return;
    end
    if (bist_running) begin
      last_progress_cycle = cycle;
      if (!bist_busy) begin
        bist_running = 1'b0;
        bist_runs++;
        bist_cycles = cycle - bist_started_cycle;
        if (bist_cycles < BIST_MIN_CYCLES) begin
          fail($sformatf("memory test took %0d cycles, March C- on two backgrounds needs at least %0d", bist_cycles, BIST_MIN_CYCLES));
          return;
        end
        expect_restart(words, 1'b1);
        zero_ref_next = 1'b1;
        $display("progress: memory test ended after %0d cycles at cycle %0d", bist_cycles, cycle);
      end else if (cycle - bist_started_cycle > BIST_LIMIT) begin
        fail($sformatf("memory test still running after %0d cycles", BIST_LIMIT));
        return;
      end
    end
    if (!bist_busy && bist_fail !== 1'b0) begin
      fail("bist_fail is 1 with fault-free memories");
      return;
    end
    if (bist_busy && busy_last && cin_ready) begin
      fail("cin_ready is 1 during the memory test");
      return;
    end
    if (bist_busy && rec_valid) begin
      fail("rec_valid is 1 during the memory test");
      return;
    end
  endfunction

  // Idle flag
  function automatic void check_idle(bit captured);
    if (captured || bits_outstanding != 0 || window_open) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (rec_idle && captured) begin
      fail("rec_idle is 1 while a transfer sits in the port register");
      return;
    end
    if (rec_idle && bits_outstanding != 0) begin
      fail($sformatf("rec_idle is 1 while %0d record bits have not been presented", bits_outstanding));
      return;
    end
    if (!rec_idle && quiet_cycles > IDLE_SETTLE) begin
      fail($sformatf("rec_idle is 0 %0d cycles after the slice emptied", quiet_cycles));
      return;
    end
  endfunction

  // Take the next transfer, carving a queue-fed window into pieces of what the queue holds
  function automatic planned_transfer next_transfer();
    planned_transfer piece;
    int count;
    if (plan[0].flush) begin
      return plan.pop_front();
    end
    count = plan[0].count;
    if (count > MAX_TRANSFER) begin
      count = MAX_TRANSFER;
    end
    if (stream_rate != 0 && count > stream_nets) begin
      count = stream_nets;
    end
    planned_nets -= count;
    if (stream_rate != 0) begin
      stream_nets -= count;
    end
    if (count == plan[0].count) begin
      return plan.pop_front();
    end
    piece = new();
    piece.window = plan[0].window;
    piece.first = plan[0].first;
    piece.count = count;
    piece.flush = 1'b0;
    plan[0].first += count;
    plan[0].count -= count;
    return piece;
  endfunction

  // Drive the inputs of the next cycle
  function automatic void drive();
    bit in_reset;
    bit permitted;
    bit offer;

    // Reset
    in_reset = reset_cycles > 0;
    if (in_reset) begin
      reset_cycles--;
    end
    offer = (in_reset && offer_in_reset) || (!in_reset && after_reset && offer_after_reset);
    if (!in_reset) begin
      after_reset = 1'b0;
    end
    slice_rst_n = !in_reset;

    // Free entries, after this edge's pop and write
    pop_planned = occupancy > 0 && random_percent(drain_percent);
    rec_space = in_reset ? 7'd0 : 7'(FIFO_WORDS - occupancy);

    // Transfer
    permitted = ready_last && !in_reset;
    transfer_permitted = 1'b0;
    transfer_driven = null;
    cin_valid = 1'b0;
    cin_count = 3'(random32());
    cin_flush = random_percent(50);
    cin_data = random_data();
    // Nets that the emulated queue of the top holds, arriving at the stream's rate
    if (stream_rate != 0) begin
      stream_nets += stream_rate;
      if (stream_nets > stream_depth) begin
        stream_nets = stream_depth;
      end
      if (stream_nets > planned_nets) begin
        stream_nets = planned_nets;
      end
    end

    if (permitted && plan.size() != 0 && !random_percent(gap_percent) && (stream_rate == 0 || plan[0].flush || stream_nets != 0)) begin
      transfer_driven = next_transfer();
      transfer_permitted = 1'b1;
      cin_valid = 1'b1;
      cin_flush = transfer_driven.flush;
      cin_count = transfer_driven.flush ? 3'd0 : 3'(transfer_driven.count);
      for (int i = 0; i < transfer_driven.count; i++) begin
        cin_data[32 * i +: 32] = transfer_driven.window.counters.net[transfer_driven.first + i];
      end
    end else if (offer) begin
      // Offer a transfer that was never allowed. The slice must not take it.
      cin_valid = 1'b1;
      cin_flush = 1'b0;
      cin_count = 3'(random_between(1, 5));
    end

    // Memory test start
    bist_start = 1'b0;
    if (bist_request && !in_reset && (transfer_driven == null || !bist_expect_taken)) begin
      bist_request = 1'b0;
      bist_start = 1'b1;
      bist_pulse_cycle = cycle;
      if (rec_idle !== bist_expect_taken) begin
        fail($sformatf("bist_start sent while rec_idle is %0d, expected %0d", rec_idle, bist_expect_taken));
      end
      bist_pending = rec_idle;
    end
  endfunction

  // One cycle, at the falling edge
  always @(negedge core_clk) begin
    bit reset_edge;
    bit captured;
    int space_before;
    if (!failed) begin
      reset_edge = slice_rst_n == 1'b0;
      captured = 1'b0;

      // Record FIFO at this edge
      if (pop_planned) begin
        occupancy--;
      end
      if (valid_last) begin
        occupancy++;
      end
      if (occupancy > FIFO_WORDS) begin
        fail("record FIFO overflow");
      end

      // Inputs taken at this edge
      open_edge();
      if (reset_edge) begin
        reset_seen = 1'b1;
        account_reset();
      end else if (cin_valid && transfer_permitted) begin
        captured = 1'b1;
        account_capture(transfer_driven);
      end

      // Outputs of this cycle
      if (reset_seen && !failed) begin
        if (reset_edge && cin_ready !== 1'b0) begin
          fail("cin_ready is 1 during reset or in the first cycle after it");
        end
        if (reset_edge && rec_valid !== 1'b0) begin
          fail("rec_valid is 1 in reset");
        end
        if (reset_edge && bist_busy !== 1'b0) begin
          fail("bist_busy is 1 in reset");
        end
        if ($isunknown({cin_ready, rec_valid, rec_idle, bist_busy, bist_fail})) begin
          fail("a control output is unknown after reset");
        end
        if (!reset_edge && rec_valid === 1'b1) begin
          if (int'(rec_space) - int'(valid_last) < 1) begin
            fail($sformatf("word presented with rec_space %0d in the cycle before and %0d word presented since", rec_space, valid_last));
          end else begin
            words_since_reset++;
            take_word();
          end
        end
        if (!failed) begin
          check_ready_prediction();
        end
        if (!reset_edge && !failed) begin
          check_bist();
        end

        if (!reset_edge && !failed) begin
          check_idle(captured);
        end
        if (!failed && cycle - last_progress_cycle > STALL_LIMIT && (plan.size() != 0 || expected.size() != 0)) begin
          fail($sformatf("no transfer taken and no word presented for %0d cycles", STALL_LIMIT));
        end
        if (!failed && cycle > cycle_limit) begin
          fail($sformatf("run passed its limit of %0d cycles", cycle_limit));
        end
      end

      // Drive from the previous cycle's cin_ready, then keep this cycle's outputs
      space_before = int'(rec_space);
      if (!failed) begin
        drive();
      end
      if (!failed && reset_seen && !reset_edge && slice_rst_n && cin_ready === 1'b1) begin
        check_admission(space_before, valid_last);
      end
      if (!failed) begin
        close_edge();
        predict_ready();
      end
      ready_last = cin_ready === 1'b1 && reset_seen;
      valid_last = rec_valid === 1'b1 && reset_seen && !reset_edge;
      busy_last = bist_busy === 1'b1;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Sequencer steps
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  function automatic counter_window reference_window();
    return zero_ref_next ? zero_counters : last_counters;
  endfunction

  // Split a window into transfers. size 0 picks each size at random, and size -1 leaves the sizes
  // to the emulated queue of the top.
  task automatic queue_window(counter_window counters, int size, int first_size = 0, int last_size = 0);
    sent_window window;
    planned_transfer transfer;
    int sizes [$];
    int left;
    int next;
    window = new();
    window.counters = counters;
    window.previous = reference_window();
    window.zero_ref = zero_ref_next;
    window.id = windows_queued;
    window.nets_captured = 0;
    window.first_capture = 0;
    window.last_capture = 0;
    zero_ref_next = 1'b0;
    last_counters = counters;
    windows_queued++;
    left = NETS;
    if (first_size != 0) begin
      sizes.push_back(first_size);
      left -= first_size;
    end
    if (last_size != 0) begin
      left -= last_size;
    end
    while (left > 0) begin
      next = size > 0 ? size : (size < 0 ? left : random_between(1, MAX_TRANSFER));
      if (next > left) begin
        next = left;
      end
      sizes.push_back(next);
      left -= next;
    end
    if (last_size != 0) begin
      sizes.push_back(last_size);
    end
    expected.push_back(window);
    all_windows.push_back(window);
    left = 0;
    foreach (sizes[i]) begin
      transfer = new();
      transfer.window = window;
      transfer.first = left;
      transfer.count = sizes[i];
      transfer.flush = 1'b0;
      plan.push_back(transfer);
      left += sizes[i];
    end
    planned_nets += NETS;
  endtask

  task automatic queue_flush();
    planned_transfer transfer;
    transfer = new();
    transfer.window = null;
    transfer.first = 0;
    transfer.count = 0;
    transfer.flush = 1'b1;
    plan.push_back(transfer);
  endtask

  // Keep at most about one window of transfers waiting
  task automatic wait_plan(int limit);
    while (plan.size() > limit) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_nets(int nets);
    while (expected.size() == 0 || expected[expected.size() - 1].nets_captured < nets) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_quiet();
    while (plan.size() != 0 || expected.size() != 0 || quiet_cycles <= IDLE_SETTLE || !rec_idle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic finish_stream();
    queue_flush();
    wait_quiet();
  endtask

  task automatic send_window(counter_window counters, int size, int first_size = 0, int last_size = 0);
    wait_plan(200);
    queue_window(counters, size, first_size, last_size);
  endtask

  // Reset, offering transfers that were never allowed in the reset and in the cycle after it
  task automatic reset_slice(int length, bit offer, bit offer_after);
    int edges_before;
    edges_before = reset_edges;
    offer_in_reset = offer;
    offer_after_reset = offer_after;
    reset_cycles = length;
    $display("progress: slice reset for %0d cycles at cycle %0d", length, cycle);
    @(posedge core_clk);
    while (reset_edges == edges_before || reset_cycles != 0 || after_reset) begin
      @(posedge core_clk);
    end
    wait_cycles(2);
  endtask

  task automatic run_bist(bit expect_taken);
    bist_expect_taken = expect_taken;
    bist_request = 1'b1;
    @(posedge core_clk);
    while (bist_request) begin
      @(posedge core_clk);
    end
    if (expect_taken) begin
      $display("progress: memory test started at cycle %0d", cycle);
      wait_cycles(BIST_START_CYCLES + 1);
      while (bist_running || bist_pending) begin
        @(posedge core_clk);
      end
    end else begin
      $display("progress: bist_start while the slice is not idle at cycle %0d, must be ignored", cycle);
    end
  endtask

  // Window of nets whose records have random lengths from shortest to 44 bits
  function automatic counter_window make_mixed_window(counter_window previous, int shortest);
    counter_window result;
    result = new();
    foreach (result.net[i]) begin
      result.net[i] = make_net_near(previous.net[i], random_between(shortest, 44));
    end
    return result;
  endfunction

  // Nets a cycle from the first transfer of one window to the last of another
  function automatic real nets_per_cycle(int first, int last);
    int cycles;
    cycles = all_windows[last].last_capture - all_windows[first].first_capture + 1;
    return real'((last - first + 1) * NETS) / real'(cycles);
  endfunction

  function automatic real words_per_cycle(int first, int last);
    int count;
    count = 0;
    foreach (word_cycle[i]) begin
      if (word_cycle[i] >= first && word_cycle[i] <= last) begin
        count++;
      end
    end
    return real'(count) / real'(last - first + 1);
  endfunction

  function automatic real edge_ns(int edge_number);
    return (real'(edge_number) - 0.5) * period_ns;
  endfunction

  // Runs
  // Incompressible windows fed as the top's queue would, four nets arriving a cycle
  task automatic run_workload();
    stream_rate = 4;
    for (int w = 0; w < 4; w++) begin
      send_window(make_incompressible_window(reference_window()), -1);
    end
    finish_stream();
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE workload_nets_per_cycle %.3f", nets_per_cycle(1, 3));
    $display("FIGURE steady_from_ns %.1f", edge_ns(all_windows[1].first_capture));
    $display("FIGURE steady_to_ns %.1f", edge_ns(all_windows[3].last_capture));
    $display("FIGURE workload_words_per_cycle %.3f", words_per_cycle(all_windows[1].first_capture, all_windows[3].last_capture));

    // Keep the output busy, because one word a cycle is what a slice must sustain at 32 bits a net
    if (nets_per_cycle(1, 3) * 44.0 < 0.99 * WORD_BITS) begin
      fail($sformatf("incompressible nets taken at %.3f a cycle, under 99%% of one word a cycle", nets_per_cycle(1, 3)));
    end
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles, the limit is %0d", max_latency, LATENCY_LIMIT));
    end
  endtask

  task automatic run_rates();
    rate_check = 1'b1;
    for (int w = 0; w < 5; w++) begin
      send_window(make_exact_window(reference_window(), 16), w < 3 ? 5 : 4);
    end
    finish_stream();
    rate_check = 1'b0;
    $display("FIGURE rate16_nets_per_cycle %.3f", nets_per_cycle(1, 2));
    $display("FIGURE rate16_four_nets_per_cycle %.3f", nets_per_cycle(3, 4));
    if (nets_per_cycle(1, 2) < 4.0) begin
      fail("slice takes fewer than four nets a cycle at 16-bit records");
    end

    // One word a cycle at 32 bits a net, fed as the top's queue would
    stream_rate = 4;
    for (int w = 5; w < 9; w++) begin
      send_window(make_exact_window(reference_window(), 32), -1);
    end
    finish_stream();
    $display("FIGURE rate32_nets_per_cycle %.4f", nets_per_cycle(6, 8));
    if (nets_per_cycle(6, 8) < 3.99) begin
      fail($sformatf("slice takes %.4f nets a cycle at 32-bit records, one word a cycle gives 4.0", nets_per_cycle(6, 8)));
    end
  endtask

  task automatic run_random(bit heavy_backpressure);
    int kind;
    counter_window counters;
    for (int w = 0; w < 7; w++) begin
      kind = random_below(6);
      case (kind)
        0: counters = make_zero_window(reference_window());
        1: counters = make_incompressible_window(reference_window());
        2: counters = make_exact_window(reference_window(), random_between(11, 44));
        default: counters = make_clustered_window(reference_window(), real'(random_between(2, 40)));
      endcase
      wait_plan(200);
      gap_percent = random_below(4) == 0 ? 0 : random_between(5, 60);
      drain_percent = heavy_backpressure ? random_between(5, 40) : random_between(20, 100);
      stream_rate = random_below(3) == 0 ? random_between(1, 4) : 0;
      $display("progress: window %0d kind %0d, %0d%% gaps, %0d%% drain, queue rate %0d", windows_queued, kind, gap_percent, drain_percent, stream_rate);
      queue_window(counters, stream_rate != 0 ? -1 : 0);
      if (random_below(4) == 0) begin
        queue_flush();
      end
      if (heavy_backpressure && w == 2) begin
        wait_nets(800);
        drain_percent = 0;
        $display("progress: record FIFO held full from cycle %0d", cycle);
        wait_cycles(3000);
        drain_percent = 100;
      end
    end
    drain_percent = 100;
    gap_percent = 0;
    stream_rate = 0;
    finish_stream();
  endtask

  task automatic run_backpressure();
    drain_percent = 100;
    send_window(make_incompressible_window(reference_window()), 5);
    send_window(make_incompressible_window(reference_window()), 5);
    wait_nets(600);

    // Hold the FIFO full, then drain it every other cycle
    drain_percent = 0;
    $display("progress: record FIFO held full from cycle %0d", cycle);
    wait_cycles(4000);
    for (int i = 0; i < 1500; i++) begin
      drain_percent = (i % 2) * 100;
      @(posedge core_clk);
    end
    drain_percent = 30;
    send_window(make_incompressible_window(reference_window()), 5);
    wait_nets(1500);
    drain_percent = 100;
    finish_stream();
  endtask

  task automatic run_burst();
    counter_window counters;
    counter_window heavy;
    drain_percent = 100;

    // Zero nets, a pause inside the window, then incompressible nets back to back
    counters = make_zero_window(reference_window());
    heavy = make_incompressible_window(reference_window());
    for (int n = 1000; n < NETS; n++) begin
      counters.net[n] = heavy.net[n];
    end
    send_window(counters, 5);
    wait_nets(1000);
    gap_percent = 100;
    wait_cycles(300);
    gap_percent = 0;

    // Idle between windows, then a whole window of incompressible nets
    wait_plan(0);
    wait_cycles(20);
    gap_percent = 100;
    wait_cycles(500);
    gap_percent = 0;
    send_window(make_incompressible_window(reference_window()), 5);

    // Same again with the FIFO half drained
    wait_plan(0);
    gap_percent = 100;
    wait_cycles(400);
    drain_percent = 50;
    gap_percent = 0;
    send_window(make_incompressible_window(reference_window()), 5);
    wait_plan(0);
    drain_percent = 100;

    // Short bursts after short pauses, on records of random length, so that the packer runs out
    // of whole words while transfers are in flight and the dry terms of the admission rule decide
    for (int w = 0; w < 8; w++) begin
      drain_percent = w < 4 ? 100 : 70;
      send_window(make_mixed_window(reference_window(), 11 + 4 * w), w % 2 == 0 ? 5 : 0);
      while (plan.size() != 0) begin
        gap_percent = 0;
        wait_cycles(random_between(1, 8));
        gap_percent = 100;
        wait_cycles(random_between(1, 10));
      end
    end
    gap_percent = 0;
    drain_percent = 100;
    finish_stream();
  endtask

  task automatic run_zero_windows();
    counter_window counters;
    int bits;

    // Place the first end code so that the next seven end in one word
    drain_percent = 100;
    counters = make_zero_window(zero_counters);
    counters.net[0] = make_net_near(zero_counters.net[0], 44);
    counters.net[1] = make_net_near(zero_counters.net[1], 44);
    bits = window_bits(zero_counters, counters);
    if (bits != 109) begin
      fail($sformatf("bench built a first window of %0d bits instead of 109", bits));
    end
    send_window(counters, 5);
    for (int w = 0; w < 14; w++) begin
      send_window(make_zero_window(reference_window()), 5 - w % 4);
    end
    finish_stream();
    $display("FIGURE max_eow_count %0d", max_eow_count);
    if (max_eow_count != 7) begin
      fail($sformatf("no word carried seven end codes (largest %0d)", max_eow_count));
    end
  endtask

  task automatic run_flush_bist();
    counter_window counters;
    counter_window previous;
    int bits;
    drain_percent = 100;
    send_window(make_clustered_window(reference_window(), 15.0), 5);
    send_window(make_clustered_window(reference_window(), 15.0), 0);
    finish_stream();

    // A window of exactly two words after the restart, so the flush finds the packer empty
    previous = reference_window();
    counters = make_zero_window(previous);
    for (int n = 0; n < 5; n++) begin
      counters.net[n] = make_net_near(previous.net[n], 44);
    end
    counters.net[5] = make_net_near(previous.net[5], 15);
    bits = window_bits(previous, counters);
    if (bits != 2 * WORD_BITS) begin
      fail($sformatf("bench built a window of %0d bits instead of %0d", bits, 2 * WORD_BITS));
    end
    send_window(counters, 5);
    queue_flush();
    finish_stream();

    // Flush after each of eight zero windows of one word, so that the stream restarts in every
    // word of the accumulator
    for (int w = 0; w < 8; w++) begin
      send_window(make_zero_window(reference_window()), 5);
      queue_flush();
    end
    finish_stream();

    // Memory test between windows
    run_bist(1'b1);
    send_window(make_clustered_window(reference_window(), 20.0), 3);
    send_window(make_exact_window(reference_window(), 30), 5);
    finish_stream();
    run_bist(1'b1);
    send_window(make_clustered_window(reference_window(), 12.0), 5);
    send_window(make_clustered_window(reference_window(), 12.0), 5);
    finish_stream();
  endtask

  task automatic run_bist_only();
    drain_percent = 100;
    run_bist(1'b1);
    $display("FIGURE bist_cycles %0d", bist_cycles);

    // Starts while nets are in flight
    send_window(make_clustered_window(reference_window(), 16.0), 5);
    wait_nets(700);
    run_bist(1'b0);
    wait_nets(1500);
    run_bist(1'b0);
    send_window(make_incompressible_window(reference_window()), 5);
    wait_plan(0);
    run_bist(1'b0);
    wait_cycles(40);
    if (bits_outstanding != 0) begin
      run_bist(1'b0);
    end
    send_window(make_clustered_window(reference_window(), 10.0), 5);
    finish_stream();

    // Start while idle
    run_bist(1'b1);
    send_window(make_clustered_window(reference_window(), 16.0), 5);
    send_window(make_clustered_window(reference_window(), 16.0), 5);
    finish_stream();
  endtask

  task automatic run_reset_offer();
    drain_percent = 100;
    for (int length = 1; length <= 3; length++) begin
      send_window(make_clustered_window(reference_window(), 20.0), 5);
      wait_nets(400 * length);
      reset_slice(length, 1'b1, 1'b1);
    end
    send_window(make_clustered_window(reference_window(), 20.0), 5);
    finish_stream();
  endtask

  task automatic run_reset();
    int words_before;
    drain_percent = 100;

    // Mid-window, with transfers offered through the reset
    send_window(make_clustered_window(reference_window(), 20.0), 5);
    wait_nets(1000);
    reset_slice(3, 1'b1, 1'b0);
    send_window(make_clustered_window(reference_window(), 20.0), 0);
    send_window(make_clustered_window(reference_window(), 20.0), 5);

    // While the FIFO is full and the slice is stalled
    wait_nets(300);
    drain_percent = 0;
    wait_cycles(600);
    reset_slice(1, 1'b1, 1'b0);
    drain_percent = 60;
    send_window(make_incompressible_window(reference_window()), 5);
    queue_flush();

    // Just after a flush was taken
    wait_plan(0);
    reset_slice(2, 1'b0, 1'b0);
    drain_percent = 100;
    send_window(make_clustered_window(reference_window(), 8.0), 4);
    finish_stream();

    // During a memory test
    bist_expect_taken = 1'b1;
    bist_request = 1'b1;
    wait_cycles(200);
    reset_slice(2, 1'b1, 1'b0);
    send_window(make_exact_window(reference_window(), 16), 5);

    // At a window boundary, before the words are out
    wait_plan(0);
    reset_slice(4, 1'b1, 1'b0);
    send_window(make_clustered_window(reference_window(), 16.0), 5);
    send_window(make_clustered_window(reference_window(), 16.0), 2);
    finish_stream();

    // Again before the restart word of the last reset is out, one cycle later each time, so that
    // the next reset meets that word in every stage and then just after it is presented
    reset_slice(2, 1'b0, 1'b0);
    for (int delay = 0; delay <= 8; delay++) begin
      words_before = words;
      send_window(make_incompressible_window(reference_window()), 5);
      wait_nets(5);
      wait_cycles(delay);
      reset_slice(1 + delay % 3, 1'b1, 1'b0);
      $display("progress: reset %0d cycles after the first transfer, %0d words presented before it", delay, words - words_before);
    end
    send_window(make_clustered_window(reference_window(), 16.0), 5);
    finish_stream();

    // A whole memory test after the one cut short
    run_bist(1'b1);
    send_window(make_clustered_window(reference_window(), 16.0), 5);
    finish_stream();
  endtask

  task automatic run_boundaries();
    counter_window counters;
    counter_window previous;
    int first_sizes [10] = '{1, 2, 3, 4, 5, 1, 2, 4, 5, 3};
    int last_sizes [10] = '{5, 4, 3, 2, 1, 1, 2, 4, 5, 1};
    drain_percent = 100;
    for (int w = 0; w < 10; w++) begin
      previous = reference_window();
      counters = make_clustered_window(previous, real'(random_between(4, 30)));

      // Zero or active nets on both sides of the boundary
      for (int k = 0; k < 8; k++) begin
        case (w % 4)
          0: begin
            counters.net[k] = previous.net[k];
            counters.net[NETS - 1 - k] = previous.net[NETS - 1 - k];
          end
          1: begin
            counters.net[k] = make_net_near(previous.net[k], random_between(11, 44));
            counters.net[NETS - 1 - k] = make_net_near(previous.net[NETS - 1 - k], random_between(11, 44));
          end
          2: begin
            counters.net[k] = make_net_near(previous.net[k], random_between(11, 44));
            counters.net[NETS - 1 - k] = previous.net[NETS - 1 - k];
          end
          default: begin
            counters.net[k] = previous.net[k];
            counters.net[NETS - 1 - k] = make_net_near(previous.net[NETS - 1 - k], random_between(11, 44));
          end
        endcase
      end
      send_window(counters, 0, first_sizes[w], last_sizes[w]);
      if (w == 4) begin
        queue_flush();
      end
    end
    finish_stream();
  endtask

  // Main sequence
  initial begin
    zero_counters = new();
    last_counters = zero_counters;
    parser = new("slice");
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_seed(seed);
    cycle_limit = 200000;
    cycle = 0;
    failed = 1'b0;
    reset_seen = 1'b0;
    ready_last = 1'b0;
    valid_last = 1'b0;
    busy_last = 1'b0;
    occupancy = 0;
    pop_planned = 1'b0;
    words = 0;
    restart_words.delete();
    restart_clean.delete();
    bits_outstanding = 0;
    open_run = 0;
    window_open = 1'b0;
    open_window = null;
    quiet_cycles = 0;
    last_capture_cycle = 0;
    last_progress_cycle = 0;
    captures = 0;
    windows_done = 0;
    windows_dropped = 0;
    max_latency = 0;
    max_eow_count = 0;
    stream_rate = 0;
    stream_depth = 48;
    stream_nets = 0;
    planned_nets = 0;
    bist_pending = 1'b0;
    bist_running = 1'b0;
    bist_runs = 0;
    bist_cycles = 0;
    reset_edges = 0;
    after_reset = 1'b0;
    gap_percent = 0;
    drain_percent = 100;
    offer_in_reset = 1'b0;
    offer_after_reset = 1'b0;
    bist_request = 1'b0;
    bist_expect_taken = 1'b0;
    rate_check = 1'b0;
    zero_ref_next = 1'b1;
    windows_queued = 0;
    transfer_permitted = 1'b0;
    transfer_driven = null;
    clear_admission_model();
    last_reset_edge = 0;
    ready_checks = 0;
    ready_ones_checked = 0;

    // Inputs in reset
    slice_rst_n = 1'b0;
    cin_valid = 1'b0;
    cin_count = '0;
    cin_flush = 1'b0;
    cin_data = '0;
    rec_space = '0;
    bist_start = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    reset_cycles = 4;

    $display("progress: test %s, seed %0d, period %.3f ns", test_name, seed, period_ns);
    wait_cycles(8);
    case (test_name)
      "workload": run_workload();
      "rates": run_rates();
      "random": run_random(1'b0);
      "random_full": run_random(1'b1);
      "backpressure": run_backpressure();
      "burst": run_burst();
      "zero_windows": run_zero_windows();
      "flush_bist": run_flush_bist();
      "bist": run_bist_only();
      "reset": run_reset();
      "reset_offer": run_reset_offer();
      "boundaries": run_boundaries();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Every window decoded and nothing left over
    if (!failed && !parser.clean_end()) begin
      fail($sformatf("%0d bits after the last end code are not zero padding", parser.pending_bits()));
    end
    if (!failed) begin
      $display("progress: cin_ready checked against the admission rule in %0d cycles, %0d of them at 1", ready_checks, ready_ones_checked);
      foreach (refusals[reason]) begin
        $display("progress: refused by %s in %0d cycles", reason, refusals[reason]);
      end
      $display("progress: %0d windows decoded, %0d dropped by resets, %0d words, %0d transfers, %0d memory tests, %0d cycles", windows_done, windows_dropped, words, captures, bist_runs, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
