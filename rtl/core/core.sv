// Core partition master: the RV32IM pipeline with its instruction and data
// caches, the miss port to the home slice and the configuration stage. The
// configuration stage runs on the uncore clock and the rest on the core clock,
// each domain under its own synchronized reset.
module core #(parameter bit L2_EVENTS = 0) (
  input  logic        core_clk,
  input  logic        uncore_clk,
  input  logic        core_rst_n,
  input  logic        uncore_rst_n,
  output logic        core_halted,

  output logic        home_req_valid,
  output logic        home_req_write,
  output logic [29:0] home_req_addr,
  output logic [31:0] home_req_wdata,
  output logic [3:0]  home_req_wmask,
  output logic        home_core_alive,
  input  logic        home_req_ready,
  input  logic        home_resp_valid,
  input  logic        home_resp_last,
  input  logic [63:0] home_resp_data,
  input  logic        home_phase,
  input  logic        home_slice_alive,
`ifdef CORE_L2_EVENTS
  input  logic        home_event_valid,
  input  logic [1:0]  home_event_kind,
`endif
  input  logic        cfg_in_shift,
  input  logic        cfg_in_data,
  input  logic        cfg_in_commit,
  output logic        cfg_out_shift,
  output logic        cfg_out_data,
  output logic        cfg_out_commit
);

  // resets
  logic rst_n, uncore_rst_sync_n;

  reset_sync core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (rst_n)
  );

  reset_sync uncore_reset (
    .clk         (uncore_clk),
    .rst_n_async (uncore_rst_n),
    .rst_n       (uncore_rst_sync_n)
  );

  // configuration; bits 1 and 0 of boot_addr are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] boot_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  hart_id;
  logic        cfg_loaded, loaded_q, loaded;

  cfg_stage #(.W(40)) config_stage (
    .clk        (uncore_clk),
    .rst_n      (uncore_rst_sync_n),
    .in_shift   (cfg_in_shift),
    .in_data    (cfg_in_data),
    .in_commit  (cfg_in_commit),
    .out_shift  (cfg_out_shift),
    .out_data   (cfg_out_data),
    .out_commit (cfg_out_commit),
    .cfg        ({boot_addr, hart_id}),
    .loaded     (cfg_loaded)
  );

  // Every user of the configuration in the core domain takes loaded, which
  // is high only while the configuration stage holds a loaded configuration:
  // the register delays its rise by one core cycle, and the stage's own flag
  // ends it at the uncore edge that clears boot_addr and hart_id. The uncore
  // domain shares the clock source, so both are timed paths.
  always_ff @(posedge core_clk)
    if (!rst_n)
      loaded_q <= 1'b0;
    else
      loaded_q <= cfg_loaded;

  assign loaded = loaded_q && cfg_loaded;

  // Hold home_core_alive low for at least two core cycles, so the slice sees
  // it at an uncore edge even when the reset lasted one cycle.
  logic alive_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alive_delay     <= 1'b0;
      home_core_alive <= 1'b0;
    end else begin
      alive_delay     <= 1'b1;
      home_core_alive <= alive_delay;
    end
  end

  // pipeline
  logic [9:2]  fetch_index;
  logic [31:4] fetch_line;
  logic        fetch_miss_enable;
  logic        icache_ready;
  logic        icache_hit;
  logic [31:0] icache_instr;
  logic        ex_access;
  logic [9:2]  ex_addr;
  logic        mem_load;
  logic        mem_store;
  logic [31:2] mem_addr;
  logic [31:0] mem_wdata;
  logic [3:0]  mem_wmask;
  logic        dcache_stall;
  logic        dcache_load_done;
  logic        dcache_op_done;
  logic [31:0] dcache_load_word;
