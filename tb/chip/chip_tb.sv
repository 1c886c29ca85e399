// Self-checking testbench of the whole chip
module chip_tb;

  import chip_tb_pkg::*;
  import chip_arrangement_pkg::*;

  localparam int CORE_HALF_PERIOD = 5;
  localparam int SLICE_BITS = $clog2(NSLICE);

  // Run options
  string  test = "smoke";
  string  inject = "";
  string  image_file;
  string  boot_file;
  string  dump_file;
  int     seed = 1;
  longint timeout = 400_000;
  int     ready_percent = 70;
  int     latency_max = 12;

  // Both clocks from one source, uncore rising with every other core edge
  logic core_clk = 1'b0;
  logic uncore_clk = 1'b0;

  initial forever begin
    #(CORE_HALF_PERIOD) core_clk = 1'b0;
    #(CORE_HALF_PERIOD);
    core_clk = 1'b1;
    uncore_clk = !uncore_clk;
  end

  // Resets and what the partitions make of them
  logic core_rst_n [NCORE];
  logic uncore_rst_n;
  logic core_running [NCORE];
  logic uncore_running;
  logic core_halted [NCORE];

  reset_model uncore_reset (.clk(uncore_clk), .rst_n_port(uncore_rst_n), .running(uncore_running));

  // Configuration chains, each loaded from its own chip ports
  logic        cfg_shift [NCHAIN];
  logic        cfg_data [NCHAIN];
  logic        cfg_commit [NCHAIN];
  logic        cfg_tail_shift [NCHAIN];
  logic        cfg_tail_data [NCHAIN];
  logic        cfg_tail_commit [NCHAIN];
  logic        core_loaded [NCORE];
  logic [39:0] core_config [NCORE];
  logic        slice_loaded [NSLICE];
  logic [7:0]  slice_config [NSLICE];
  bit   [31:0] boot [NCORE];
  bit          config_stream [NCHAIN][$];
  bit          tail_bits [NCHAIN][1024];
  int          tail_length [NCHAIN];
  int          tail_commits [NCHAIN];

  // Memory ports, by slice identity
  logic        mem_req_valid  [NSLICE];
  logic        mem_req_ready  [NSLICE];
  logic        mem_req_write  [NSLICE];
  logic [29:0] mem_req_addr   [NSLICE];
  logic [31:0] mem_req_wdata  [NSLICE];
  logic [3:0]  mem_req_wmask  [NSLICE];
  logic        mem_resp_valid [NSLICE];
  logic        mem_resp_last  [NSLICE];
  logic [63:0] mem_resp_data  [NSLICE];

  `include "chip_wiring.svh"

  // Memory model
  typedef struct packed {
    logic [29:0]  addr;
    logic [127:0] data;
    longint       due;
    logic         hold;
    logic         held;
  } response_t;

  response_t responses [NSLICE][$];
  int        next_beat [NSLICE];
  int        memory_reads [NSLICE];
  int        memory_writes [NSLICE];

  // Holding one refill, or all traffic, builds the reset cases
  bit          hold_armed;
  bit [27:0]   hold_line;
  bit          hold_active;
  bit          hold_release;
  bit          hold_all;
  longint      hold_delivered_cycle;

  // Lines read from memory since the last uncore reset, which the slices
  // should still hold
  bit          slice_lines [bit [27:0]];

  function automatic int owner(bit [29:0] word_address);
    return NSLICE == 1 ? 0 : int'(word_address[2 +: (SLICE_BITS > 0 ? SLICE_BITS : 1)]);
  endfunction

  always @(posedge uncore_clk) begin
    cycle++;
    for (int j = 0; j < NSLICE; j++) begin
      automatic bit slice_ok = uncore_running && slice_loaded[j];

      if (mem_req_valid[j] && !slice_ok)
        error($sformatf("%s mem_req_valid high while in reset or not loaded", SLICE_NAME[j]));

      if (mem_req_valid[j] && mem_req_ready[j] && uncore_rst_n) begin
        if (owner(mem_req_addr[j]) != j)
          error($sformatf("%s requests %08x, a line it does not own", SLICE_NAME[j],
                          {mem_req_addr[j], 2'b00}));
        if (mem_req_write[j]) begin
          write_word(mem_req_addr[j], mem_req_wdata[j], mem_req_wmask[j]);
          memory_writes[j]++;
        end else begin
          automatic response_t response;
          response.addr = mem_req_addr[j];
          response.data = {line_beat(mem_req_addr[j], 1), line_beat(mem_req_addr[j], 0)};
          response.due  = cycle + longint'(random(1, latency_max));
          response.hold = hold_armed && mem_req_addr[j][29:2] == hold_line;
          response.held = response.hold;
          if (response.hold) begin
            hold_armed  = 1'b0;
            hold_active = 1'b1;
          end
          responses[j].push_back(response);
          memory_reads[j]++;
          slice_lines[mem_req_addr[j][29:2]] = 1'b1;
        end
      end

      // The memory controller is reset with the uncore and answers nothing in flight
      mem_resp_valid[j] <= 1'b0;
      mem_resp_last[j]  <= 1'b0;
      if (!uncore_rst_n) begin
        slice_lines.delete();
        responses[j].delete();
        next_beat[j] = 0;
        hold_active = 1'b0;
        hold_release = 1'b0;
        mem_req_ready[j] <= 1'b0;
      end else begin
        mem_req_ready[j] <= !hold_all && chance(ready_percent);
        if (responses[j].size() != 0) begin
          if (responses[j][0].hold && hold_release) begin
            responses[j][0].hold = 1'b0;
            responses[j][0].due  = cycle;
          end
          if (!responses[j][0].hold && !hold_all && responses[j][0].due <= cycle) begin
            mem_resp_valid[j] <= 1'b1;
            mem_resp_last[j]  <= next_beat[j] == 1;
            mem_resp_data[j]  <= responses[j][0].data[64 * next_beat[j] +: 64];
            if (next_beat[j] == 1) begin
              if (responses[j][0].held) begin
                hold_active = 1'b0;
                hold_release = 1'b0;
                hold_delivered_cycle = cycle;
              end
              void'(responses[j].pop_front());
              next_beat[j] = 0;
            end else begin
              next_beat[j] = 1;
              responses[j][0].due = cycle + longint'(random(1, 3));
            end
          end
        end
      end
    end
  end

  // Every wait of the sequences is bounded here, whatever it waits for
  always @(posedge uncore_clk)
    if (cycle > 3 * timeout + 50_000) begin
      $display("ERROR cycle %0d: watchdog, the test did not finish", cycle);
      $display("FAIL %s", test);
      $finish;
    end

  // Timing helpers, each ending just after a clock edge
  task automatic uncore_cycles(int count);
    repeat (count) @(posedge uncore_clk);
    #1;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  function automatic bit all_halted();
    for (int h = 0; h < NCORE; h++)
      if (!core_halted[h] || !core_running[h]) return 1'b0;
    return 1'b1;
  endfunction

  // Configuration load. The tails are kept in fixed arrays, because with a
  // single chain Verilator 5.046 loses the loader's delete() on an array of
  // one queue that this process pushes to.
  always @(posedge uncore_clk)
    for (int c = 0; c < NCHAIN; c++) begin
      if (cfg_tail_shift[c]) begin
        if (tail_length[c] < $size(tail_bits, 2)) tail_bits[c][tail_length[c]] = cfg_tail_data[c];
        tail_length[c]++;
      end
      if (cfg_tail_commit[c]) tail_commits[c]++;
    end

  function automatic bit [39:0] stage_value(int stage);
    int index = STAGE_INDEX[stage];
    return STAGE_IS_CORE[stage] ? {boot[index], 8'(index)} : 40'(index);
  endfunction

  function automatic int longest_stream();
    int longest = 0;
    for (int c = 0; c < NCHAIN; c++)
      if (config_stream[c].size() > longest) longest = config_stream[c].size();
    return longest;
  endfunction

  // All chains shift in the same cycles, a shorter one starting later, so
  // that every stream ends in the same cycle. With +inject=skip_last_chain
  // the last chain is never loaded.
  task automatic shift_streams();
    int longest = longest_stream();
    for (int i = 0; i < longest; i++) begin
      for (int c = 0; c < NCHAIN; c++) begin
        int bit_index = i - (longest - config_stream[c].size());
        if (inject == "skip_last_chain" && c == NCHAIN - 1) bit_index = -1;
        cfg_shift[c] = bit_index >= 0;
        cfg_data[c] = bit_index >= 0 ? config_stream[c][bit_index] : 1'b0;
      end
      uncore_cycles(1);
    end
    for (int c = 0; c < NCHAIN; c++) begin
      cfg_shift[c] = 1'b0;
      cfg_data[c] = 1'b0;
    end
  endtask

  // Shift starts one cycle after the synchronized uncore reset is released,
  // at the third uncore edge after the port rises, because on the chip a
  // release that reaches a synchronizer close to an edge is taken an edge
  // later. With +inject=early_config it starts two cycles sooner, while the
  // partitions still hold the reset, and they must miss it.
  task automatic load_config();
    int depth = 0;
    for (int c = 0; c < NCHAIN; c++) config_stream[c].delete();
    for (int stage = NSTAGE - 1; stage >= 0; stage--) begin
      bit [39:0] value = stage_value(stage);
      for (int b = (STAGE_IS_CORE[stage] ? 39 : 7); b >= 0; b--)
        config_stream[STAGE_CHAIN[stage]].push_back(value[b]);
    end
    for (int c = 0; c < NCHAIN; c++) begin
      int stages = 0;
      for (int stage = 0; stage < NSTAGE; stage++) stages += STAGE_CHAIN[stage] == c;
      if (stages > depth) depth = stages;
    end

    if (inject == "early_config") begin
      while (!uncore_reset.meta) uncore_cycles(1);
    end else begin
      while (!uncore_running) uncore_cycles(1);
      uncore_cycles(1);
    end
    for (int c = 0; c < NCHAIN; c++) begin
      tail_length[c] = 0;
      tail_commits[c] = 0;
    end

    shift_streams();
    for (int c = 0; c < NCHAIN; c++) cfg_commit[c] = inject != "skip_last_chain" || c != NCHAIN - 1;
    uncore_cycles(1);
    for (int c = 0; c < NCHAIN; c++) cfg_commit[c] = 1'b0;
    uncore_cycles(depth + 1);

    for (int h = 0; h < NCORE; h++)
      if (!core_loaded[h] || core_config[h] !== {boot[h], 8'(h)})
        error($sformatf("%s loaded %0d with %010x, expected %010x", CORE_NAME[h], core_loaded[h],
                        core_config[h], {boot[h], 8'(h)}));
    for (int j = 0; j < NSLICE; j++)
      if (!slice_loaded[j] || slice_config[j] !== 8'(j))
        error($sformatf("%s loaded %0d with %02x, expected %02x", SLICE_NAME[j], slice_loaded[j],
                        slice_config[j], j));

    // Shifting the streams once more pushes the loaded ones out of the tails
    // without touching the committed fields, which checks length and order.
    shift_streams();
    uncore_cycles(depth + 2);
    for (int c = 0; c < NCHAIN; c++) begin
      int length = config_stream[c].size();
      int differ = 0;
      if (tail_length[c] == 2 * length)
        for (int i = 0; i < 2 * length; i++)
          differ += tail_bits[c][i] != (i < length ? 1'b0 : config_stream[c][i - length]);
      if (tail_commits[c] != 1)
        error($sformatf("commit left the tail of configuration chain %0d %0d times", c, tail_commits[c]));
      if (tail_length[c] != 2 * length || differ != 0)
        error($sformatf("configuration chain tail %0d gave %0d bits, %0d unlike the %0d expected", c,
                        tail_length[c], differ, 2 * length));
    end
  endtask

  // Resets are asserted and released between clock edges, as they are
  // asynchronous. With pick_phase the synchronized release falls on a mid
  // edge or an uncore edge as asked, two core edges after the port rises.
  task automatic pulse_core_reset(int hart, int length, bit release_at_mid = 1'b0, bit pick_phase = 1'b0);
    #(random(1, 2 * CORE_HALF_PERIOD - 2));
    core_rst_n[hart] = 1'b0;
    core_cycles(length);
    if (pick_phase)
      while (uncore_clk == release_at_mid) core_cycles(1);
    #(random(0, 2 * CORE_HALF_PERIOD - 3));
    core_rst_n[hart] = 1'b1;
  endtask

  // Returns once the home link monitor has seen the synchronized release
  task automatic wait_core_released(int hart);
    while (!core_running[hart]) core_cycles(1);
    core_cycles(1);
  endtask

  task automatic pulse_uncore_reset(int length);
    #(random(1, 2 * CORE_HALF_PERIOD - 2));
    uncore_rst_n = 1'b0;
    uncore_cycles(length);
    if (inject == "idle_valid_uncore_reset") begin
      force_idle_valid(1'b1, 1'b1);
      uncore_cycles(1);
      force_idle_valid(1'b0, 1'b1);
    end
    #(random(0, 2 * CORE_HALF_PERIOD - 3));
    uncore_rst_n = 1'b1;
  endtask

  task automatic start_chip();
    hold_armed = 1'b0;
    hold_active = 1'b0;
    hold_release = 1'b0;
    hold_all = 1'b0;
    uncore_rst_n = 1'b0;
    for (int h = 0; h < NCORE; h++) core_rst_n[h] = 1'b0;
    for (int c = 0; c < NCHAIN; c++) begin
      cfg_shift[c] = 1'b0;
      cfg_data[c] = 1'b0;
      cfg_commit[c] = 1'b0;
    end
    uncore_cycles(4);
    clear_link_state();
    checks_on = 1'b1;
    uncore_cycles(4);
    if (inject == "ready_in_reset") force_home_ready(1'b1);
    if (inject == "chain_ready_in_reset") force_chain_ready(1'b1);
    if (inject == "memory_request_in_reset") force mem_req_valid[0] = 1'b1;
    if (inject == "idle_valid_in_reset") force_idle_valid(1'b1, 1'b0);
    uncore_cycles(2);
    if (inject == "ready_in_reset") force_home_ready(1'b0);
    if (inject == "chain_ready_in_reset") force_chain_ready(1'b0);
    if (inject == "memory_request_in_reset") release mem_req_valid[0];
    if (inject == "idle_valid_in_reset") force_idle_valid(1'b0, 1'b0);
    uncore_rst_n = 1'b1;
    for (int h = 0; h < NCORE; h++) core_rst_n[h] = 1'b1;
    load_config();
  endtask

  task automatic wait_halted();
    longint start = cycle;
    while (!all_halted()) begin
      if (cycle - start > timeout) begin
        for (int h = 0; h < NCORE; h++)
          if (!core_halted[h])
            error($sformatf("%s did not halt within %0d uncore cycles, last request %08x", CORE_NAME[h],
                            timeout, {link_last_addr[h], 2'b00}));
        return;
      end
      uncore_cycles(1);
    end
  endtask

  task automatic drain();
    int quiet = 0;
    longint start = cycle;
    while (quiet < 20 && cycle - start < 10_000) begin
      bit busy = 1'b0;
      for (int h = 0; h < NCORE; h++) busy |= link_outstanding[h] != 0;
      for (int j = 0; j < NSLICE; j++) busy |= responses[j].size() != 0 || mem_req_valid[j];
      quiet = busy ? 0 : quiet + 1;
      uncore_cycles(1);
    end
    if (quiet < 20) error("traffic still in flight after every core halted");
  endtask

  // A read miss of the hart to a slice other than its home, held in memory
  task automatic hold_remote_miss(int hart, output bit found);
    longint start = cycle;
    int seen = link_transfers[hart];
    found = 1'b0;
    while (!found && cycle - start < timeout && !core_halted[hart]) begin
      uncore_cycles(1);
      if (link_transfers[hart] == seen) continue;
      seen = link_transfers[hart];
      if (link_last_write[hart] || owner(link_last_addr[hart]) == HOME_SLICE[hart]) continue;
      hold_line = link_last_addr[hart][29:2];
      hold_armed = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 200 && !hold_active && link_outstanding[hart] != 0;
           wait_cycles++)
        uncore_cycles(1);
      hold_armed = 1'b0;
      if (hold_active && link_outstanding[hart] != 0) begin
        found = 1'b1;
      end else if (hold_active) begin
        hold_release = 1'b1;
        while (hold_active) uncore_cycles(1);
      end
    end
  endtask

  // Tests
  int core_reset_hart = -1;
  bit running_at_uncore_reset [NCORE];

  task automatic run_core_reset(int hart, int resets, int release_delay);
    bit found;
    int stale;
    longint release_cycle;
    core_reset_hart = hart;
    hold_remote_miss(hart, found);
    if (!found) begin
      error($sformatf("%s never held a read miss to a remote slice that went to memory", CORE_NAME[hart]));
      return;
    end
    $display("cycle %0d: %s holds a remote miss of %08x, refill held in memory", cycle, CORE_NAME[hart],
             {link_last_addr[hart], 2'b00});
    core_cycles(random(0, 8));
    stale = link_stale[hart];
    for (int i = 0; i < resets; i++) begin
      if (i > 0) core_cycles(random(1, 6));
      pulse_core_reset(hart, random(3, 10));
    end
    wait_core_released(hart);
    release_cycle = link_release_cycle[hart];
    if (link_stale[hart] == stale)
      error($sformatf("%s had no request outstanding when its reset came", CORE_NAME[hart]));

    // Let the stale refill go once the core has a new miss waiting, which is
    // when taking it would corrupt the new fill
    while (link_first_valid_cycle[hart] == 0 && !core_halted[hart]) uncore_cycles(1);
    uncore_cycles(release_delay);
    hold_release = 1'b1;
    while (hold_active) uncore_cycles(1);
    $display("cycle %0d: %s out of reset at cycle %0d after %0d resets, new miss presented at cycle %0d, stale refill delivered at cycle %0d",
             cycle, CORE_NAME[hart], release_cycle, resets, link_first_valid_cycle[hart], hold_delivered_cycle);
    if (hold_delivered_cycle < link_first_valid_cycle[hart])
      error("the stale refill left memory before the core presented its new miss");
    while (!link_first_seen[hart] && !core_halted[hart]) uncore_cycles(1);
    if (!link_first_seen[hart] || link_first_write[hart] || link_first_addr[hart][29:2] != boot[hart][31:4])
      error($sformatf("%s did not restart with a fetch of its boot line %08x, first request %08x",
                      CORE_NAME[hart], boot[hart], {link_first_addr[hart], 2'b00}));
  endtask

  task automatic run_uncore_reset(int settle, bit quick_memory);
    longint start;
    int holding;
    uncore_cycles(settle);
    if (all_halted()) begin
      error("every core halted before the uncore reset");
      return;
    end
    // A miss still open 30 cycles after it was taken waits on the held
    // memory, so it cannot finish before the reset lands
    hold_all = 1'b1;
    start = cycle;
    do begin
      uncore_cycles(1);
      holding = 0;
      for (int h = 0; h < NCORE; h++)
        holding += (link_outstanding[h] != 0 && cycle - link_last_cycle[h] > 30) || core_halted[h];
    end while (holding < NCORE && cycle - start < 2000);
    holding = 0;
    for (int h = 0; h < NCORE; h++) holding += link_outstanding[h] != 0 && cycle - link_last_cycle[h] > 30;
    $display("cycle %0d: uncore reset with %0d of %0d cores holding a miss", cycle, holding, NCORE);
    if (holding == 0) error("no core held a miss at the uncore reset");
    if (quick_memory) begin
      ready_percent = 100;
      latency_max = 1;
    end
    for (int h = 0; h < NCORE; h++) running_at_uncore_reset[h] = !core_halted[h];
    pulse_uncore_reset(random(3, 10));
    hold_all = 1'b0;
    load_config();
  endtask

  task automatic run_first_cycle();
    // A core reset with nothing in flight, released at either phase, so the
    // boot fetch is the first thing the home link sees
    for (int h = 0; h < NCORE; h++) begin
      automatic string release_edge = h % 2 == 1 ? "a mid" : "an uncore";
      while (link_outstanding[h] != 0 && !core_halted[h]) core_cycles(1);
      if (core_halted[h]) begin
        error($sformatf("%s halted before its core reset", CORE_NAME[h]));
        continue;
      end
      pulse_core_reset(h, random(3, 6), h % 2 == 1, 1'b1);
      wait_core_released(h);
      while (!link_first_seen[h] && !core_halted[h]) uncore_cycles(1);
      $display("cycle %0d: %s released at %s edge in cycle %0d, first request %08x presented %0d and accepted %0d uncore cycles later",
               cycle, CORE_NAME[h], release_edge, link_release_cycle[h], {link_first_addr[h], 2'b00},
               link_first_valid_cycle[h] - link_release_cycle[h], link_first_cycle[h] - link_release_cycle[h]);
      if (link_first_write[h] || link_first_addr[h][29:2] != boot[h][31:4])
        error($sformatf("%s did not restart with a fetch of its boot line", CORE_NAME[h]));
    end

    // A stale refill let go in the cycle the core presents its new miss
    run_core_reset(0, 1, 0);

    // Uncore reset with a memory that takes every request at once
    run_uncore_reset(random(50, 200), 1'b1);
  endtask

  // An uncore reset between the two beats of a read. A read of a line that
  // the home slice has read from memory since the last uncore reset should
  // hit, so its beats come two and three cycles after the transfer. The
  // reset port falls in the cycle after the transfer, and the synchronizer
  // then lets the first beat out and stops the last. A read that missed
  // after all is only an ordinary uncore reset, and the test tries again.
  task automatic run_uncore_reset_beats();
    int seen [NCORE];
    int splits = 0;
    for (int h = 0; h < NCORE; h++) splits += event_split_reads[h];
    for (int attempt = 1; attempt <= 20; attempt++) begin
      int hart = -1;
      int total = 0;
      longint start = cycle;
      for (int h = 0; h < NCORE; h++) seen[h] = link_transfers[h];
      while (hart < 0 && cycle - start < timeout && !all_halted()) begin
        uncore_cycles(1);
        for (int h = 0; h < NCORE; h++) begin
          if (link_transfers[h] == seen[h]) continue;
          seen[h] = link_transfers[h];
          if (!link_last_write[h] && owner(link_last_addr[h]) == HOME_SLICE[h]
              && slice_lines.exists(link_last_addr[h][29:2]))
            hart = h;
        end
      end
      if (hart < 0) break;
      for (int h = 0; h < NCORE; h++) running_at_uncore_reset[h] = !core_halted[h];
      pulse_uncore_reset(random(3, 6));
      load_config();
      for (int h = 0; h < NCORE; h++) total += event_split_reads[h];
      if (total > splits) begin
        $display("cycle %0d: uncore reset between the beats of %s read %08x, attempt %0d", cycle, CORE_NAME[hart],
                 {link_last_addr[hart], 2'b00}, attempt);
        return;
      end
      $display("cycle %0d: uncore reset after %s read %08x, attempt %0d, which was not between its beats", cycle,
               CORE_NAME[hart], {link_last_addr[hart], 2'b00}, attempt);
    end
    error("no uncore reset fell between the two beats of a read");
  endtask

  // Run
  initial begin
    automatic string ends;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout=%d", timeout));
    if (!$value$plusargs("image=%s", image_file) || !$value$plusargs("boot=%s", boot_file)
        || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "+image, +boot and +dump are required");
    if ($test$plusargs("trace")) begin
      $dumpfile("chip_tb.fst");
      $dumpvars(0, chip_tb);
    end
    event_inject = inject;
    seed_random(seed);
    load_image(image_file);
    $readmemh(boot_file, boot);
    ends = ENDS_JOINED ? "joined" : "at chip ports";
    $display("test %s, seed %0d, %0d cores, %0d slices, %0d configuration chains, outer chain ports %s", test, seed,
             NCORE, NSLICE, NCHAIN, ends);

    start_chip();

    case (test)
      "smoke": ;
      "core_reset_mid": run_core_reset(seed % NCORE, 1, random(0, 20));
      "core_reset_twice": run_core_reset(seed % NCORE, 2, random(0, 20));
      "uncore_reset_mid": run_uncore_reset(random(300, 1500), 1'b0);
      "first_cycle_after_reset": run_first_cycle();
      "uncore_reset_beats": run_uncore_reset_beats();
      default: $fatal(1, "unknown test %s", test);
    endcase

    // A wrong kind, or an event with no last beat, on the first core's link
    if (inject == "event_kind" || inject == "event_valid") begin
      uncore_cycles(200);
      if (inject == "event_kind") force_event_kind(1'b1);
      else force_event_valid(1'b1);
      uncore_cycles(400);
      force_event_kind(1'b0);
      force_event_valid(1'b0);
    end

    // The idle link's receiver not ready while its slice runs
    if (inject == "idle_ready") begin
      uncore_cycles(100);
      force_idle_ready(1'b1);
      uncore_cycles(4);
      force_idle_ready(1'b0);
    end

    if (inject == "stale_response") begin
      while (link_outstanding[0] == 0) uncore_cycles(1);
      force_home_response(1'b1);
      uncore_cycles(4);
      force_home_response(1'b0);
    end

    wait_halted();
    drain();
    finish();
  end

  task automatic finish();
    int writes = 0;
    int reissued = 0;

    for (int h = 0; h < NCORE; h++) begin
      if (link_uncached_reads[h] == 0 || link_uncached_writes[h] == 0)
        error($sformatf("%s made no uncached read or no uncached write", CORE_NAME[h]));
      if (link_aborted[h].size() != 0)
        error($sformatf("%s never issued its aborted miss of %08x again", CORE_NAME[h],
                        {link_aborted[h][0], 2'b00}));
      reissued += link_reissued[h];
      $display("%s: %0d requests, %0d uncached, %0d dropped by core reset, %0d beats while in reset, %0d aborted and issued again",
               CORE_NAME[h], link_transfers[h], link_uncached_reads[h] + link_uncached_writes[h],
               link_stale[h], link_beats_in_reset[h], link_reissued[h]);
    end
    for (int j = 0; j < NSLICE; j++) begin
      $display("%s memory port: %0d line reads, %0d word writes", SLICE_NAME[j], memory_reads[j],
               memory_writes[j]);
      if (memory_reads[j] == 0) error($sformatf("%s never read memory", SLICE_NAME[j]));
      writes += memory_writes[j];
    end
    $display("chain: %0d flits", chain_transfers);
    if (NSLICE > 1 && chain_transfers == 0) error("no flit crossed the chain");
    if (writes == 0) error("no write reached memory");
    if (test == "uncore_reset_mid" && reissued == 0) error("no miss was aborted and issued again");

    // Counter samples checked exactly, also after the resets of the test
    if (EVENTS) begin
      for (int h = 0; h < NCORE; h++) begin
        $display("%s events: %0d %0d %0d %0d counted by kind, %0d sample groups exact, %0d bounded, %0d reads split by an uncore reset",
                 CORE_NAME[h], event_counted[h][0], event_counted[h][1], event_counted[h][2], event_counted[h][3],
                 event_samples_exact[h], event_samples_bounded[h], event_split_reads[h]);
        if (event_samples_exact[h] == 0)
          error($sformatf("%s wrote no sample group that could be checked exactly", CORE_NAME[h]));
        if (running_at_uncore_reset[h] && event_exact_since_uncore_reset[h] == 0)
          error($sformatf("%s wrote no sample group after the last uncore reset", CORE_NAME[h]));
      end
      if (core_reset_hart >= 0 && event_exact_since_core_reset[core_reset_hart] == 0)
        error($sformatf("%s wrote no sample group after its core reset", CORE_NAME[core_reset_hart]));
    end

    dump_written(dump_file);
    if (errors == 0) $display("PASS %s", test);
    else $display("FAIL %s with %0d errors", test, errors);
    $finish;
  endtask

endmodule
