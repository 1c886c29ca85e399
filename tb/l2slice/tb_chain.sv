// Chain of slices under remote-heavy traffic, checked for progress
`timescale 1ns / 100ps

`define CHAIN_HOME(p, k) \
  .p``_req_valid   (req_valid[k]), \
  .p``_req_write   (req_write[k]), \
  .p``_req_addr    (req_addr[k]), \
  .p``_req_wdata   (req_wdata[k]), \
  .p``_req_wmask   (req_wmask[k]), \
  .p``_core_alive  (1'b1), \
  .p``_req_ready   (req_ready[k]), \
  .p``_resp_valid  (resp_valid[k]), \
  .p``_resp_last   (resp_last[k]), \
  .p``_resp_data   (), \
  .p``_phase       (phase[k]), \
  .p``_slice_alive (slice_alive[k]), \
  `CHAIN_EVENT_PORTS(`L2SLICE_EVENTS, p, k)

`ifndef L2SLICE_EVENTS
  `define L2SLICE_EVENTS 0
`endif
`define CHAIN_EVENT_PORTS_0(p, k)
`define CHAIN_EVENT_PORTS_1(p, k) \
  .p``_event_valid (event_valid[k]), \
  .p``_event_kind  (event_kind[k]),
`define CHAIN_EVENT_PORTS(n, p, k) `CHAIN_EVENT_PORTS_``n(p, k)
`define CHAIN_EVENT_PARAMETER_0
`define CHAIN_EVENT_PARAMETER_1 , .EVENTS(1)
`define CHAIN_EVENT_PARAMETER(n) `CHAIN_EVENT_PARAMETER_``n

`define CHAIN_PORTS_1 `CHAIN_HOME(home, 0)
`define CHAIN_PORTS_2 `CHAIN_HOME(home0, 0) `CHAIN_HOME(home1, 1)
`define CHAIN_PORTS_3 `CHAIN_HOME(home0, 0) `CHAIN_HOME(home1, 1) `CHAIN_HOME(home2, 2)
`define CHAIN_PORTS(n) `CHAIN_PORTS_``n

module tb_chain;
  import chip_pkg::*;

  parameter int NSLICE = 2;

  localparam int NHOME   = `L2SLICE_NHOME;
  localparam bit EVENTS  = `L2SLICE_EVENTS;
  localparam int SB      = $clog2(NSLICE);
  localparam int CYCLES  = 30000;
  localparam int TIMEOUT = 3000;

  logic core_clk   = 1'b0;
  logic uncore_clk = 1'b0;

  initial forever #1 core_clk = !core_clk;
  initial begin
    #1;
    forever begin
      uncore_clk = !uncore_clk;
      #2;
    end
  end

  logic        uncore_rst_n = 1'b0;
  logic        cfg_shift    = 1'b0;
  logic        cfg_data     = 1'b0;
  logic        cfg_commit   = 1'b0;
  longint      now;
  int          answered;

  // Chain ports of every slice, joined east to west between neighbours
  logic        east_valid    [NSLICE];
  flit_t       east_flit     [NSLICE];
  logic        east_in_ready [NSLICE];
  logic        west_valid    [NSLICE];
  flit_t       west_flit     [NSLICE];
  logic        west_in_ready [NSLICE];
  logic [2:0]  cfg_link      [NSLICE + 1];

  assign cfg_link[0] = {cfg_shift, cfg_data, cfg_commit};

  function automatic void fail(string check, string message);
    $display("%0t ERROR [%s] %s", $realtime, check, message);
    $fatal(1, "check %s failed", check);
  endfunction

  for (genvar i = 0; i < NSLICE; i++) begin : g_slice
    localparam bit FIRST = i == 0;
    localparam bit LAST  = i == NSLICE - 1;

    logic [NHOME-1:0]       req_valid = '0;
    logic [NHOME-1:0]       req_write = '0;
    logic [NHOME-1:0][29:0] req_addr  = '0;
    logic [NHOME-1:0][31:0] req_wdata = '0;
    logic [NHOME-1:0][3:0]  req_wmask = '0;
    logic [NHOME-1:0]       req_ready, resp_valid, resp_last, phase, slice_alive;
    logic [NHOME-1:0]       event_valid;
    logic [NHOME-1:0][1:0]  event_kind;

    logic        mem_req_valid, mem_req_write, mem_req_ready = 1'b0;
    logic [29:0] mem_req_addr;
    logic        mem_resp_valid = 1'b0;
    logic        mem_resp_last  = 1'b0;

    l2slice #(.NSLICE(NSLICE), .NHOME(NHOME) `CHAIN_EVENT_PARAMETER(`L2SLICE_EVENTS)) dut (
      .uncore_clk     (uncore_clk),
      .uncore_rst_n   (uncore_rst_n),
      `CHAIN_PORTS(`L2SLICE_NHOME)
      .east_out_valid (east_valid[i]),
      .east_out_flit  (east_flit[i]),
      .east_out_ready (LAST ? 1'b0 : west_in_ready[LAST ? i : i + 1]),
      .east_in_valid  (LAST ? 1'b0 : west_valid[LAST ? i : i + 1]),
      .east_in_flit   (LAST ? '0 : west_flit[LAST ? i : i + 1]),
      .east_in_ready  (east_in_ready[i]),
      .west_out_valid (west_valid[i]),
      .west_out_flit  (west_flit[i]),
      .west_out_ready (FIRST ? 1'b0 : east_in_ready[FIRST ? i : i - 1]),
      .west_in_valid  (FIRST ? 1'b0 : east_valid[FIRST ? i : i - 1]),
      .west_in_flit   (FIRST ? '0 : east_flit[FIRST ? i : i - 1]),
      .west_in_ready  (west_in_ready[i]),
      .mem_req_valid  (mem_req_valid),
      .mem_req_ready  (mem_req_ready),
      .mem_req_write  (mem_req_write),
      .mem_req_addr   (mem_req_addr),
      .mem_req_wdata  (),
      .mem_req_wmask  (),
      .mem_resp_valid (mem_resp_valid),
      .mem_resp_last  (mem_resp_last),
      .mem_resp_data  ({2{now[31:0]}}),
      .cfg_in_shift   (cfg_link[i][2]),
      .cfg_in_data    (cfg_link[i][1]),
      .cfg_in_commit  (cfg_link[i][0]),
      .cfg_out_shift  (cfg_link[i + 1][2]),
      .cfg_out_data   (cfg_link[i + 1][1]),
      .cfg_out_commit (cfg_link[i + 1][0])
    );

    // Memory: random acceptance and latency, reads answered in order
    longint reads [$];
    bit     second;

    always @(posedge uncore_clk) begin
      if (mem_req_valid && mem_req_ready && now > 3) begin
        if (int'(mem_req_addr[2 +: SB]) != i) fail("owner", $sformatf("slice %0d memory request for another owner", i));
        if (!mem_req_write) reads.push_back(now + longint'($urandom_range(1, 40)));
      end
      mem_resp_valid <= 1'b0;
      mem_resp_last  <= 1'b0;
      if (reads.size() > 0 && reads[0] <= now && $urandom_range(0, 3) != 0) begin
        mem_resp_valid <= 1'b1;
        mem_resp_last  <= second;
        if (second) void'(reads.pop_front());
        second = !second;
      end
      mem_req_ready <= now > 3 && $urandom_range(0, 99) < 40;
    end

    // Cores: one request at a time, changed only at mid edges, mostly for other owners
    for (genvar k = 0; k < NHOME; k++) begin : g_core
      bit     phase_seen, sent, waiting, write, local_line;
      int     beats;
      longint start;

      // Events come exactly with last beats, 11 for every line of another owner
      if (EVENTS) begin : g_events
        always @(posedge uncore_clk)
          if (now > 3 && event_valid[k] !== (resp_valid[k] && resp_last[k]))
            fail("event", $sformatf("slice %0d port %0d event valid %b with response valid %b last %b", i, k,
                                    event_valid[k], resp_valid[k], resp_last[k]));
      end

      always @(posedge core_clk) begin
        bit mid;
        int owner;
        mid        = phase[k] != phase_seen;
        phase_seen = phase[k];
        if (now > 3 && slice_alive[k] && mid) begin
          if (resp_valid[k]) begin
            if (!waiting) fail("home", $sformatf("slice %0d port %0d response with no request", i, k));
            beats++;
            if (resp_last[k]) begin
              if (beats != (write ? 1 : 2)) fail("home", $sformatf("slice %0d port %0d wrong beat count", i, k));
              if (EVENTS && (event_kind[k] == 2'b11) == local_line)
                fail("kind", $sformatf("slice %0d port %0d kind %b for a line %s", i, k, event_kind[k],
                                       local_line ? "it owns" : "of another owner"));
              if (EVENTS && local_line && (event_kind[k] == 2'b10) != write)
                fail("kind", $sformatf("slice %0d port %0d kind %b for a %s", i, k, event_kind[k],
                                       write ? "write" : "read"));
              waiting = 1'b0;
              answered++;
            end
          end
          if (sent) begin
            req_valid[k] <= 1'b0;
            sent          = 1'b0;
          end else if (req_valid[k] && req_ready[k]) begin
            sent    = 1'b1;
            waiting = 1'b1;
          end else if (!req_valid[k] && !waiting && $urandom_range(0, 3) == 0) begin
            owner = $urandom_range(0, 9) < 8 ? (i + $urandom_range(1, NSLICE - 1)) % NSLICE : i;
            write = $urandom_range(0, 2) == 0;
            local_line = owner == i;
            beats = 0;
            start = now;
            req_valid[k] <= 1'b1;
            req_write[k] <= write;
            req_addr[k]  <= 30'(($urandom_range(0, 15) << (8 + SB)) | ($urandom_range(0, 3) << (2 + SB))
                                | (owner << 2) | $urandom_range(0, 3));
            req_wdata[k] <= $urandom;
            req_wmask[k] <= 4'($urandom_range(1, 15));
            if (req_ready[k]) begin
              sent    = 1'b1;
              waiting = 1'b1;
            end
          end
        end
        if ((req_valid[k] || waiting) && now - start > longint'(TIMEOUT))
          fail("progress", $sformatf("slice %0d port %0d waited %0d cycles", i, k, TIMEOUT));
      end
    end
  end

  always @(posedge uncore_clk) now++;

  // Every slice identity is loaded through the one configuration chain
  initial begin
    repeat (4) @(posedge uncore_clk);
    #0.3 uncore_rst_n = 1'b1;
    repeat (8) @(posedge uncore_clk);
    for (int slice = NSLICE - 1; slice >= 0; slice--) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        @(negedge uncore_clk);
        cfg_shift = 1'b1;
        cfg_data  = 1'((slice >> bit_index) & 1);
      end
    end
    @(negedge uncore_clk);
    cfg_shift  = 1'b0;
    cfg_commit = 1'b1;
    @(negedge uncore_clk);
    cfg_commit = 1'b0;
    repeat (CYCLES) @(posedge uncore_clk);
    if (answered < 500) fail("coverage", $sformatf("only %0d requests answered", answered));
    $display("PASS chain of %0d slices with %0d home ports each: %0d requests answered",
             NSLICE, NHOME, answered);
    $finish;
  end

endmodule
