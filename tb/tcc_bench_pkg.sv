// Counter and record stream bench package

package tcc_bench_pkg;

  localparam int NETS = 2048;
  localparam int WORD_BITS = 128;
  localparam int MAX_TRANSFER = 5;
  localparam int FIFO_WORDS = 64;
  localparam int CODE_EOW = 30;
  localparam int CODE_RUN = 31;
  localparam int RUN_BITS = 16;
  localparam int EOW_BITS = 5;
  localparam int MAX_FIELD = 17;
  localparam logic [15:0] HEADER_MARKER = 16'hC3A5;

  typedef logic [31:0] net_counters_t;

  // Stuck cell in the bench's register file model, off while fault_fifo is negative
  int fault_fifo = -1;
  bit fault_high = 1'b0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // Pseudo-random numbers
  // The bench keeps its own generator so that a run repeats exactly whatever seed the simulator uses.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9e37_79b9;
    if (random_state == 0) begin
      random_state = 32'h2545_f491;
    end
    repeat (8) begin
      void'(random32());
    end
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Field coding
  function automatic int unsigned zigzag(int delta);
    if (delta >= 0) begin
      return 2 * delta;
    end
    return -2 * delta - 1;
  endfunction

  function automatic int delta_of_zigzag(int unsigned value);
    if (value[0] == 1'b0) begin
      return int'(value >> 1);
    end
    return -int'((value + 1) >> 1);
  endfunction

  function automatic int significant_bits(int unsigned value);
    int bits;
    bits = 0;
    while (value != 0) begin
      bits++;
      value = value >> 1;
    end
    return bits;
  endfunction

  function automatic int field_bits(logic [15:0] previous, logic [15:0] current);
    return significant_bits(zigzag(int'(current) - int'(previous)));
  endfunction

  // Net record length, 0 for a net whose deltas are both zero
  function automatic int net_bits(net_counters_t previous, net_counters_t current);
    int length_a;
    int length_b;
    length_a = field_bits(previous[15:0], current[15:0]);
    length_b = field_bits(previous[31:16], current[31:16]);
    if (length_a == 0 && length_b == 0) begin
      return 0;
    end
    return 10 + length_a + length_b;
  endfunction

  // Window of counters
  class counter_window;
    net_counters_t net [NETS];

    function new();
      foreach (net[i]) begin
        net[i] = '0;
      end
    endfunction

    function counter_window copy();
      counter_window result;
      result = new();
      result.net = net;
      return result;
    endfunction
  endclass

  // Record bits of a window, runs and end code included
  function automatic int window_bits(counter_window previous, counter_window current);
    int bits;
    int run;
    int record;
    bits = 0;
    run = 0;
    for (int i = 0; i < NETS; i++) begin
      record = net_bits(previous.net[i], current.net[i]);
      if (record == 0) begin
        run++;
      end else begin
        if (run != 0) begin
          bits += RUN_BITS;
        end
        run = 0;
        bits += record;
      end
    end
    if (run != 0) begin
      bits += RUN_BITS;
    end
    return bits + EOW_BITS;
  endfunction

  // Generator misses
  // A field length cannot always be reached from a previous value (length 1 from 0, length 17 from
  // 32768). The generators then take the nearest length and count the net here.
  int generator_misses = 0;

  // Pick a counter whose delta from previous has the given zigzag length
  function automatic bit make_field(logic [15:0] previous, int length, output logic [15:0] current);
    int p;
    int up_low;
    int up_high;
    int down_low;
    int down_high;
    bit up_ok;
    bit down_ok;
    p = int'(previous);
    current = previous;
    if (length == 0) begin
      return 1'b1;
    end
    if (length == 1) begin
      up_low = 1;
      up_high = 0;
      down_low = 1;
      down_high = 1;
    end else begin
      up_low = 1 << (length - 2);
      up_high = (1 << (length - 1)) - 1;
      down_low = (1 << (length - 2)) + 1;
      down_high = 1 << (length - 1);
    end
    if (up_high > 65535 - p) begin
      up_high = 65535 - p;
    end
    if (down_high > p) begin
      down_high = p;
    end
    up_ok = up_low <= up_high;
    down_ok = down_low <= down_high;
    if (!up_ok && !down_ok) begin
      return 1'b0;
    end
    if (up_ok && (!down_ok || random_percent(50))) begin
      current = 16'(p + random_between(up_low, up_high));
    end else begin
      current = 16'(p - random_between(down_low, down_high));
    end

    // Keep 32768 out of the counters where possible, because no 17-bit delta starts from it.
    if (length == MAX_FIELD && current == 16'd32768) begin
      current = 16'd32769;
    end
    return 1'b1;
  endfunction

  // Net whose record is exactly total_bits long, 0 for a zero net
  function automatic bit make_net(net_counters_t previous, int total_bits, output net_counters_t current);
    int fields;
    int low;
    int high;
    int length_a;
    logic [15:0] value_a;
    logic [15:0] value_b;
    current = previous;
    if (total_bits == 0) begin
      return 1'b1;
    end
    fields = total_bits - 10;
    if (fields < 1 || fields > 2 * MAX_FIELD) begin
      return 1'b0;
    end
    low = (fields > MAX_FIELD) ? fields - MAX_FIELD : 0;
    high = (fields < MAX_FIELD) ? fields : MAX_FIELD;

    // Try a random split first, then every split.
    length_a = random_between(low, high);
    if (make_field(previous[15:0], length_a, value_a) && make_field(previous[31:16], fields - length_a, value_b)) begin
      current = {value_b, value_a};
      return 1'b1;
    end
    for (length_a = low; length_a <= high; length_a++) begin
      if (make_field(previous[15:0], length_a, value_a) && make_field(previous[31:16], fields - length_a, value_b)) begin
        current = {value_b, value_a};
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Net of the given length, or of the nearest length that can be reached
  function automatic net_counters_t make_net_near(net_counters_t previous, int total_bits);
    net_counters_t current;
    if (make_net(previous, total_bits, current)) begin
      return current;
    end
    generator_misses++;
    for (int step = 1; step < 2 * MAX_FIELD; step++) begin
      if (total_bits - step >= 11 && make_net(previous, total_bits - step, current)) begin
        return current;
      end
      if (total_bits + step <= 44 && make_net(previous, total_bits + step, current)) begin
        return current;
      end
    end
    return previous;
  endfunction

  // Net whose two fields are each shortest to longest bits long
  function automatic net_counters_t make_net_fields(net_counters_t previous, int shortest, int longest);
    logic [15:0] value_a;
    logic [15:0] value_b;
    repeat (8) begin
      if (make_field(previous[15:0], random_between(shortest, longest), value_a)
          && make_field(previous[31:16], random_between(shortest, longest), value_b)) begin
        return {value_b, value_a};
      end
    end
    generator_misses++;
    for (int length_a = longest; length_a >= shortest; length_a--) begin
      for (int length_b = longest; length_b >= shortest; length_b--) begin
        if (make_field(previous[15:0], length_a, value_a) && make_field(previous[31:16], length_b, value_b)) begin
          return {value_b, value_a};
        end
      end
    end
    return make_net_near(previous, 10 + shortest + longest);
  endfunction

  // Generators
  function automatic counter_window make_zero_window(counter_window previous);
    return previous.copy();
  endfunction

  function automatic counter_window make_incompressible_window(counter_window previous);
    counter_window result;
    result = new();
    foreach (result.net[i]) begin
      result.net[i] = make_net_near(previous.net[i], 44);
    end
    return result;
  endfunction

  function automatic counter_window make_exact_window(counter_window previous, int bits_per_net);
    counter_window result;
    result = new();
    foreach (result.net[i]) begin
      result.net[i] = make_net_near(previous.net[i], bits_per_net);
    end
    return result;
  endfunction

  // Clusters of active nets between runs of zero nets. A cluster starts while the window is below
  // its target, so the average lands within about a third of a bit of it.
  function automatic counter_window make_clustered_window(counter_window previous, real bits_per_net);
    counter_window result;
    int shortest;
    int bits;
    int run;
    int segment;
    bit active;
    int record;
    result = previous.copy();
    shortest = int'(2.0 * bits_per_net) - 40;
    if (shortest < 11) begin
      shortest = 11;
    end
    if (shortest > 44) begin
      shortest = 44;
    end
    bits = 0;
    run = 0;
    segment = 0;
    active = 1'b0;
    for (int i = 0; i < NETS; i++) begin
      if (segment == 0) begin
        active = real'(bits) < bits_per_net * real'(i);
        segment = active ? random_between(1, 16) : random_between(1, 64);
      end
      segment--;
      if (active) begin
        result.net[i] = make_net_near(previous.net[i], random_between(shortest, 44));
      end
      record = net_bits(previous.net[i], result.net[i]);
      if (record == 0) begin
        run++;
      end else begin
        if (run != 0) begin
          bits += RUN_BITS;
        end
        run = 0;
        bits += record;
      end
    end
    return result;
  endfunction

  // Header fields
  function automatic int header_slice(logic [127:0] header);
    return int'(header[17:16]);
  endfunction

  function automatic bit header_restart(logic [127:0] header);
    return header[18];
  endfunction

  function automatic bit header_zero_ref(logic [127:0] header);
    return header[19];
  endfunction

  function automatic int header_eow_count(logic [127:0] header);
    return int'(header[22:20]);
  endfunction

  function automatic int header_window(logic [127:0] header);
    return int'(header[39:24]);
  endfunction

  // Marker, slice and zero bits of a header, "" when they are right
  function automatic string header_format_error(logic [127:0] header, int slice);
    if (header[15:0] != HEADER_MARKER) begin
      return $sformatf("header marker is %h", header[15:0]);
    end
    if (header_slice(header) != slice) begin
      return $sformatf("header names slice %0d in a word of slice %0d", header_slice(header), slice);
    end
    if (header[127:40] != '0 || header[23] != 1'b0) begin
      return $sformatf("header has bits set outside its fields: %h", header);
    end
    return "";
  endfunction

  // Decoded window
  class decoded_window;
    net_counters_t net [NETS];
    int end_word [NETS];
    int number;
    bit zero_ref;
    int bits;
    int last_word;
  endclass

  // Record stream parser
  // Words are pushed in order with their flags. Records are decoded as soon as they are complete, a
  // window is handed out in done at its end code, and every fault found goes to errors.
  class record_parser;
    string name;
    string errors [$];
    decoded_window done [$];
    int words;
    int restarts;
    int last_eow_count;
    int discarded_bits;
    bit discarded_nonzero;
    int aborted_nets;
    bit started;
    bit padding;

    logic [255:0] buffer;
    int buffer_bits;
    longint stream_bit;
    net_counters_t reference [NETS];
    decoded_window current;
    int net_index;
    int window;
    bit run_pending;
    bit stuck;
    int window_bits_so_far;

    logic [127:0] held_header;
    bit header_held;

    function new(string name);
      this.name = name;
      words = 0;
      restarts = 0;
      last_eow_count = 0;
      discarded_bits = 0;
      discarded_nonzero = 1'b0;
      aborted_nets = 0;
      started = 1'b0;
      padding = 1'b0;
      buffer = '0;
      buffer_bits = 0;
      stream_bit = 0;
      foreach (reference[i]) begin
        reference[i] = '0;
      end
      current = new();
      net_index = 0;
      window = 0;
      run_pending = 1'b0;
      stuck = 1'b0;
      window_bits_so_far = 0;
      header_held = 1'b0;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("%s word %0d: %s", name, words - 1, text));
      stuck = 1'b1;
    endfunction

    // Number of the window in progress at the next word's bit 0
    function int window_number();
      return window;
    endfunction

    function void set_window_number(int number);
      window = number & 16'hffff;
    endfunction

    function int nets_decoded();
      return net_index;
    endfunction

    function int pending_bits();
      return buffer_bits;
    endfunction

    // Bits after the last end code are all zero (padding) or there are none
    function bit clean_end();
      logic [255:0] mask;
      mask = (buffer_bits >= 256) ? '1 : ((256'd1 << buffer_bits) - 256'd1);
      return net_index == 0 && !run_pending && (buffer & mask) == '0 && !stuck;
    endfunction

    function logic [63:0] take(int bits);
      logic [63:0] value;
      value = buffer[63:0];
      buffer = buffer >> bits;
      buffer_bits -= bits;
      stream_bit += bits;
      window_bits_so_far += bits;
      if (bits < 64) begin
        value = value & ((64'd1 << bits) - 64'd1);
      end
      return value;
    endfunction

    function int end_word_of(int bits);
      return int'((stream_bit + bits - 1) / WORD_BITS);
    endfunction

    function void commit_window(int word);
      current.number = window;
      current.bits = window_bits_so_far;
      current.last_word = word;
      done.push_back(current);
      reference = current.net;
      current = new();
      current.zero_ref = 1'b0;
      net_index = 0;
      run_pending = 1'b0;
      window_bits_so_far = 0;
      window = (window + 1) & 16'hffff;
    endfunction

    function void parse(int word);
      logic [63:0] head;
      int code;
      int length_a;
      int length_b;
      int run;
      int record;
      int last;
      int unsigned value_a;
      int unsigned value_b;
      int counter_a;
      int counter_b;
      while (!padding && !stuck && buffer_bits >= 5) begin
        head = buffer[63:0];
        code = int'(head[4:0]);
        if (code == CODE_EOW) begin
          if (net_index != NETS) begin
            error($sformatf("end code after %0d nets of window %0d", net_index, window));
            return;
          end
          last = end_word_of(EOW_BITS);
          void'(take(EOW_BITS));
          if (last == word) begin
            last_eow_count++;
          end
          commit_window(last);
        end else if (code == CODE_RUN) begin
          if (buffer_bits < RUN_BITS) begin
            return;
          end
          run = int'(head[15:5]) + 1;
          if (run_pending) begin
            error($sformatf("two run records in a row at net %0d", net_index));
            return;
          end
          if (net_index + run > NETS) begin
            error($sformatf("run of %0d nets from net %0d crosses the window end", run, net_index));
            return;
          end
          last = end_word_of(RUN_BITS);
          void'(take(RUN_BITS));
          for (int i = 0; i < run; i++) begin
            current.net[net_index] = reference[net_index];
            current.end_word[net_index] = last;
            net_index++;
          end
          run_pending = 1'b1;
        end else if (code <= MAX_FIELD) begin
          length_a = code;
          if (buffer_bits < 10 + length_a) begin
            return;
          end
          length_b = int'((head >> (5 + length_a)) & 64'h1f);
          if (length_a == 0 && length_b == 0) begin
            // A zero net never has a record, so ten zero bits can only be flush padding.
            padding = 1'b1;
            if (buffer != '0) begin
              error($sformatf("zero net record at net %0d of window %0d, followed by nonzero bits", net_index, window));
            end
            return;
          end
          if (length_b > MAX_FIELD) begin
            error($sformatf("field length %0d at net %0d of window %0d", length_b, net_index, window));
            return;
          end
          record = 10 + length_a + length_b;
          if (buffer_bits < record) begin
            return;
          end
          if (net_index >= NETS) begin
            error($sformatf("net record after net %0d of window %0d", NETS - 1, window));
            return;
          end
          value_a = int'((head >> 5) & ((64'd1 << length_a) - 64'd1));
          value_b = int'((head >> (10 + length_a)) & ((64'd1 << length_b) - 64'd1));
          if (significant_bits(value_a) != length_a || significant_bits(value_b) != length_b) begin
            error($sformatf("net %0d of window %0d: values %0d and %0d are not %0d and %0d bits long", net_index, window, value_a, value_b, length_a, length_b));
            return;
          end
          counter_a = int'(reference[net_index][15:0]) + delta_of_zigzag(value_a);
          counter_b = int'(reference[net_index][31:16]) + delta_of_zigzag(value_b);
          if (counter_a < 0 || counter_a > 65535 || counter_b < 0 || counter_b > 65535) begin
            error($sformatf("net %0d of window %0d decodes out of range (%0d, %0d)", net_index, window, counter_a, counter_b));
            return;
          end
          last = end_word_of(record);
          void'(take(record));
          current.net[net_index] = {counter_b[15:0], counter_a[15:0]};
          current.end_word[net_index] = last;
          net_index++;
          run_pending = 1'b0;
        end else begin
          error($sformatf("code %0d at net %0d of window %0d", code, net_index, window));
          return;
        end
      end
    endfunction

    // Word with its flags, as the slice presents it
    function void push_word(logic [127:0] data, int eow_count, bit restart, bit zero_ref);
      int word;
      word = words;
      words++;
      last_eow_count = 0;
      if (restart) begin
        discarded_bits = buffer_bits;
        discarded_nonzero = !clean_end();
        aborted_nets = net_index;
        buffer = '0;
        buffer_bits = 0;
        stream_bit = longint'(word) * WORD_BITS;
        net_index = 0;
        run_pending = 1'b0;
        padding = 1'b0;
        stuck = 1'b0;
        window_bits_so_far = 0;
        current = new();
        current.zero_ref = zero_ref;
        if (zero_ref) begin
          foreach (reference[i]) begin
            reference[i] = '0;
          end
        end
        restarts++;
        started = 1'b1;
      end else if (!started) begin
        error("first word has no restart");
        return;
      end else if (padding) begin
        error($sformatf("zero net record at net %0d of window %0d, and no restart follows", net_index, window));
        return;
      end
      if (stuck) begin
        return;
      end
      buffer = buffer | ({128'd0, data} << buffer_bits);
      buffer_bits += WORD_BITS;
      parse(word);
      if (!stuck && last_eow_count != eow_count) begin
        error($sformatf("eow_count is %0d, the word ends %0d windows", eow_count, last_eow_count));
      end
    endfunction

    // Header, as the top's output carries it before a word of its slice. restart_window is the
    // number that a restart header must give, or -1 to take it from the header.
    function void push_header(logic [127:0] header, int slice, int restart_window);
      string text;
      text = header_format_error(header, slice);
      if (text != "") begin
        errors.push_back($sformatf("%s before word %0d: %s", name, words, text));
        return;
      end
      if (header_held) begin
        errors.push_back($sformatf("%s before word %0d: two headers with no word between them", name, words));
      end
      if (!header_restart(header) && header_eow_count(header) == 0) begin
        errors.push_back($sformatf("%s before word %0d: header with neither restart nor end codes", name, words));
      end
      if (header_restart(header)) begin
        if (restart_window >= 0 && header_window(header) != (restart_window & 16'hffff)) begin
          errors.push_back($sformatf("%s before word %0d: restart header gives window %0d, expected %0d", name, words, header_window(header), restart_window));
        end
      end else if (header_window(header) != window) begin
        errors.push_back($sformatf("%s before word %0d: header gives window %0d, the stream is in window %0d", name, words, header_window(header), window));
      end
      held_header = header;
      header_held = 1'b1;
    endfunction

    // Record word, as the top's output carries it: the flags come from a header just before it
    function void push_stream_word(logic [127:0] data);
      logic [127:0] header;
      header = header_held ? held_header : '0;
      header_held = 1'b0;
      if (header_restart(header)) begin
        window = header_window(header);
      end
      push_word(data, header_eow_count(header), header_restart(header), header_zero_ref(header));
    endfunction
  endclass

endpackage