`ifdef CORE_L2_EVENTS
  logic [3:0][31:0] hpm_counters;
`endif

  core_pipeline pipeline (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .loaded            (loaded),
    .boot_addr         (boot_addr[31:2]),
    .hart_id           (hart_id),
`ifdef CORE_L2_EVENTS
    .hpm_counters      (hpm_counters),
`endif
    .halted            (core_halted),
    .fetch_index       (fetch_index),
    .fetch_line        (fetch_line),
    .fetch_miss_enable (fetch_miss_enable),
    .icache_ready      (icache_ready),
    .icache_hit        (icache_hit),
    .icache_instr      (icache_instr),
    .ex_access         (ex_access),
    .ex_addr           (ex_addr),
    .mem_load          (mem_load),
    .mem_store         (mem_store),
    .mem_word_addr     (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_wmask         (mem_wmask),
    .dcache_stall      (dcache_stall),
    .dcache_load_done  (dcache_load_done),
    .dcache_op_done    (dcache_op_done),
    .dcache_load_word  (dcache_load_word)
  );

  // caches
  logic        icache_req;
  logic [29:0] icache_addr;
  logic        icache_beat;
  logic        dcache_req;
  logic        dcache_write;
  logic [29:0] dcache_addr;
  logic        dcache_beat;
  logic        beat_index;
  logic        beat_last;

  core_icache icache (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .read_addr   (fetch_index),
    .pc          (fetch_line),
    .miss_enable (fetch_miss_enable),
    .ready       (icache_ready),
    .hit         (icache_hit),
    .instr       (icache_instr),
    .miss_req    (icache_req),
    .miss_addr   (icache_addr),
    .beat        (icache_beat),
    .beat_index  (beat_index),
    .beat_last   (beat_last),
    .resp_data   (home_resp_data)
  );

  core_dcache dcache (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .ex_access  (ex_access),
    .ex_addr    (ex_addr),
    .mem_load   (mem_load),
    .mem_store  (mem_store),
    .mem_addr   (mem_addr),
    .stall      (dcache_stall),
    .load_done  (dcache_load_done),
    .op_done    (dcache_op_done),
    .load_word  (dcache_load_word),
    .miss_req   (dcache_req),
    .miss_write (dcache_write),
    .miss_addr  (dcache_addr),
    .beat       (dcache_beat),
    .beat_index (beat_index),
    .beat_last  (beat_last),
    .resp_data  (home_resp_data)
  );

  // home link
  core_miss_port miss_port (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .loaded           (loaded),
    .icache_req       (icache_req),
    .icache_addr      (icache_addr),
    .icache_beat      (icache_beat),
    .dcache_req       (dcache_req),
    .dcache_write     (dcache_write),
    .dcache_addr      (dcache_addr),
    .dcache_wdata     (mem_wdata),
    .dcache_wmask     (mem_wmask),
    .dcache_beat      (dcache_beat),
    .beat_index       (beat_index),
    .beat_last        (beat_last),
    .home_req_valid   (home_req_valid),
    .home_req_write   (home_req_write),
    .home_req_addr    (home_req_addr),
    .home_req_wdata   (home_req_wdata),
    .home_req_wmask   (home_req_wmask),
    .home_req_ready   (home_req_ready),
    .home_resp_valid  (home_resp_valid),
    .home_resp_last   (home_resp_last),
    .home_phase       (home_phase),
    .home_slice_alive (home_slice_alive)
  );

  // L2 event counters
  // Ports cannot follow a parameter, so the CORE_L2_EVENTS define adds the
  // event port and L2_EVENTS must agree with its value (0 when it is unset).
  // The define gets no default here, because its presence adds the ports.
`ifdef CORE_L2_EVENTS
  if (L2_EVENTS != `CORE_L2_EVENTS) begin : g_bad_events
`else
  if (L2_EVENTS) begin : g_bad_events
`endif
    $error("L2_EVENTS differs from CORE_L2_EVENTS, which adds the event ports");
  end

`ifdef CORE_L2_EVENTS
  if (L2_EVENTS) begin : g_events
    logic taken;

    assign taken = (icache_beat || dcache_beat) && loaded && home_event_valid;

    // home_phase arrives late and gates the beat, so the count only selects
    // between a counter and its increment. The increment has a register of
    // its own, because with the add in front of the select synthesis folds
    // the select into the carry chain. Counts come only at mid edges, two
    // core cycles apart, so the increment is up to date for every count.
    for (genvar kind = 0; kind < 4; kind++) begin : g_counter
      logic        count;
      logic [31:0] counter_q;
      logic [31:0] increment_q;

      assign count = taken && home_event_kind == 2'(kind);

      always_ff @(posedge core_clk)
        if (!rst_n) begin
          counter_q   <= '0;
          increment_q <= 32'd1;
        end else begin
          if (count)
            counter_q <= increment_q;
          increment_q <= counter_q + 32'd1;
        end

      assign hpm_counters[kind] = counter_q;
    end
  end else begin : g_no_events
    assign hpm_counters = '0;
  end
`endif

endmodule
