module rdu_tb;

  localparam int CHANNELS       = 3;
  localparam int CHANNEL_W      = 2;
  localparam int SCAN_CHAINS    = 17;
  localparam int DEPTH          = 8192;          // products per channel and run
  localparam int FILE_WORDS     = 20000;
  localparam int DRAIN_LIMIT    = 133;
  localparam int CARRY_DRAIN    = 68;            // reference model, split row with a one-product carry
  localparam int PROGRESS_LIMIT = 3000;          // cycles without a transfer while work waits
  localparam int CYCLE_LIMIT    = 40000;
  localparam int REG_ACK_LIMIT  = 20;            // reg_clk cycles
  localparam int RELEASE_PHASES = 200;           // core reset releases, 0.1 ns apart
  localparam int RELEASE_READS  = 7;             // BUSY reads around each release
  localparam int RESET_OFFSETS  = 19;            // rst_n releases, 1.2 to 3.0 ns after reg_rst_n
  localparam int NEVER          = 1 << 30;
  localparam int POOL           = 1 << 16;       // random words drawn at time 0

  localparam logic [31:0] ID_VALUE  = 32'h5244_0103;
  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;

  localparam logic [3:0] ADDR_ID       = 4'h0;
  localparam logic [3:0] ADDR_ENABLE   = 4'h1;
  localparam logic [3:0] ADDR_BUSY     = 4'h2;
  localparam logic [3:0] ADDR_INVALID  = 4'h3;
  localparam logic [3:0] ADDR_OVERFLOW = 4'h4;

  localparam byte PENDING = 0;                   // row states
  localparam byte DONE    = 1;
  localparam byte CUT     = 2;
  localparam byte CUT_OUT = 3;

  // DUT PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   reg_clk;
  logic                   reg_rst_n;
  logic [CHANNELS-1:0]    prod_valid;
  logic [CHANNELS-1:0]    prod_ready;
  logic [CHANNELS*64-1:0] prod_value;
  logic [CHANNELS*16-1:0] prod_row;
  logic [CHANNELS-1:0]    prod_last;
  logic                   res_valid;
  logic                   res_ready;
  logic [63:0]            res_value;
  logic [15:0]            res_row;
  logic [CHANNEL_W-1:0]   res_channel;
  logic                   reg_req;
  logic                   reg_ack;
  logic                   reg_write;
  logic [3:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rdu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .prod_valid  (prod_valid),
    .prod_ready  (prod_ready),
    .prod_value  (prod_value),
    .prod_row    (prod_row),
    .prod_last   (prod_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_value   (res_value),
    .res_row     (res_row),
    .res_channel (res_channel),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string       test;
  real         period_ns;
  int          period_ps;
  int          high_ps;
  int          low_ps;
  logic [63:0] random_state;
  logic [63:0] pool [POOL];
  int          pool_index;
  int          runtime_zero;                     // keeps Verilator from unrolling inlined loops

  int  cycle;                                    // number of the coming clk edge
  bit  engine_on;
  bit  checking;
  bit  noise;
  int  time_base;                                // edge number of the case's cycle 0
  bit  arm_case;
  int  idle_cycles;
  logic [CHANNELS-1:0] ready_now;                // prod_ready at the coming edge

  // product queues, one per channel
  logic [63:0] queue_value    [CHANNELS][DEPTH];
  logic [15:0] queue_row      [CHANNELS][DEPTH];
  logic        queue_last     [CHANNELS][DEPTH];
  int          queue_key      [CHANNELS][DEPTH];
  int          queue_earliest [CHANNELS][DEPTH];
  int          queue_taken    [CHANNELS][DEPTH];
  int          head           [CHANNELS];
  int          tail           [CHANNELS];
  bit          row_open       [CHANNELS];
  int          next_row       [CHANNELS];

  // expected sums by {channel, row}
  logic [63:0] row_value [int];
  int          row_length [int];
  int          row_taken [int];
  byte         row_status [int];
  int          row_end_cycle [int];
  int          row_sum_cycle [int];
  int          pending_rows;
  int          sums_taken;
  int          last_sum_cycle;
  int          burst_keys [$];

  // result port
  int          window_start [$];
  int          window_end [$];
  bit          held;                             // a sum was offered and not taken
  logic [63:0] held_value;
  logic [15:0] held_row;
  logic [CHANNEL_W-1:0] held_channel;

  // port expectations set by the sequences
  int                  quiet_from;
  int                  quiet_until;
  logic [CHANNELS-1:0] ready_high_mask;
  logic [CHANNELS-1:0] ready_low_mask;
  bit                  cut_closed;
  bit                  reset_window;
  logic [CHANNELS-1:0] ready_seen;
  int                  first_ready_cycle [CHANNELS];
  int                  first_taken_cycle [CHANNELS];

  // register port monitor
  bit reg_checking;
  bit req_at_edge;
  bit ack_before;

  // CHECKS
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d)", test, message, cycle);
    $fatal(1, "%s", message);
  endtask

  function automatic real edge_ns(input int edge_number);
    return (real'(low_ps) + real'(edge_number) * real'(period_ps)) / 1000.0;
  endfunction

  // RANDOM VALUES
  // A private xorshift keeps the stimulus identical in every simulator, since gate-level runs reseed
  // $urandom. Its words are drawn once into a pool, because Verilator inlines every call.
  task automatic fill_pool();
    for (int index = 0; index < POOL; index++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      pool[index] = random_state;
    end
    pool_index = 0;
  endtask

  function automatic logic [63:0] next_random();
    pool_index = (pool_index + 1) % POOL;
    return pool[pool_index];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  // Integers times small powers of two add exactly in any order, so the bench can sum them itself.
  function automatic real random_term();
    int magnitude;
    int scale;
    magnitude = random_below(1023) + 1;
    scale = random_below(9) - 4;
    if (random_below(2) == 1)
      magnitude = -magnitude;
    return real'(magnitude) * (2.0 ** scale);
  endfunction

  // ROWS AND PRODUCTS
  function automatic int row_key(input int channel, input int row);
    return (channel << 16) | (row % 65536);
  endfunction

  task automatic add_row(input int key, input logic [63:0] value, input int length);
    if (row_status.exists(key))
      fail($sformatf("row key 0x%06x used twice in one run", key));
    row_value[key] = value;
    row_length[key] = length;
    row_taken[key] = 0;
    row_status[key] = PENDING;
    row_end_cycle[key] = NEVER;
    row_sum_cycle[key] = NEVER;
    pending_rows++;
  endtask

  task automatic push_product(input int channel, input int key, input int earliest, input logic [15:0] row,
                              input logic last, input logic [63:0] value);
    if (tail[channel] >= DEPTH)
      fail("product queue overflow in the bench");
    queue_value[channel][tail[channel]] = value;
    queue_row[channel][tail[channel]] = row;
    queue_last[channel][tail[channel]] = last;
    queue_key[channel][tail[channel]] = key;
    queue_earliest[channel][tail[channel]] = earliest;
    queue_taken[channel][tail[channel]] = NEVER;
    tail[channel]++;
  endtask

  // earliest is an absolute edge number
  task automatic push_row(input int channel, input int length, input int earliest, output int key);
    int  row;
    real total;
    real term;
    row = next_row[channel];
    next_row[channel] = (row + 1) % 65536;
    key = row_key(channel, row);
    total = 0.0;
    for (int position = 0; position < length + runtime_zero; position++) begin
      term = random_term();
      total = total + term;
      push_product(channel, key, earliest - time_base, 16'(row), position == length - 1, $realtobits(term));
    end
    add_row(key, $realtobits(total), length);
  endtask

  task automatic push_pair(input int channel, input logic [63:0] first, input logic [63:0] second,
                           input int length, input logic [63:0] sum, input int earliest);
    int row;
    int key;
    row = next_row[channel];
    next_row[channel] = (row + 1) % 65536;
    key = row_key(channel, row);
    push_product(channel, key, earliest - time_base, 16'(row), length == 1, first);
    if (length == 2)
      push_product(channel, key, earliest - time_base, 16'(row), 1'b1, second);
    add_row(key, sum, length);
  endtask

  task automatic push_rows(input int channel, input int count, input int shortest, input int longest,
                           input int earliest);
    int key;
    for (int index = 0; index < count + runtime_zero; index++)
      push_row(channel, shortest + random_below(longest - shortest + 1), earliest, key);
  endtask

  function automatic bit queues_empty();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (head[channel] != tail[channel])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit in_window(input int relative);
    foreach (window_start[index])
      if (relative >= window_start[index] && relative < window_end[index])
        return 1'b1;
    return 1'b0;
  endfunction

  // RESULT CHECK
  task automatic take_result();
    int key;
    key = row_key(int'(res_channel), int'(res_row));
    if (int'(res_channel) >= CHANNELS)
      fail($sformatf("res_channel %0d out of range", res_channel));
    if (!row_status.exists(key))
      fail($sformatf("unexpected sum channel %0d row 0x%04x value %016x", res_channel, res_row, res_value));
    case (row_status[key])
      DONE, CUT_OUT:
        fail($sformatf("second sum for channel %0d row 0x%04x", res_channel, res_row));
      CUT: begin
        if (cut_closed)
          fail($sformatf("sum of channel %0d row 0x%04x, cut by the core reset, left after the release",
                         res_channel, res_row));
        row_status[key] = CUT_OUT;
      end
      default: begin
        if (row_taken[key] != row_length[key])
          fail($sformatf("sum of channel %0d row 0x%04x left after %0d of its %0d products", res_channel,
                         res_row, row_taken[key], row_length[key]));
        if (res_value !== row_value[key])
          fail($sformatf("channel %0d row 0x%04x sum %016x, expected %016x", res_channel, res_row, res_value,
                         row_value[key]));
        row_status[key] = DONE;
        row_sum_cycle[key] = cycle;
        pending_rows--;
        sums_taken++;
        last_sum_cycle = cycle;
      end
    endcase
  endtask

  // CYCLE ENGINE
  // Inputs change and outputs are sampled at the falling edge, so every transfer is known before the
  // rising edge that makes it, also on a netlist with gated clocks and no delays.
  always @(negedge clk) begin
    if (engine_on) begin
      bit progress;
      cycle++;
      progress = 1'b0;
      ready_now = prod_ready;

      if (arm_case && prod_ready == '1) begin
        time_base = cycle;
        arm_case = 1'b0;
      end

      // port expectations
      if (cycle >= quiet_from && cycle <= quiet_until && (prod_ready != '0 || res_valid))
        fail($sformatf("prod_ready %b res_valid %b while the core is in reset", prod_ready, res_valid));
      if ((prod_ready & ready_high_mask) != ready_high_mask)
        fail($sformatf("prod_ready %b fell, expected high on %b", prod_ready, ready_high_mask));
      if ((prod_ready & ready_low_mask) != '0)
        fail($sformatf("prod_ready %b high on a disabled channel (%b)", prod_ready, ready_low_mask));
      for (int channel = 0; channel < CHANNELS; channel++)
        if (prod_ready[channel] && !ready_seen[channel]) begin
          ready_seen[channel] = 1'b1;
          first_ready_cycle[channel] = cycle;
        end

      // results
      if (checking && !reset_window && held) begin
        if (!res_valid)
          fail("res_valid fell before the sum was taken");
        if (res_value !== held_value || res_row !== held_row || res_channel !== held_channel)
          fail("result changed before it was taken");
      end
      res_ready = !in_window(cycle - time_base);
      held = 1'b0;
      if (checking && res_valid) begin
        if (res_ready) begin
          take_result();
          progress = 1'b1;
        end else begin
          held = 1'b1;
          held_value = res_value;
          held_row = res_row;
          held_channel = res_channel;
        end
      end

      // products
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int index;
        index = head[channel];
        if (index < tail[channel] && queue_earliest[channel][index] + time_base <= cycle) begin
          prod_valid[channel] = 1'b1;
          prod_value[64*channel +: 64] = queue_value[channel][index];
          prod_last[channel] = queue_last[channel][index];
          if (row_open[channel] && noise)
            prod_row[16*channel +: 16] = 16'(next_random());
          else
            prod_row[16*channel +: 16] = queue_row[channel][index];
          if (prod_ready[channel]) begin
            int key;
            key = queue_key[channel][index];
            queue_taken[channel][index] = cycle;
            if (row_taken.exists(key))
              row_taken[key]++;
            if (queue_last[channel][index] && row_end_cycle.exists(key))
              row_end_cycle[key] = cycle;
            if (first_taken_cycle[channel] == NEVER)
              first_taken_cycle[channel] = cycle;
            row_open[channel] = !queue_last[channel][index];
            head[channel]++;
            progress = 1'b1;
          end
        end else begin
          prod_valid[channel] = 1'b0;
          if (noise) begin
            prod_value[64*channel +: 64] = next_random();
            prod_row[16*channel +: 16] = 16'(next_random());
            prod_last[channel] = next_random() >= 64'h8000_0000_0000_0000;
          end
        end
      end

      // watchdogs
      if (!progress && (prod_valid != '0 || pending_rows > 0))
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles > PROGRESS_LIMIT)
        fail($sformatf("no transfer for %0d cycles with %0d sums outstanding", idle_cycles, pending_rows));
      if (cycle > CYCLE_LIMIT)
        fail("cycle limit reached");
    end
  end

  // REGISTER PORT MONITOR
  always @(posedge reg_clk)
    req_at_edge = reg_req;

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      if (reg_ack && ack_before)
        fail("reg_ack high for two cycles");
      if (reg_ack && !req_at_edge)
        fail("reg_ack without a request");
      if (!reg_ack && reg_rdata !== '0)
        fail($sformatf("reg_rdata %08x while reg_ack is low", reg_rdata));
    end
    ack_before = reg_ack;
  end

  // REGISTER AGENT
  // One process makes every access, so the handshake is built once.
  int          reg_requests;
  int          reg_served;
  bit          reg_command_write;
  logic [3:0]  reg_command_address;
  logic [31:0] reg_command_data;
  logic [31:0] reg_result;

  initial begin
    int waited;
    reg_requests = 0;
    reg_served = 0;
    forever begin
      wait (reg_requests != reg_served);
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = reg_command_write;
      reg_addr = reg_command_address;
      reg_wdata = reg_command_data;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_ACK_LIMIT)
          fail($sformatf("no reg_ack for address %0d", reg_command_address));
      end while (!reg_ack);
      reg_result = reg_rdata;
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = 4'(pool[reg_served % POOL]);
      reg_wdata = 32'(pool[reg_served % POOL]);
      reg_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_requests++;
    wait (reg_served == reg_requests);
    read_data = reg_result;
  endtask

  task automatic reg_write_word(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [3:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %08x, expected %08x", what, data, expected));
  endtask

  // Flags and busy cross from clk, so a changed value may take a few reads to appear.
  task automatic reg_poll(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 8 + runtime_zero; attempt++) begin
      reg_read_word(address, data);
      if (data === expected)
        return;
    end
    fail($sformatf("%s reads %08x, expected %08x", what, data, expected));
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input string what);
    int start;
    start = cycle;
    while (!queues_empty() || pending_rows > 0) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail($sformatf("%s did not drain", what));
    end
  endtask

  task automatic wait_taken(input int channel, input int count);
    int start;
    start = cycle;
    while (head[channel] < count) begin
      @(posedge clk);
      if (cycle - start > 5000)
        fail($sformatf("channel %0d took no more products", channel));
    end
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    checking = 1'b1;
    reg_checking = 1'b1;
    @(posedge reg_clk);
    #3ns;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_all_ready();
    int start;
    start = cycle;
    while (ready_now != '1) begin
      @(posedge clk);
      if (cycle - start > 100)
        fail("prod_ready did not rise after reset");
    end
  endtask

  // Products of the burst are offered back to back on one channel, with the others quiet and
  // res_ready high, and the drain runs from the edge taking the last product to the edge taking the
  // last sum.
  task automatic drain_burst(input int channel, input int rows);
    int key;
    int last_product;
    int last_sum;
    int drain;
    int start;
    wait_drained("traffic before the burst");
    window_start.delete();
    window_end.delete();
    burst_keys.delete();
    start = cycle + 4;
    for (int index = 0; index < rows + runtime_zero; index++) begin
      push_row(channel, 1 + random_below(17), start, key);
      burst_keys.push_back(key);
    end
    wait_drained("final burst");
    last_product = 0;
    last_sum = 0;
    foreach (burst_keys[index]) begin
      key = burst_keys[index];
      if (row_end_cycle[key] > last_product)
        last_product = row_end_cycle[key];
      if (row_sum_cycle[key] > last_sum)
        last_sum = row_sum_cycle[key];
    end
    drain = last_sum - last_product;
    if (drain > DRAIN_LIMIT)
      fail($sformatf("drain of %0d cycles exceeds %0d", drain, DRAIN_LIMIT));
    $display("FIGURE drain_cycles %0d", drain);
  endtask

  // MODEL CASES
  logic [127:0] file_words [FILE_WORDS];

  task automatic read_words(input string path, input bit may_be_empty);
    for (int index = 0; index < FILE_WORDS; index++)
      file_words[index] = '1;
    $readmemh(path, file_words);
    if (file_words[0] === '1)
      fail($sformatf("%s is missing", path));
    if (file_words[0][31:0] >= FILE_WORDS || (file_words[0][31:0] == 0 && !may_be_empty))
      fail($sformatf("%s holds %0d entries", path, file_words[0][31:0]));
  endtask

  // Products are loaded before cycle 0 is known, so their cycles stay relative to time_base.
  task automatic load_case(input string name, output logic [CHANNELS-1:0] invalid,
                           output logic [CHANNELS-1:0] overflow, output int model_drain);
    int count;
    int key;
    int lengths [int];
    logic [127:0] word;

    read_words({"tests/cases/", name, ".prod.hex"}, 1'b0);
    count = file_words[0][31:0];
    time_base = NEVER;
    for (int index = 1; index <= count; index++) begin
      int channel;
      word = file_words[index];
      channel = int'(word[95:88]);
      if (channel >= CHANNELS)
        fail($sformatf("product %0d of %s names channel %0d", index, name, channel));
      key = row_key(channel, int'(word[79:64]));
      push_product(channel, key, int'(word[127:96]), word[79:64], word[80], word[63:0]);
      if (!lengths.exists(key))
        lengths[key] = 0;
      lengths[key] = lengths[key] + 1;
    end

    read_words({"tests/cases/", name, ".expect.hex"}, 1'b0);
    count = file_words[0][31:0];
    invalid = file_words[0][32 +: CHANNELS];
    overflow = file_words[0][40 +: CHANNELS];
    model_drain = int'(file_words[0][63:48]);
    for (int index = 1; index <= count; index++) begin
      word = file_words[index];
      key = row_key(int'(word[95:88]), int'(word[79:64]));
      if (!lengths.exists(key))
        fail($sformatf("%s expects a sum for key 0x%06x, which has no products", name, key));
      add_row(key, word[63:0], lengths[key]);
    end
    if (lengths.num() != count)
      fail($sformatf("%s has %0d rows and %0d sums", name, lengths.num(), count));

    read_words({"tests/cases/", name, ".ready.hex"}, 1'b1);
    count = file_words[0][31:0];
    for (int index = 1; index <= count; index++) begin
      window_start.push_back(int'(file_words[index][63:32]));
      window_end.push_back(int'(file_words[index][31:0]));
    end
  endtask

  task automatic check_flags(input logic [CHANNELS-1:0] invalid, input logic [CHANNELS-1:0] overflow);
    reg_poll(ADDR_INVALID, 32'(invalid), "INVALID");
    reg_poll(ADDR_OVERFLOW, 32'(overflow), "OVERFLOW");
  endtask

  // The lowest channel's accepted products per 1000 cycles, over the cycles in which every channel still
  // had a product to offer, truncated to one decimal.
  task automatic report_throughput();
    int window;
    int lowest;
    int tenths;
    window = NEVER;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (queue_taken[channel][tail[channel] - 1] - time_base < window)
        window = queue_taken[channel][tail[channel] - 1] - time_base;
    lowest = NEVER;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int accepted;
      accepted = 0;
      for (int index = 0; index < tail[channel]; index++)
        if (queue_taken[channel][index] - time_base <= window)
          accepted++;
      if (accepted < lowest)
        lowest = accepted;
    end
    tenths = int'((longint'(lowest) * 10000) / longint'(window + 1));
    $display("FIGURE accepted_per_kcycle %0d.%0d", tenths / 10, tenths % 10);
    $display("FIGURE sustained_start_ns %0.3f", edge_ns(time_base));
    $display("FIGURE sustained_end_ns %0.3f", edge_ns(time_base + window + 1));
  endtask

  task automatic run_case(input string name);
    logic [CHANNELS-1:0] invalid;
    logic [CHANNELS-1:0] overflow;
    int                  model_drain;
    int                  used;

    load_case(name, invalid, overflow, model_drain);
    arm_case = 1'b1;
    wait_drained(name);
    $display("%s: %0d sums checked, last at cycle %0d", name, sums_taken, last_sum_cycle - time_base);

    used = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (tail[channel] > 0)
        used++;
    if (used == 1) begin
      int last_product;
      last_product = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (tail[channel] > 0)
          last_product = queue_taken[channel][tail[channel] - 1];
      $display("model drain %0d cycles, measured %0d", model_drain, last_sum_cycle - last_product);
      if (last_sum_cycle - last_product > DRAIN_LIMIT)
        fail($sformatf("drain of %0d cycles exceeds %0d", last_sum_cycle - last_product, DRAIN_LIMIT));
      $display("FIGURE drain_cycles %0d", last_sum_cycle - last_product);
    end

    if (name == "workload")
      report_throughput();
    check_flags(invalid, overflow);
  endtask

  // PAIR SPLIT WITH A ONE-PRODUCT CARRY
  // Seven rows of 8 and a row of 7 fill entries 0 to 62, and a row of 2 puts one product in entry 63 and
  // one in the other buffer. The first buffer's drain ends on the carry load, the flush follows at once,
  // and the reference model sums the split row 68 cycles after its last product. Each channel runs alone,
  // so the merge adds no wait.
  task automatic carry_drain();
    int key;
    int drain;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      wait_drained("traffic before the split row");
      for (int row = 0; row < 7 + runtime_zero; row++)
        push_row(channel, 8, cycle + 150, key);
      push_row(channel, 7, cycle + 150, key);
      push_row(channel, 2, cycle + 150, key);
      wait_drained($sformatf("split row with a one-product carry on channel %0d", channel));
      drain = row_sum_cycle[key] - row_end_cycle[key];
      if (drain != CARRY_DRAIN)
        fail($sformatf("split row with a one-product carry on channel %0d summed after %0d cycles, model %0d",
                       channel, drain, CARRY_DRAIN));
    end
  endtask

  // FLUSH WITH SUMS IN THE QUEUE
  // A one-product row, a row of 17 from entry 1 and two rows of 3 with gaps keep the fill buffer's write
  // port busy while the long row's last sums arrive, so they wait in the write-back queue. The gap that
  // follows flushes the buffer, and the drain's first step loads entry 1 while its sum is still queued
  // behind four others.
  task automatic queued_flush();
    int  times [24];
    int  lengths [4];
    int  start;
    int  index;
    int  row;
    int  key;
    real total;
    real term;
    times = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 21, 23, 25, 26};
    lengths = '{1, 17, 3, 3};
    wait_drained("traffic before the queued flush");
    start = cycle + 20;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      index = 0;
      foreach (lengths[step]) begin
        row = next_row[channel];
        next_row[channel] = (row + 1) % 65536;
        key = row_key(channel, row);
        total = 0.0;
        for (int position = 0; position < lengths[step] + runtime_zero; position++) begin
          term = random_term();
          total = total + term;
          push_product(channel, key, start + times[index] - time_base, 16'(row), position == lengths[step] - 1,
                       $realtobits(term));
          index++;
        end
        add_row(key, $realtobits(total), lengths[step]);
      end
    end
    wait_drained("rows flushed with sums in the queue");
  endtask

  // WORKLOAD IDLE TAIL
  task automatic idle_tail();
    int start;
    start = last_sum_cycle + 100;
    while (cycle < start + 1500)
      @(posedge clk);
    reg_expect(ADDR_BUSY, 32'h0, "BUSY in the idle tail");
    $display("FIGURE idle_start_ns %0.3f", edge_ns(start));
    $display("FIGURE idle_end_ns %0.3f", edge_ns(start + 1500));
  endtask

  // SHORT CORE RESETS
  // Every pulse of rst_n spans one or two clk edges, which gives a synchronized reset of one or two
  // cycles. It lands while sums of the long row are still in the adder and the write-back queue, and
  // none of that work may reach the rows sent after the reset. A one-product row is offered in the
  // first cycle after each release and must come out exact.
  task automatic short_resets();
    int first_index [CHANNELS];
    int first_edge;
    int released;
    int key;
    int checked;
    int unsent [$];

    checked = sums_taken;
    for (int offset = 8; offset < 40 + runtime_zero; offset++)
      for (int width = 1; width <= 2 + runtime_zero; width++) begin

        // fresh block
        @(posedge clk);
        #(high_ps * 0.6ps);
        rst_n = 1'b0;
        wait_cycles(4);
        #(high_ps * 0.3ps);
        rst_n = 1'b1;
        wait_cycles(1);
        wait_all_ready();

        // long row, then one-product rows at once
        for (int channel = 0; channel < CHANNELS; channel++) begin
          first_index[channel] = tail[channel];
          push_row(channel, 24, cycle + 2, key);
          for (int row = 0; row < 16 + runtime_zero; row++)
            push_row(channel, 1, cycle + 2, key);
        end
        while (head[0] <= first_index[0])
          @(posedge clk);
        first_edge = queue_taken[0][first_index[0]];
        for (int channel = 1; channel < CHANNELS; channel++)
          if (queue_taken[channel][first_index[channel]] != first_edge)
            fail($sformatf("channel %0d took its long row late", channel));

        // pulse between edges
        while (cycle < first_edge + offset - 1)
          @(posedge clk);
        #(high_ps * 0.6ps);
        rst_n = 1'b0;
        reset_window = 1'b1;
        repeat (width) @(posedge clk);
        #(high_ps * 0.3ps);
        rst_n = 1'b1;
        released = cycle;
        while (ready_now != '0) begin
          @(posedge clk);
          if (cycle - released > 5)
            fail($sformatf("prod_ready %b stayed high through a short core reset", ready_now));
        end

        // drop the rows the reset cut
        unsent.delete();
        foreach (row_status[row])
          if (row_status[row] == PENDING) begin
            pending_rows--;
            if (row_taken[row] > 0)
              row_status[row] = CUT;
            else
              unsent.push_back(row);
          end
        foreach (unsent[index])
          row_status.delete(unsent[index]);
        ready_seen = '0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          head[channel] = tail[channel];
          row_open[channel] = 1'b0;
          first_taken_cycle[channel] = NEVER;
        end
        reset_window = 1'b0;

        // rows after the reset
        for (int channel = 0; channel < CHANNELS; channel++) begin
          push_row(channel, 1, cycle, key);
          push_row(channel, 24, cycle + 16, key);
          push_row(channel, 17, cycle + 16, key);
        end
        wait_drained($sformatf("rows after a short core reset at offset %0d", offset));
        for (int channel = 0; channel < CHANNELS; channel++)
          if (first_taken_cycle[channel] != first_ready_cycle[channel])
            fail($sformatf("channel %0d missed its first ready cycle after a short core reset", channel));
      end
    $display("short core resets at offsets 8 to 39: %0d sums checked", sums_taken - checked);
  endtask

  // RESET THROUGH THE SCAN BYPASS
  // With scan_mode high the pin acts without the synchronizer, so prod_ready must be low after the
  // first clk edge that sees rst_n low, where the synchronized path would still hold it high.
  task automatic scan_bypass_reset();
    @(posedge clk);
    scan_mode = 1'b1;
    wait_cycles(3);
    #(high_ps * 0.3ps);
    rst_n = 1'b0;
    reset_window = 1'b1;
    for (int edge_count = 0; edge_count < 4 + runtime_zero; edge_count++) begin
      @(posedge clk);
      #(high_ps * 0.5ps);
      if (prod_ready != '0 || res_valid)
        fail($sformatf("prod_ready %b res_valid %b with rst_n low in scan mode", prod_ready, res_valid));
    end
    rst_n = 1'b1;
    wait_cycles(4);
    scan_mode = 1'b0;
    reset_window = 1'b0;
    wait_cycles(2);
    wait_all_ready();

    for (int channel = 0; channel < CHANNELS; channel++)
      push_rows(channel, 12, 1, 24, cycle + 2);
    wait_drained("rows after the scan-mode reset");
  endtask

  // CORE RESET ALONE
  task automatic core_reset_run();
    int          assert_edge;
    int          release_edge;
    int          key;

    reg_write_word(ADDR_ENABLE, 32'h3);
    @(posedge clk);
    ready_low_mask = 3'b100;
    wait_cycles(1);

    // traffic with an invalid flag on channel 1
    push_pair(1, 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000, 2, QUIET_NAN, cycle + 2);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != 2)
        push_rows(channel, 60, 1, 20, cycle + 2);
    wait_taken(0, 200);
    reg_poll(ADDR_INVALID, 32'h2, "INVALID before the core reset");
    wait_taken(0, 320);

    // assert between edges
    @(posedge clk);
    assert_edge = cycle;
    #(high_ps * 0.6ps);
    rst_n = 1'b0;
    reset_window = 1'b1;
    quiet_from = assert_edge + 5;
    quiet_until = NEVER;
    foreach (row_status[row])
      if (row_status[row] == PENDING && row_taken[row] > 0) begin
        row_status[row] = CUT;
        pending_rows--;
      end
    wait_cycles(6);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = head[channel]; index < tail[channel]; index++) begin
        key = queue_key[channel][index];
        if (row_status.exists(key) && row_status[key] == PENDING) begin
          pending_rows--;
          if (row_taken[key] > 0)
            row_status[key] = CUT;
          else
            row_status.delete(key);
        end
      end
      head[channel] = tail[channel];
      row_open[channel] = 1'b0;
    end

    // new rows wait at the port through the reset
    ready_seen = '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      first_taken_cycle[channel] = NEVER;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != 2)
        push_rows(channel, 40, 1, 17, cycle);

    // registers during the core reset
    reg_expect(ADDR_ENABLE, 32'h3, "ENABLE during the core reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID during the core reset");
    reg_poll(ADDR_BUSY, 32'h0, "BUSY during the core reset");
    reg_poll(ADDR_INVALID, 32'h0, "INVALID during the core reset");
    reg_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW during the core reset");

    // release between edges
    @(posedge clk);
    release_edge = cycle;
    #(high_ps * 0.3ps);
    rst_n = 1'b1;
    cut_closed = 1'b1;
    quiet_until = release_edge + 3;
    wait_cycles(12);
    reset_window = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != 2) begin
        if (!ready_seen[channel] || first_ready_cycle[channel] > release_edge + 8)
          fail($sformatf("prod_ready %0d did not rise after the core reset", channel));
        if (first_taken_cycle[channel] != first_ready_cycle[channel])
          fail($sformatf("channel %0d missed its first ready cycle", channel));
      end
    $display("prod_ready rose %0d edges after the release", first_ready_cycle[0] - release_edge);

    // the kept enable still holds channel 2
    wait_cycles(40);
    ready_low_mask = '0;
    reg_write_word(ADDR_ENABLE, 32'h7);
    @(posedge clk);
    push_rows(2, 40, 1, 17, cycle + 2);
    wait_drained("rows after the core reset");
    check_flags('0, '0);

    short_resets();
    scan_bypass_reset();
  endtask

  // REGISTER RESET ALONE
  task automatic reg_reset_run();
    int          held_edges;
    int          ack_edge;

    // one clear done before the reset
    // A later clear must act on its own flags only, however many clears came before the reset.
    @(posedge clk);
    for (int channel = 0; channel < CHANNELS; channel++)
      push_pair(channel, 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000, 2, QUIET_NAN, cycle);
    wait_drained("invalid rows before the register reset");
    reg_poll(ADDR_INVALID, 32'h7, "INVALID before the register reset");
    reg_write_word(ADDR_INVALID, 32'h1);
    reg_poll(ADDR_INVALID, 32'h6, "INVALID after a clear before the register reset");
    @(posedge clk);
    push_pair(0, 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000, 2, QUIET_NAN, cycle);
    wait_drained("invalid row after the clear");
    reg_poll(ADDR_INVALID, 32'h7, "INVALID set again before the register reset");

    reg_write_word(ADDR_ENABLE, 32'h3);
    @(posedge clk);
    wait_cycles(4);
    ready_low_mask = 3'b100;
    push_rows(2, 20, 1, 17, cycle);
    for (int channel = 0; channel < 2; channel++)
      push_rows(channel, 90, 8, 17, cycle);
    wait_taken(0, 200);
    @(posedge clk);
    ready_high_mask = 3'b011;

    // assert between edges, holding a request
    ready_low_mask = '0;
    @(posedge reg_clk);
    #3ns;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    for (held_edges = 0; held_edges < 6; held_edges++) begin
      @(negedge reg_clk);
      if (reg_ack)
        fail("reg_ack during the register reset");
    end
    #2ns;
    reg_rst_n = 1'b1;
    ack_edge = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      ack_edge++;
      if (ack_edge <= 2 && reg_ack)
        fail("reg_ack before the synchronized register reset fell");
      if (ack_edge > 4)
        fail("request in the first cycle after the register reset was not served");
    end
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("ID reads %08x after the register reset", reg_rdata));
    reg_req = 1'b0;
    $display("first request after the register reset acknowledged on edge %0d", ack_edge);

    // enables back to all ones
    reg_expect(ADDR_ENABLE, 32'h7, "ENABLE after the register reset");
    @(posedge clk);
    wait_cycles(10);
    if (!ready_now[2] && head[2] < tail[2])
      fail("channel 2 not enabled after the register reset");
    ready_high_mask = '0;
    wait_drained("traffic across the register reset");

    // flags kept, and a clear after the reset acts on its own flag
    reg_poll(ADDR_INVALID, 32'h7, "INVALID after the register reset");
    reg_write_word(ADDR_INVALID, 32'h2);
    reg_poll(ADDR_INVALID, 32'h5, "INVALID after the first clear that follows the register reset");
    reg_write_word(ADDR_INVALID, 32'h5);
    check_flags('0, '0);
  endtask

  // BUSY ACROSS THE CORE RESET RELEASE
  // A change of rst_n within 10 ps of a rising clk edge is moved 20 ps later, so that it never shares a
  // time step with the edge in a simulation without delays.
  function automatic int clear_of_clk(input int delay_ps);
    longint change_ps;
    int     phase_ps;
    change_ps = longint'($realtime * 1000.0) + longint'(delay_ps);
    phase_ps = int'((change_ps - longint'(low_ps)) % longint'(period_ps));
    if (phase_ps < 10 || phase_ps > period_ps - 10)
      return delay_ps + 20;
    return delay_ps;
  endfunction

  // BUSY is read with reg_req held, one read served at every second reg_clk edge. The release of rst_n
  // moves in 0.1 ns steps over two reg_clk periods, which places it ahead of serving edges of both
  // parities.
  task automatic busy_release_run();
    int assert_edge;
    int release_edge;
    int served;
    int waited;
    int reads;

    reg_expect(ADDR_BUSY, 32'h0, "BUSY before the first core reset");
    reads = 0;
    for (int phase = 0; phase < RELEASE_PHASES + runtime_zero; phase++) begin

      // request held from the edge before the first read
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_BUSY;
      @(posedge reg_clk);

      fork
        // assert between clk edges
        begin
          @(posedge clk);
          assert_edge = cycle;
          #(high_ps * 0.6ps);
          rst_n = 1'b0;
          reset_window = 1'b1;
          quiet_from = assert_edge + 5;
          quiet_until = NEVER;
        end

        // release 8.0 to 27.9 ns after the first serving edge
        begin
          #(clear_of_clk(8000 + 100 * phase) * 1ps);
          ready_seen = '0;
          rst_n = 1'b1;
          release_edge = clk ? cycle : cycle - 1;   // last rising edge
          quiet_until = release_edge + 3;
        end

        // reads at every second reg_clk edge
        begin
          served = 0;
          waited = 0;
          while (served < RELEASE_READS) begin
            @(negedge reg_clk);
            waited++;
            if (reg_ack) begin
              if (reg_rdata !== '0)
                fail($sformatf("BUSY read %0d at release phase %0d (%0.1f ns) reads %08x, expected 0",
                               served, phase, 8.0 + 0.1 * phase, reg_rdata));
              if (waited != (served == 0 ? 1 : 2))
                fail($sformatf("BUSY read %0d at release phase %0d served after %0d cycles", served,
                               phase, waited));
              served++;
              waited = 0;
            end else if (waited > 2) begin
              fail($sformatf("BUSY read %0d at release phase %0d not served", served, phase));
            end
          end
          reg_req = 1'b0;
        end
      join
      reads = reads + served;

      for (int channel = 0; channel < CHANNELS; channel++)
        if (!ready_seen[channel] || first_ready_cycle[channel] > release_edge + 8)
          fail($sformatf("prod_ready %0d did not rise after the core reset at release phase %0d", channel,
                         phase));
      reset_window = 1'b0;
    end

    // core released just after the register port
    // The request is raised while reg_rst_n is low, so that its first read is served in the first cycle
    // after the register reset ends, while the core release is still crossing.
    for (int offset = 0; offset < RESET_OFFSETS + runtime_zero; offset++) begin
      @(posedge reg_clk);
      #(clear_of_clk(3000) * 1ps);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      reset_window = 1'b1;
      quiet_from = cycle + 5;
      quiet_until = NEVER;
      repeat (3) @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_BUSY;
      @(negedge reg_clk);
      if (reg_ack)
        fail("reg_ack during the register reset");
      @(posedge reg_clk);

      fork
        // reg_rst_n mid-cycle, rst_n 1.2 to 3.0 ns later
        begin
          #5ns;
          reg_rst_n = 1'b1;
          #(clear_of_clk(1200 + 100 * offset) * 1ps);
          ready_seen = '0;
          rst_n = 1'b1;
          release_edge = clk ? cycle : cycle - 1;   // last rising edge
          quiet_until = release_edge + 3;
        end

        // first read at the third edge after reg_rst_n rises
        begin
          served = 0;
          waited = 0;
          while (served < 4) begin
            @(negedge reg_clk);
            waited++;
            if (reg_ack) begin
              if (reg_rdata !== '0)
                fail($sformatf("BUSY read %0d with rst_n released %0.1f ns after reg_rst_n reads %08x, %s",
                               served, 1.2 + 0.1 * offset, reg_rdata, "expected 0"));
              if (waited != (served == 0 ? 4 : 2))
                fail($sformatf("BUSY read %0d after the register reset served after %0d cycles", served,
                               waited));
              served++;
              waited = 0;
            end else if (waited > 4) begin
              fail("BUSY request held through the register reset not served in the first cycle after it");
            end
          end
          reg_req = 1'b0;
        end
      join
      reads = reads + served;

      for (int channel = 0; channel < CHANNELS; channel++)
        if (!ready_seen[channel] || first_ready_cycle[channel] > release_edge + 8)
          fail($sformatf("prod_ready %0d did not rise after both resets", channel));
      reset_window = 1'b0;
    end
    $display("core reset releases at %0d phases and %0d offsets after reg_rst_n: %0d BUSY reads of 0",
             RELEASE_PHASES, RESET_OFFSETS, reads);
  endtask

  // REGISTERS
  task automatic registers_run();
    int          open_key;
    int          start;
    int          complete [$];

    // identification and reserved addresses
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    for (int address = 5; address < 16 + runtime_zero; address++)
      reg_expect(4'(address), 32'h0, $sformatf("reserved address %0d", address));
    reg_write_word(4'h9, 32'hFFFF_FFFF);
    reg_expect(4'h9, 32'h0, "reserved address 9 after a write");
    reg_write_word(ADDR_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_ENABLE, 32'h7, "ENABLE after writing all ones");
    reg_expect(ADDR_BUSY, 32'h0, "BUSY before traffic");
    reg_expect(ADDR_INVALID, 32'h0, "INVALID after reset");
    reg_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW after reset");

    // enable cleared in mid-row
    // Sixteen rows of 4 fill one buffer exactly, so they are draining when the long row starts, and
    // their sums must leave while the channel is disabled. Rows still in the fill buffer wait.
    @(posedge clk);
    push_rows(1, 16, 4, 4, cycle);
    push_row(1, 300, cycle, open_key);
    push_rows(1, 5, 1, 17, cycle);
    push_rows(0, 20, 1, 17, cycle);
    push_rows(2, 20, 1, 17, cycle);
    wait_taken(1, 80);
    reg_poll(ADDR_BUSY, 32'h7, "BUSY with traffic");
    reg_write_word(ADDR_ENABLE, 32'h5);
    @(posedge clk);
    start = cycle;
    while (ready_now[1]) begin
      @(posedge clk);
      if (cycle - start > 8)
        fail("prod_ready 1 still high after its enable was cleared");
    end
    ready_low_mask = 3'b010;
    if (row_taken[open_key] == 0 || row_taken[open_key] == 300)
      fail("channel 1 was not in mid-row when disabled");
    foreach (row_status[row])
      if (row >> 16 == 1 && row_status[row] == PENDING && row_taken[row] == row_length[row])
        complete.push_back(row);
    $display("%0d complete rows of channel 1 waiting when it was disabled", complete.size());
    wait_cycles(250);
    foreach (complete[index])
      if (row_status[complete[index]] != DONE)
        fail($sformatf("complete row 0x%06x did not leave while its channel was disabled", complete[index]));
    reg_poll(ADDR_BUSY, 32'h2, "BUSY with channel 1 disabled in mid-row");
    ready_low_mask = '0;
    reg_write_word(ADDR_ENABLE, 32'h7);
    @(posedge clk);
    wait_drained("rows around the disabled channel");

    // flags on chosen channels
    push_pair(0, 64'h7FF0_0000_0000_0001, 64'h0, 1, QUIET_NAN, cycle);
    push_pair(0, 64'h7FF0_0000_0000_0000, 64'h3FF0_0000_0000_0000, 2, 64'h7FF0_0000_0000_0000, cycle);
    push_pair(1, 64'h7FEF_FFFF_FFFF_FFFF, 64'h7FEF_FFFF_FFFF_FFFF, 2, 64'h7FF0_0000_0000_0000, cycle);
    push_pair(2, 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000, 2, QUIET_NAN, cycle);
    wait_drained("flag rows");
    wait_cycles(200);
    check_flags(3'b101, 3'b010);
    reg_expect(ADDR_BUSY, 32'h0, "BUSY when quiet");

    // clear on a quiet channel, then a clear written while another is in flight
    reg_write_word(ADDR_INVALID, 32'h1);
    reg_poll(ADDR_INVALID, 32'h4, "INVALID after clearing channel 0");
    reg_expect(ADDR_OVERFLOW, 32'h2, "OVERFLOW after clearing INVALID of channel 0");
    reg_write_word(ADDR_INVALID, 32'h4);
    reg_write_word(ADDR_OVERFLOW, 32'h2);
    reg_poll(ADDR_INVALID, 32'h0, "INVALID after back-to-back clears");
    reg_poll(ADDR_OVERFLOW, 32'h0, "OVERFLOW after back-to-back clears");

    // flags set again after their clear is done
    // Each flag register is cleared just before its flags are set again, with no other clear written in
    // between. A clear acts once, so the later sets must stay.
    reg_write_word(ADDR_INVALID, 32'h7);
    wait_cycles(100);
    for (int channel = 0; channel < CHANNELS; channel++)
      push_pair(channel, 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000, 2, QUIET_NAN, cycle);
    wait_drained("invalid rows after the clear");
    wait_cycles(100);
    reg_poll(ADDR_INVALID, 32'h7, "INVALID set after its clear");
    reg_write_word(ADDR_OVERFLOW, 32'h7);
    wait_cycles(100);
    for (int channel = 0; channel < CHANNELS; channel++)
      push_pair(channel, 64'hFFEF_FFFF_FFFF_FFFF, 64'hFFEF_FFFF_FFFF_FFFF, 2, 64'hFFF0_0000_0000_0000, cycle);
    wait_drained("overflow rows after the clear");
    wait_cycles(100);
    check_flags(3'b111, 3'b111);
    reg_write_word(ADDR_INVALID, 32'h7);
    reg_write_word(ADDR_OVERFLOW, 32'h7);
    reg_poll(ADDR_INVALID, 32'h0, "INVALID after clearing every channel");
    reg_poll(ADDR_OVERFLOW, 32'h0, "OVERFLOW after clearing every channel");

    // requests with reg_req held
    back_to_back();
  endtask


  task automatic back_to_back();
    logic [3:0]  addresses [5];
    logic [31:0] expected [5];
    int          served;
    int          waited;
    addresses = '{ADDR_ID, ADDR_ENABLE, 4'hF, ADDR_INVALID, ADDR_ID};
    expected = '{ID_VALUE, 32'h7, 32'h0, 32'h0, ID_VALUE};
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addresses[0];
    served = 0;
    waited = 0;
    while (served < 5) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack) begin
        if (reg_rdata !== expected[served])
          fail($sformatf("held request %0d reads %08x, expected %08x", served, reg_rdata, expected[served]));
        if (served > 0 && waited != 2)
          fail($sformatf("held request %0d served after %0d cycles, expected 2", served, waited));
        served++;
        waited = 0;
        if (served < 5)
          reg_addr = addresses[served];
      end else if (waited > REG_ACK_LIMIT) begin
        fail("held request not served");
      end
    end
    reg_req = 1'b0;
  endtask

  // GATE IDLE
  task automatic gate_idle_run();
    int lengths [5];
    int carry_leads [2];
    int carry_fills [2];
    int carry_lengths [3];
    int delays [4];
    int keys [CHANNELS];
    int latency;
    int start;
    lengths = '{1, 3, 9, 16, 17};
    carry_leads = '{0, 3};
    carry_fills = '{7, 4};
    carry_lengths = '{5, 3, 20};
    delays = '{12, 20, 30, 45};

    @(posedge clk);
    for (int channel = 0; channel < CHANNELS; channel++)
      push_rows(channel, 25, 1, 17, cycle);
    wait_drained("first burst");

    foreach (lengths[step]) begin
      start = cycle + 300;
      while (cycle < start - 120)
        @(posedge clk);
      reg_expect(ADDR_BUSY, 32'h0, "BUSY after an idle gap");
      for (int channel = 0; channel < CHANNELS; channel++)
        push_row(channel, lengths[step], start + channel, keys[channel]);
      wait_drained($sformatf("lone rows of %0d", lengths[step]));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        latency = row_sum_cycle[keys[channel]] - row_end_cycle[keys[channel]];
        if (latency > DRAIN_LIMIT)
          fail($sformatf("lone row of %0d on channel %0d took %0d cycles", lengths[step], channel, latency));
      end
      $display("lone rows of %0d summed, channel 0 in %0d cycles", lengths[step],
               row_sum_cycle[keys[0]] - row_end_cycle[keys[0]]);
    end

    // one-product carries after an idle gap
    // Seven rows of 9 and the rows around them fill entries 0 to 62, so the row of 5 leaves one
    // product at entry 63. In the second variant a leading row of 3 also splits every later line.
    foreach (carry_leads[variant]) begin
      start = cycle + 300;
      while (cycle < start)
        @(posedge clk);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (carry_leads[variant] > 0)
          push_row(channel, carry_leads[variant], start, keys[channel]);
        for (int row = 0; row < 7 + runtime_zero; row++)
          push_row(channel, 9, start, keys[channel]);
        push_row(channel, carry_fills[variant], start, keys[channel]);
        foreach (carry_lengths[index])
          push_row(channel, carry_lengths[index], start, keys[channel]);
      end
      wait_drained($sformatf("rows with a one-product carry, variant %0d", variant));
    end

    // short rows arriving while a flushed buffer drains
    // The fill buffer then holds fewer than eight entries while the drain of a full row runs.
    foreach (delays[step]) begin
      start = cycle + 20;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        push_row(channel, 24, start, keys[channel]);
        push_row(channel, 3, start + 24 + delays[step], keys[channel]);
        push_row(channel, 2, start + 24 + delays[step] + 30, keys[channel]);
      end
      wait_drained($sformatf("short rows %0d cycles behind a flushed row", delays[step]));
    end

    start = cycle + 300;
    while (cycle < start)
      @(posedge clk);
    check_flags('0, '0);
  endtask

  // CLOCKS
  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%s", test))
      period_ns = test.atoreal();
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever begin
        #(low_ps * 1ps);
        clk = 1'b1;
        #(high_ps * 1ps);
        clk = 1'b0;
      end
      begin
        #3.3ns;
        forever begin
          reg_clk = 1'b1;
          #5ns;
          reg_clk = 1'b0;
          #5ns;
        end
      end
    join_none
  end

  // MAIN SEQUENCE
  initial begin
    int burst_channel;
    test = "";
    if (!$value$plusargs("test=%s", test))
      test = "none";
    random_state = 64'h9E37_79B9_7F4A_7C15;
    for (int index = 0; index < test.len(); index++)
      random_state = (random_state ^ 64'(test[index])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 1;
    fill_pool();

    runtime_zero = 0;
    cycle = 0;
    engine_on = 1'b0;
    checking = 1'b0;
    noise = test != "workload";
    time_base = 0;
    arm_case = 1'b0;
    idle_cycles = 0;
    pending_rows = 0;
    sums_taken = 0;
    last_sum_cycle = 0;
    held = 1'b0;
    held_value = '0;
    held_row = '0;
    held_channel = '0;
    quiet_from = NEVER;
    quiet_until = NEVER;
    ready_high_mask = '0;
    ready_low_mask = '0;
    cut_closed = 1'b0;
    reset_window = 1'b0;
    ready_seen = '0;
    ready_now = '0;
    reg_checking = 1'b0;
    req_at_edge = 1'b0;
    ack_before = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      head[channel] = 0;
      tail[channel] = 0;
      row_open[channel] = 1'b0;
      next_row[channel] = 'hC000;
      first_ready_cycle[channel] = NEVER;
      first_taken_cycle[channel] = NEVER;
    end

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    prod_valid = '0;
    prod_value = '0;
    prod_row = '0;
    prod_last = '0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    #1ps;
    engine_on = 1'b1;
    reset_both();
    if (test inside {"core_reset", "reg_reset", "registers", "gate_idle"})
      wait_all_ready();

    // Each task has one call site, because Verilator inlines every call.
    burst_channel = -1;
    case (test)
      "workload":     burst_channel = 0;
      "short_rows":   burst_channel = 1;
      "long_rows":    burst_channel = 2;
      "bubbles":      burst_channel = 0;
      "backpressure": burst_channel = 0;
      "fp_corners":   burst_channel = 1;
      "review":       burst_channel = 2;
      "worst_drain":  ;
      "core_reset":   core_reset_run();
      "reg_reset":    begin
                        reg_reset_run();
                        busy_release_run();
                      end
      "registers":    registers_run();
      "gate_idle":    gate_idle_run();
      default:        fail({"unknown test ", test});
    endcase
    if (test inside {"workload", "short_rows", "long_rows", "bubbles", "backpressure", "fp_corners", "review",
                     "worst_drain"})
      run_case(test);
    if (test inside {"core_reset", "reg_reset", "registers", "gate_idle"})
      burst_channel = (test.len() + 1) % CHANNELS;
    if (burst_channel >= 0)
      drain_burst(burst_channel, 70);
    if (test == "workload")
      idle_tail();
    if (test == "worst_drain")
      carry_drain();
    if (test == "bubbles")
      queued_flush();

    wait_cycles(4);
    reg_expect(ADDR_ID, ID_VALUE, "ID at the end");
    if (pending_rows != 0 || !queues_empty())
      fail("work left at the end");
    $display("%s: %0d sums checked in %0d cycles", test, sums_taken, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
