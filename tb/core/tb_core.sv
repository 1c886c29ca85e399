// Unit testbench of the core against a behavioural home slice and memory

// Delays follow the period plusarg, which Verilator cannot see at build time
/* verilator lint_off ZERODLY */

// Event ports and counters, present when the build sets CORE_L2_EVENTS to 1
`ifndef CORE_L2_EVENTS
  `define CORE_L2_EVENTS 0
`endif
`define TB_CORE_PARAMETERS_0
`define TB_CORE_PARAMETERS_1 #(.L2_EVENTS(1))
`define TB_CORE_PARAMETERS(n) `TB_CORE_PARAMETERS_``n

module tb_core;

  localparam int          MEMORY_WORDS = 16384;
  localparam logic [31:0] BOOT_ADDR    = 32'h0000_0400;
  localparam logic [7:0]  HART_ID      = 8'h5A;
  localparam int          RESULT_WORD  = 16'hFFFC / 4;
  localparam int          LONG_LATENCY = 60;
  localparam int          TIMEOUT      = 400000;

  // clocks, rising edges aligned
  real  period;
  logic core_clk   = 1'b0;
  logic uncore_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.1;
    forever begin
      #(period / 2);
      core_clk   = 1'b1;
      uncore_clk = !uncore_clk;
      #(period / 2);
      core_clk   = 1'b0;
    end
  end

  logic        core_rst_n;
  logic        uncore_rst_n;
  logic        core_halted;
  logic        home_req_valid;
  logic        home_req_write;
  logic [29:0] home_req_addr;
  logic [31:0] home_req_wdata;
  logic [3:0]  home_req_wmask;
  logic        home_core_alive;
  logic        home_req_ready;
  logic        home_resp_valid;
  logic        home_resp_last;
  logic [63:0] home_resp_data;
  logic        home_phase;
  logic        home_slice_alive;
  logic        cfg_in_shift;
  logic        cfg_in_data;
  logic        cfg_in_commit;
  logic        cfg_out_shift;
  logic        cfg_out_data;
  logic        cfg_out_commit;
  logic        home_event_valid;
  logic [1:0]  home_event_kind;

  localparam bit EVENTS = `CORE_L2_EVENTS;

  core `TB_CORE_PARAMETERS(`CORE_L2_EVENTS) dut (.*);

  // utilities

  logic [31:0] memory [MEMORY_WORDS];
  logic [31:0] random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  task automatic fail(string message);
    $display("FAIL %0t: %s", $realtime, message);
    $fatal(1, "core testbench failed");
  endtask

  // slice model

  logic [1:0]  slice_reset_sync;
  logic        slice_rst_n;
  bit          slice_loaded;
  bit          draining;
  bit          core_was_alive;
  bit          pending;
  bit          pending_write;
  logic [29:0] pending_addr;
  int          pending_epoch;
  int          wait_cycles;
  int          beat_number;
  int          epoch;
  int          accepted_count;
  int          delivered_beats;
  int          dropped_beats;
  int          lost_requests;
  bit          next_latency_long;
  bit          withhold_ready;

  // reset sweeps
  localparam int LOOP_STARTED_WORD = 16'hFFF0 / 4;
  localparam int READS_WORD        = 16'hFFE0 / 4;
  localparam int MHARTID_POSITIONS = 52;
  localparam int BOOT_FIRST        = 48;
  localparam int BOOT_LAST         = 72;

  bit          check_reads;
  bit          reads_reported;
  bit          boot_pending;
  int          boot_position;
  int          boot_checked;

  // Events: the kind of each response is drawn from a generator of its own,
  // so the traffic of a seed is the same with and without events. The model
  // counts what the core must count, from a core reset on.
  logic [31:0] event_state;
  bit   [1:0]  pending_kind;
  bit   [31:0] event_count [4];
  bit   [31:0] preload [4];
  bit   [31:0] snapshot [int][4];
  bit   [31:0] sample [4];
  string       inject;
  bit          stray_events;
  int          events_sent [4];
  int          strays_sent;
  int          samples_exact;
  int          samples_cold;
  int          exact_after_core_reset;
  int          exact_after_uncore_reset;
  bit          wrapped [4];

  function automatic bit [31:0] event_random();
    event_state ^= event_state << 13;
    event_state ^= event_state >> 17;
    event_state ^= event_state << 5;
    return event_state;
  endfunction

  // The program writes group g of four samples, hpmcounter3 to hpmcounter6,
  // to SAMPLES + 16 * g. Group 0 is read on the first pass through the code,
  // when a fetch miss may still come between the csrr and its store, so it
  // is held to a bound. Every later group must match exactly.
  localparam logic [29:0] SAMPLES_WORD = 30'(32'h8000_E000 >> 2);
  localparam int          SAMPLE_GROUPS = 64;

  task automatic check_sample(logic [29:0] word_address, logic [31:0] value);
    int group;
    int index;
    int behind;
    group = int'(word_address - SAMPLES_WORD) / 4;
    index = int'(word_address - SAMPLES_WORD) % 4;
    if (index == 0)
      snapshot[group] = event_count;
    else if (!snapshot.exists(group))
      fail($sformatf("sample %0d of group %0d written before its first word", index, group));
    sample[index] = value;
    if (group > 0 && value != snapshot[group][index])
      fail($sformatf("hpmcounter%0d read %0d in sample group %0d, expected %0d", index + 3, value, group,
                     snapshot[group][index]));
    if (index == 3) begin
      behind = 0;
      for (int k = 0; k < 4; k++) begin
        if (snapshot[group][k] - sample[k] > 2)
          fail($sformatf("hpmcounter%0d read %0d in sample group %0d, expected %0d or up to 2 less", k + 3,
                         sample[k], group, snapshot[group][k]));
        behind += int'(snapshot[group][k] - sample[k]);
        if (group > 0 && preload[k] != 0 && sample[k] < preload[k])
          wrapped[k] = 1'b1;
      end
      if (behind > 2)
        fail($sformatf("sample group %0d is %0d counts behind the responses taken", group, behind));
      if (group == 0) begin
        samples_cold++;
      end else begin
        samples_exact++;
        exact_after_core_reset++;
        exact_after_uncore_reset++;
      end
    end
  endtask

  // The mhartid program writes the OR and the AND of its reads and then the
  // number of reads that gave zero.
  task automatic check_hart_reads(logic [31:0] zero_reads);
    logic [31:0] any_bits;
    logic [31:0] all_bits;
    any_bits = memory[READS_WORD];
    all_bits = memory[READS_WORD + 1];
    reads_reported = 1'b1;
    $display("mhartid reads: OR %h, AND %h, %0d zero", any_bits, all_bits, zero_reads);
    if (zero_reads != 0 || any_bits != 32'(HART_ID) || all_bits != 32'(HART_ID))
      fail($sformatf("csrr mhartid read zero %0d times (OR of the reads %h, AND %h), expected %h every time",
                     zero_reads, any_bits, all_bits, HART_ID));
  endtask

  always @(posedge uncore_clk)
    slice_reset_sync <= {slice_reset_sync[0], uncore_rst_n};

  assign slice_rst_n = slice_reset_sync[1];

  function automatic int pick_latency();
    if (random_below(16) == 0)
      return 12;
    return int'(random_below(4));
  endfunction

  always @(posedge uncore_clk) begin
    bit last;
    bit beat_now;
    int line_word;
    beat_now = 1'b0;

    if (!slice_rst_n) begin
      home_phase       <= 1'b0;
      home_slice_alive <= 1'b0;
      home_req_ready   <= 1'b0;
      home_resp_valid  <= 1'b0;
      home_resp_last   <= 1'b0;
      home_resp_data   <= '0;
      if (EVENTS) begin
        home_event_valid <= 1'b0;
        if (inject == "clear_on_uncore_reset")
          event_count = '{default: 0};
        exact_after_uncore_reset = 0;
      end
      if (pending)
        lost_requests++;
      pending = 1'b0;
      draining = !home_core_alive;
    end else begin
      home_phase       <= !home_phase;
      home_slice_alive <= slice_loaded;
      home_resp_valid  <= 1'b0;
      home_resp_last   <= 1'b0;

      if (EVENTS)
        home_event_valid <= 1'b0;

      // a core reset starts a new epoch and the drain of its old requests
      if (!home_core_alive) begin
        if (core_was_alive)
          epoch++;
        draining = 1'b1;
        if (EVENTS && inject != "keep_on_core_reset") begin
          event_count = '{default: 0};
          exact_after_core_reset = 0;
        end
      end
      core_was_alive = home_core_alive;

      // first read after a core reset of the boot sweep
      if (boot_pending && home_req_valid && !home_req_write) begin
        boot_pending = 1'b0;
        boot_checked++;
        if (home_req_addr != BOOT_ADDR[31:2])
          fail($sformatf("boot sweep position %0d: the first read after the core reset is of line %h, expected the boot line %h",
                         boot_position, {home_req_addr, 2'b00}, BOOT_ADDR));
      end

      // request
      if (home_req_valid && home_req_ready) begin
        if (pending)
          fail("a second request arrived while one was outstanding");
        pending        = 1'b1;
        pending_write  = home_req_write;
        pending_addr   = home_req_addr;
        pending_epoch  = epoch;
        pending_kind   = EVENTS ? 2'(event_random()) : 2'd0;
        beat_number    = 0;
        accepted_count++;
        if (EVENTS && home_req_write && home_req_addr >= SAMPLES_WORD
            && home_req_addr < SAMPLES_WORD + 30'(4 * SAMPLE_GROUPS))
          check_sample(home_req_addr, home_req_wdata);
        wait_cycles    = next_latency_long ? LONG_LATENCY : pick_latency();
        next_latency_long = 1'b0;
        if (home_req_write) begin
          for (int i = 0; i < 4; i++)
            if (home_req_wmask[i])
              memory[home_req_addr[13:0]][8*i +: 8] = home_req_wdata[8*i +: 8];
        end else if (home_req_addr[1:0] != 2'b00) begin
          fail("a line read was not aligned to the line");
        end
        if (check_reads && home_req_write && home_req_addr[13:0] == 14'(READS_WORD + 2))
          check_hart_reads(home_req_wdata);
      end

      // response
      if (pending) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else begin
          last      = pending_write || beat_number == 1;
          line_word = int'(pending_addr[13:0]) + 2 * beat_number;
          if (draining) begin
            dropped_beats++;
          end else begin
            if (pending_epoch != epoch)
              fail("a response to a request from before a core reset reached the core");
            home_resp_valid <= 1'b1;
            home_resp_last  <= last;
            home_resp_data  <= pending_write ? '0 : {memory[line_word + 1], memory[line_word]};
            delivered_beats++;
            beat_now = 1'b1;
            if (EVENTS && last) begin
              home_event_valid <= 1'b1;
              home_event_kind  <= pending_kind;
              events_sent[pending_kind]++;
              if (inject == "wrong_kind")
                event_count[pending_kind + 2'd1]++;
              else if (inject == "no_wrap" && event_count[pending_kind] == '1)
                event_count[pending_kind] = '1;
              else
                event_count[pending_kind]++;
            end
          end
          if (last) begin
            pending = 1'b0;
          end else begin
            beat_number = 1;
            wait_cycles = int'(random_below(3));
          end
        end
      end

      if (home_core_alive && !pending)
        draining = 1'b0;

      // An event in a cycle with no response beat must not be counted
      if (EVENTS && stray_events && !beat_now && event_random() % 8 == 0) begin
        home_event_valid <= 1'b1;
        home_event_kind  <= 2'(event_random());
        strays_sent++;
        if (inject == "count_stray")
          event_count[0]++;
      end

      home_req_ready <= slice_loaded && !draining && random_below(4) != 0 && !withhold_ready;
    end
  end

  // Models of the core's reset synchronizers and configuration flag, so the
  // monitors can judge the ports without looking inside the core
  logic [1:0] core_sync;
  logic [1:0] uncore_sync;
  logic       config_loaded;

  always @(posedge core_clk)
    core_sync <= {core_sync[0], core_rst_n};

  always @(posedge uncore_clk) begin
    uncore_sync <= {uncore_sync[0], uncore_rst_n};
    if (!uncore_sync[1])
      config_loaded <= 1'b0;
    else if (cfg_in_commit)
      config_loaded <= 1'b1;
  end

  // monitors

  logic [97:0] request_before;
  bit          reset_before;
  bit          alive_before;
  bit          loaded_before;
  bit          valid_before;
  int          alive_low_cycles;
  real         core_release_time;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  bit monitor_enable;

  always @(posedge core_clk) begin
    logic [97:0] request_now;
    #(period / 10);
    request_now = {home_req_valid, home_req_write, home_req_addr, home_req_wdata, home_req_wmask};

    if (monitor_enable) begin
      // request outputs move only at mid edges, or in reset
      if (request_now != request_before && uncore_clk && !reset_before)
        fail("home_req_* changed at an edge that is not a mid edge");

      // no request issued while the slice is down or the configuration is lost
      if (home_req_valid && !valid_before && !(alive_before && loaded_before))
        fail("a request was issued while the slice was not alive or the core not loaded");

      // home_core_alive
      if (!home_core_alive) begin
        alive_low_cycles++;
      end else if (alive_low_cycles > 0) begin
        if (alive_low_cycles < 2)
          fail("home_core_alive was low for less than two core cycles");
        if ($realtime - core_release_time < 2 * period)
          fail("home_core_alive rose less than two core cycles after the reset ended");
        alive_low_cycles = 0;
      end
    end

    request_before = request_now;
    reset_before   = !core_sync[1];
    alive_before   = home_slice_alive;
    loaded_before  = config_loaded;
    valid_before   = home_req_valid;
  end

  // Miss port priority and coverage. These probes look inside the core, so a
  // build with TB_PORTS_ONLY, which gate-level runs need, leaves them out.
  int both_requests;
  int aborts;

`ifndef TB_PORTS_ONLY
  bit both_waiting;
  bit port_idle;

  always @(posedge core_clk) begin
    if (dut.icache_req && dut.dcache_req)
      both_requests++;
    if (dut.miss_port.state != 2'd0 && !home_slice_alive && dut.rst_n)
      aborts++;
    both_waiting = dut.icache_req && dut.dcache_req && dut.rst_n;
    port_idle    = dut.miss_port.state == 2'd0;
    #(period / 10);
    if (both_waiting && port_idle && dut.miss_port.state != 2'd0 && dut.miss_port.owner_data)
      fail("a data miss was issued ahead of an instruction miss");
  end
`endif

  // stimulus

  // The chain carries a word for the next partition through the core first.
  localparam logic [39:0] NEXT_PARTITION = 40'hA5_C30F_1E77;

  bit chain_out [$];
  int commits_out;

  always @(posedge uncore_clk) begin
    if (cfg_out_shift)
      chain_out.push_back(cfg_out_data);
    if (cfg_out_commit)
      commits_out++;
  end

  task automatic load_config();
    logic [79:0] bits;
    int          commits_before;
    bits = {NEXT_PARTITION, BOOT_ADDR, HART_ID};
    // the stage leaves reset two uncore edges after the port is released
    wait (uncore_sync[1]);
    chain_out.delete();
    commits_before = commits_out;
    for (int i = 79; i >= 0; i--) begin
      @(posedge uncore_clk);
      #(period / 10);
      cfg_in_shift = 1'b1;
      cfg_in_data  = bits[i];
    end
    @(posedge uncore_clk);
    #(period / 10);
    cfg_in_shift  = 1'b0;
    cfg_in_commit = 1'b1;
    @(posedge uncore_clk);
    #(period / 10);
    cfg_in_commit = 1'b0;
    @(posedge uncore_clk);
    slice_loaded = 1'b1;
    @(posedge uncore_clk);
    #(period / 10);
    if (chain_out.size() != 80)
      fail($sformatf("%0d bits left the configuration stage, expected 80", chain_out.size()));
    for (int i = 0; i < 40; i++)
      if (chain_out[40 + i] != NEXT_PARTITION[39 - i])
        fail("the configuration chain did not pass the next partition's bits on");
    if (commits_out != commits_before + 1)
      fail("the configuration commit was not passed on once");
  endtask

  task automatic wait_requests(int count);
    next_latency_long = 1'b0;
    while (accepted_count < count - 1)
      @(posedge uncore_clk);
    // the next request gets a long latency, so that it is still open at the reset
    next_latency_long = 1'b1;
    while (accepted_count < count)
      @(posedge uncore_clk);
    repeat (1 + random_below(4))
      @(posedge core_clk);
    #(period * 0.3);
  endtask

  task automatic load_memory(string file);
    for (int i = 0; i < MEMORY_WORDS; i++)
      memory[i] = 32'hDEAD_0000 | i;
    $readmemh(file, memory, BOOT_ADDR / 4);
    memory[RESULT_WORD] = '0;
  endtask

  // Ready is held low until a request waits, so the uncore reset finds it
  // offered and not taken. The reset is timed so that the slice's last phase
  // toggle is a mid edge, where the core withdraws the request.
  task automatic wait_offer(int count);
    while (accepted_count < count)
      @(posedge uncore_clk);
    withhold_ready = 1'b1;
    do
      @(posedge uncore_clk);
    while (!home_req_valid);
    repeat (random_below(4))
      @(posedge uncore_clk);
    do begin
      @(posedge uncore_clk);
      #(period / 10);
    end while (!home_phase);
  endtask

  task automatic core_reset(bit shortest);
    core_rst_n = 1'b0;
    repeat (shortest ? 1 : 1 + random_below(6))
      @(posedge core_clk);
    #(period / 5) core_rst_n = 1'b1;
  endtask

  task automatic uncore_reset();
    uncore_rst_n   = 1'b0;
    slice_loaded   = 1'b0;
    withhold_ready = 1'b0;
    repeat (2 + random_below(6))
      @(posedge uncore_clk);
    #(period * 0.4) uncore_rst_n = 1'b1;
    repeat (random_below(8))
      @(posedge uncore_clk);
    load_config();
  endtask

  // Uncore resets while the mhartid program runs its loop from the cache.
  // Reset n is asserted n core cycles after the end of the previous load, so
  // the positions span about four iterations of the loop.
  task automatic mhartid_sweep();
    int requests;
    while (memory[LOOP_STARTED_WORD] != 32'h1)
      @(posedge uncore_clk);
    repeat (100)
      @(posedge core_clk);
    requests = accepted_count;

    // the first load of the sweep
    uncore_reset();
    for (int position = 0; position < MHARTID_POSITIONS; position++) begin
      repeat (position)
        @(posedge core_clk);
      #(period * 0.3);
      if (core_halted)
        fail($sformatf("the core halted before position %0d of the mhartid sweep", position));
      uncore_reset();
    end

    if (accepted_count != requests)
      fail($sformatf("%0d requests during the mhartid sweep, so the loop did not run from the cache alone",
                     accepted_count - requests));
    $display("mhartid sweep: %0d uncore resets, 0 to %0d core cycles after the previous load",
             MHARTID_POSITIONS, MHARTID_POSITIONS - 1);
  endtask

  // A core reset, then an uncore reset asserted 'offset' core cycles after
  // its release, across the end of the tag sweep. The start cycle can meet
  // the edge at which the configuration is cleared only if it begins at an
  // uncore edge, so the release is tried at both phases of the uncore clock.
  task automatic boot_sweep();
    boot_position = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = BOOT_FIRST; offset <= BOOT_LAST; offset++) begin
        @(posedge uncore_clk);
        repeat (phase)
          @(posedge core_clk);
        #(period * 0.3);
        core_rst_n = 1'b0;
        repeat (3)
          @(posedge core_clk);
        #(period / 5);
        core_rst_n   = 1'b1;
        boot_pending = 1'b1;
        resets_done++;

        repeat (offset)
          @(posedge core_clk);
        #(period * 0.3);
        uncore_reset();
        while (boot_pending)
          @(posedge uncore_clk);
        boot_position++;
      end
    end

    if (boot_checked != 2 * (BOOT_LAST - BOOT_FIRST + 1))
      fail($sformatf("%0d boot sweep positions checked, expected %0d", boot_checked,
                     2 * (BOOT_LAST - BOOT_FIRST + 1)));
    $display("boot sweep: %0d positions, uncore reset %0d to %0d core cycles after the core reset at both uncore phases",
             boot_checked, BOOT_FIRST, BOOT_LAST);
  endtask

  // The counters are preset through the hierarchy. The build names the
  // generate block of the four counters in TB_EVENT_COUNTER_BLOCK and the
  // register in each in TB_EVENT_COUNTER.
  task automatic preload_counters();
`ifdef TB_EVENT_COUNTER_BLOCK
    `TB_EVENT_COUNTER_BLOCK[0].`TB_EVENT_COUNTER = preload[0];
    `TB_EVENT_COUNTER_BLOCK[1].`TB_EVENT_COUNTER = preload[1];
    `TB_EVENT_COUNTER_BLOCK[2].`TB_EVENT_COUNTER = preload[2];
    `TB_EVENT_COUNTER_BLOCK[3].`TB_EVENT_COUNTER = preload[3];
`else
    fail("+preload needs the path of the counter registers in TB_EVENT_COUNTER_BLOCK");
`endif
  endtask

  string program_file;
  string second_program;
  int    event_samples;
  int    seed;
  int    core_resets;
  int    uncore_resets;
  int    reset_after;
  int    resets_done;
  bit    injection_done;

  initial begin
    if (!$value$plusargs("program=%s", program_file))
      fail("no +program given");
    if (!$value$plusargs("second_program=%s", second_program))
      second_program = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("core_resets=%d", core_resets))
      core_resets = 0;
    if (!$value$plusargs("uncore_resets=%d", uncore_resets))
      uncore_resets = 0;
    if (!$value$plusargs("reset_after=%d", reset_after))
      reset_after = 20;
    random_state = 32'h9E37_79B9 ^ seed;
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    check_reads = $test$plusargs("mhartid_sweep") || $test$plusargs("boot_sweep");
    if (!$value$plusargs("event_samples=%d", event_samples))
      event_samples = 0;
    stray_events = $test$plusargs("stray_events");
    event_state  = 32'h2545_F491 ^ seed;
    for (int k = 0; k < 4; k++)
      preload[k] = $test$plusargs("preload") ? 32'hFFFF_FFF8 - 32'(3 * k) : 32'd0;

    load_memory(program_file);

    core_rst_n     = 1'b0;
    uncore_rst_n   = 1'b0;
    cfg_in_shift   = 1'b0;
    cfg_in_data    = 1'b0;
    cfg_in_commit  = 1'b0;
    slice_loaded   = 1'b0;
    withhold_ready = 1'b0;
    reads_reported = 1'b0;
    boot_pending   = 1'b0;
    boot_checked   = 0;
    epoch          = 0;
    resets_done    = 0;
    injection_done = 1'b0;
    accepted_count = 0;
    delivered_beats = 0;
    dropped_beats  = 0;
    commits_out    = 0;
    lost_requests  = 0;
    both_requests  = 0;
    aborts         = 0;
    cycles         = 0;
    core_was_alive = 1'b0;
    request_before = '0;
    alive_low_cycles = 0;
    monitor_enable = 1'b0;
    slice_reset_sync = '0;
    repeat (4)
      @(posedge uncore_clk);
    #(period * 0.3);
    core_rst_n   = 1'b1;
    uncore_rst_n = 1'b1;
    @(posedge core_clk);
    monitor_enable = 1'b1;

    // Counters near the wrap, set while the core is out of reset but not
    // yet loaded, so that no event can arrive at the same time
    if ($test$plusargs("preload")) begin
      repeat (4)
        @(posedge core_clk);
      preload_counters();
      event_count = preload;
    end
    load_config();

    // resets in mid-traffic, each while a request is open
    for (int i = 0; i < core_resets; i++) begin
      wait_requests(accepted_count + reset_after + int'(random_below(10)));
      core_reset(i == 0);
      resets_done++;
      // a second reset while the slice still drains the first one
      if (i == 1) begin
        wait (home_core_alive);
        repeat (1 + random_below(8))
          @(posedge core_clk);
        #(period / 10);
        core_reset(1'b0);
        resets_done++;
      end
    end
    // uncore resets with a request taken, then with one offered
    for (int i = 0; i < uncore_resets; i++) begin
      if (i % 2 == 0)
        wait_requests(accepted_count + reset_after + int'(random_below(10)));
      else
        wait_offer(accepted_count + reset_after + int'(random_below(10)));
      uncore_reset();
    end

    if ($test$plusargs("mhartid_sweep"))
      mhartid_sweep();
    if ($test$plusargs("boot_sweep"))
      boot_sweep();
    injection_done = 1'b1;
  end

  // end of test
  int cycles;

  always @(posedge core_clk) begin
    cycles++;
    if (cycles > TIMEOUT)
      fail("timeout");
  end

  task automatic run_to_halt(string file);
    wait (!core_halted);
    forever begin
      @(posedge core_clk);
      if (core_halted && injection_done) begin
        repeat (4)
          @(posedge core_clk);
        if (core_halted)
          break;
      end
    end
    $display("halted after %0d cycles: %0d requests, %0d beats, %0d dropped, %0d lost, %0d aborts, %0d core resets, %0d cycles with both caches waiting",
             cycles, accepted_count, delivered_beats, dropped_beats, lost_requests, aborts, epoch, both_requests);
    if (memory[RESULT_WORD] != 32'h1)
      fail($sformatf("%s: program result %h, check %0d failed", file, memory[RESULT_WORD],
                     memory[RESULT_WORD][15:0]));
  endtask

  initial begin
    @(posedge core_rst_n);
    run_to_halt(program_file);

    // The second program is loaded over the first during a core reset, so a
    // line that the reset left valid in either cache runs or reads old data.
    if (second_program != "") begin
      #(period / 10);
      core_rst_n = 1'b0;
      load_memory(second_program);
      core_reset(1'b0);
      resets_done++;
      run_to_halt(second_program);
    end

    if (core_resets > 0 && dropped_beats == 0)
      fail("no response was dropped, so the stale-response case was not exercised");
    if (uncore_resets > 0 && lost_requests == 0)
      fail("no request was open at an uncore reset, so the abort was not exercised");
`ifndef TB_PORTS_ONLY
    if (uncore_resets > 0 && aborts == 0)
      fail("the miss port was never busy while the slice was down");
`endif
    if (check_reads && !reads_reported)
      fail("the mhartid program did not write the count of its reads");
    if (epoch != resets_done)
      fail($sformatf("%0d core resets applied but the slice saw %0d", resets_done, epoch));
    if (EVENTS) begin
      $display("events: %0d %0d %0d %0d sent by kind, %0d without a beat, %0d sample groups exact, %0d bounded",
               events_sent[0], events_sent[1], events_sent[2], events_sent[3], strays_sent, samples_exact,
               samples_cold);
      if (samples_exact < event_samples)
        fail($sformatf("%0d sample groups matched exactly, expected at least %0d", samples_exact, event_samples));
      if (event_samples > 0 && core_resets > 0 && exact_after_core_reset == 0)
        fail("no sample group was read after the last core reset");
      if (event_samples > 0 && uncore_resets > 0 && exact_after_uncore_reset == 0)
        fail("no sample group was read after the last uncore reset");
      if (stray_events && strays_sent == 0)
        fail("no event was sent without a response beat");
      for (int k = 0; k < 4; k++)
        if (event_samples > 0 && preload[k] != 0 && !wrapped[k])
          fail($sformatf("hpmcounter%0d was not seen to wrap", k + 3));
    end
    $display("PASS %s%s", program_file, second_program == "" ? "" : {" then ", second_program});
    $display("BENCH PASS");
    $finish;
  end

endmodule
