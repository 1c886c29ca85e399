// Unit testbench of one L2 slice
`timescale 1ns / 1ps

// Delays follow the period plusarg, which Verilator cannot see at build time
/* verilator lint_off ZERODLY */

`define TB_HOME(p, k) \
  .p``_req_valid   (req_valid[k]), \
  .p``_req_write   (req_write[k]), \
  .p``_req_addr    (req_addr[k]), \
  .p``_req_wdata   (req_wdata[k]), \
  .p``_req_wmask   (req_wmask[k]), \
  .p``_core_alive  (core_alive[k]), \
  .p``_req_ready   (req_ready[k]), \
  .p``_resp_valid  (resp_valid[k]), \
  .p``_resp_last   (resp_last[k]), \
  .p``_resp_data   (resp_data[k]), \
  .p``_phase       (phase[k]), \
  .p``_slice_alive (slice_alive[k]), \
  `TB_EVENT_PORTS(`L2SLICE_EVENTS, p, k)

// Event ports, present when the build sets L2SLICE_EVENTS to 1
`ifndef L2SLICE_EVENTS
  `define L2SLICE_EVENTS 0
`endif
`define TB_EVENT_PORTS_0(p, k)
`define TB_EVENT_PORTS_1(p, k) \
  .p``_event_valid (dut_event_valid[k]), \
  .p``_event_kind  (dut_event_kind[k]),
`define TB_EVENT_PORTS(n, p, k) `TB_EVENT_PORTS_``n(p, k)
`define TB_EVENT_PARAMETER_0
`define TB_EVENT_PARAMETER_1 , .EVENTS(1)
`define TB_EVENT_PARAMETER(n) `TB_EVENT_PARAMETER_``n

`define TB_PORTS_1 `TB_HOME(home, 0)
`define TB_PORTS_2 `TB_HOME(home0, 0) `TB_HOME(home1, 1)
`define TB_PORTS_3 `TB_HOME(home0, 0) `TB_HOME(home1, 1) `TB_HOME(home2, 2)
`define TB_PORTS(n) `TB_PORTS_``n

module tb_l2slice;
  import chip_pkg::*;

  parameter int NSLICE = 4;
  parameter int ME     = 1;

  localparam int NHOME     = `L2SLICE_NHOME;
  localparam int SB        = $clog2(NSLICE);
  localparam int NREQ      = NSLICE * NHOME;
  localparam int CHAIN_MAX = 4 / NSLICE;
  localparam int TAG_BITS  = 22 - SB;
  localparam int WEST      = 0;
  localparam int EAST      = 1;
  localparam int TIMEOUT   = 4000;
  localparam int WATCHDOG  = 100000;

  // Clocks, rising edges aligned. The core clock only marks the mid edges.
  real  period;
  logic core_clk   = 1'b0;
  logic uncore_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 2.2;
    forever begin
      #(period / 4);
      core_clk   = 1'b1;
      uncore_clk = !uncore_clk;
      #(period / 4);
      core_clk   = 1'b0;
    end
  end

  // Slice under test
  logic                   uncore_rst_n = 1'b0;
  logic [NHOME-1:0]       req_valid  = '0;
  logic [NHOME-1:0]       req_write  = '0;
  logic [NHOME-1:0][29:0] req_addr   = '0;
  logic [NHOME-1:0][31:0] req_wdata  = '0;
  logic [NHOME-1:0][3:0]  req_wmask  = '0;
  logic [NHOME-1:0]       core_alive = '1;
  logic [NHOME-1:0]       req_ready;
  logic [NHOME-1:0]       resp_valid;
  logic [NHOME-1:0]       resp_last;
  logic [NHOME-1:0][63:0] resp_data;
  logic [NHOME-1:0]       phase;
  logic [NHOME-1:0]       slice_alive;

  // Event ports as the slice drives them and as the checks see them. A run
  // with +inject=NAME corrupts what the checks see, to show that they fail.
  localparam bit EVENTS = `L2SLICE_EVENTS;

  logic [NHOME-1:0]       dut_event_valid;
  logic [NHOME-1:0][1:0]  dut_event_kind;
  logic [NHOME-1:0]       event_valid;
  logic [NHOME-1:0][1:0]  event_kind;
  string                  inject = "";

  logic [1:0]  out_valid;
  flit_t [1:0] out_flit;
  logic [1:0]  out_ready = '0;
  logic [1:0]  in_valid  = '0;
  flit_t [1:0] in_flit   = '0;
  logic [1:0]  in_ready;

  logic        mem_req_valid;
  logic        mem_req_ready = 1'b0;
  logic        mem_req_write;
  logic [29:0] mem_req_addr;
  logic [31:0] mem_req_wdata;
  logic [3:0]  mem_req_wmask;
  logic        mem_resp_valid = 1'b0;
  logic        mem_resp_last  = 1'b0;
  logic [63:0] mem_resp_data  = '0;

  logic cfg_in_shift  = 1'b0;
  logic cfg_in_data   = 1'b0;
  logic cfg_in_commit = 1'b0;
  logic cfg_out_shift, cfg_out_data, cfg_out_commit;

  // A build with TB_DEFAULT_PARAMETERS tests the master as it is hardened,
  // whose defaults equal this testbench's NSLICE and ME defaults.
`ifdef TB_DEFAULT_PARAMETERS
  l2slice dut (
`else
  l2slice #(.NSLICE(NSLICE), .NHOME(NHOME) `TB_EVENT_PARAMETER(`L2SLICE_EVENTS)) dut (
`endif
    .uncore_clk     (uncore_clk),
    .uncore_rst_n   (uncore_rst_n),
    `TB_PORTS(`L2SLICE_NHOME)
    .east_out_valid (out_valid[EAST]),
    .east_out_flit  (out_flit[EAST]),
    .east_out_ready (out_ready[EAST]),
    .east_in_valid  (in_valid[EAST]),
    .east_in_flit   (in_flit[EAST]),
    .east_in_ready  (in_ready[EAST]),
    .west_out_valid (out_valid[WEST]),
    .west_out_flit  (out_flit[WEST]),
    .west_out_ready (out_ready[WEST]),
    .west_in_valid  (in_valid[WEST]),
    .west_in_flit   (in_flit[WEST]),
    .west_in_ready  (in_ready[WEST]),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_wmask  (mem_req_wmask),
    .mem_resp_valid (mem_resp_valid),
    .mem_resp_last  (mem_resp_last),
    .mem_resp_data  (mem_resp_data),
    .cfg_in_shift   (cfg_in_shift),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_commit  (cfg_in_commit),
    .cfg_out_shift  (cfg_out_shift),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_commit (cfg_out_commit)
  );

  // Failures name the check that caught them
  function automatic void fail(string check, string message);
    $display("%0t ERROR [%s] %s", $realtime, check, message);
    $fatal(1, "check %s failed", check);
  endfunction

  // Addresses
  function automatic bit [29:0] make_addr(int tag, int set, int owner, int word);
    longint value;
    value = (longint'(tag) << (8 + SB)) | (longint'(set) << (2 + SB))
          | (longint'(owner) << 2) | longint'(word);
    return value[29:0];
  endfunction

  function automatic int owner_of(bit [29:0] addr);
    return int'(addr[2 +: SB]);
  endfunction

  // Reference memory, one word an address
  bit [31:0] memory [bit [29:0]];

  function automatic bit [31:0] word_at(bit [29:0] addr);
    if (memory.exists(addr)) return memory[addr];
    return {addr[15:0], ~addr[29:14]} ^ 32'h3c5a_96e1;
  endfunction

  function automatic bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] mask);
    bit [31:0] result;
    for (int i = 0; i < 4; i++) result[i*8 +: 8] = mask[i] ? data[i*8 +: 8] : old[i*8 +: 8];
    return result;
  endfunction

  // Requests in flight, one a requester: slice s port p is entry s * NHOME + p.
  // A read may return, for each word, the value at issue or any value written
  // while it was outstanding.
  typedef struct {
    bit        active;
    bit        write;
    bit [29:0] addr;
    bit [31:0] wdata;
    bit [3:0]  wmask;
    bit        applied;
    int        beats;
    longint    start;
  } request_t;

  typedef struct {
    bit        write;
    bit [29:0] addr;
    bit [31:0] wdata;
    bit [3:0]  wmask;
  } order_t;

  typedef struct {
    bit [29:0] addr;
    bit [31:0] data;
    bit [3:0]  mask;
    int        port;
  } orphan_t;

  // Allowed values sit in fixed arrays, because Verilator 5.046 loses queue
  // contents when an array of arrays of queues is written inside a loop
  localparam int VALUES = 32;

  request_t  rq [NREQ];
  bit        forwarded [NREQ];
  bit        remote_answered [NHOME];
  bit        taken [NREQ];
  bit        refilled [NREQ];
  bit [31:0] allowed [NREQ][4][VALUES];
  int        allowed_count [NREQ][4];
  orphan_t   orphans [$];
  longint    now;

  function automatic void start_request(int rid, order_t order);
    rq[rid].active  = 1'b1;
    rq[rid].write   = order.write;
    rq[rid].addr    = order.addr;
    rq[rid].wdata   = order.wdata;
    rq[rid].wmask   = order.wmask;
    rq[rid].applied = 1'b0;
    rq[rid].beats   = 0;
    rq[rid].start   = now;
    forwarded[rid]  = 1'b0;
    taken[rid]      = 1'b0;
    refilled[rid]   = 1'b0;
    if (rid / NHOME == ME) remote_answered[rid % NHOME] = 1'b0;
    for (int w = 0; w < 4; w++) begin
      allowed[rid][w][0]  = word_at({order.addr[29:2], 2'(w)});
      allowed_count[rid][w] = 1;
    end
  endfunction

  function automatic void apply_write(bit [29:0] addr, bit [31:0] data, bit [3:0] mask);
    bit [31:0] value;
    value = merge(word_at(addr), data, mask);
    memory[addr] = value;
    for (int rid = 0; rid < NREQ; rid++) begin
      if (rq[rid].active && !rq[rid].write && rq[rid].addr[29:2] == addr[29:2]) begin
        if (allowed_count[rid][addr[1:0]] == VALUES) fail("testbench", "too many writes during one read");
        allowed[rid][addr[1:0]][allowed_count[rid][addr[1:0]]] = value;
        allowed_count[rid][addr[1:0]]++;
      end
    end
  endfunction

  function automatic void check_beat(int rid, int beat, bit [63:0] data, string check);
    for (int half = 0; half < 2; half++) begin
      int        w;
      bit [31:0] word;
      bit        found;
      w     = beat * 2 + half;
      word  = data[half*32 +: 32];
      found = 1'b0;
      for (int i = 0; i < allowed_count[rid][w]; i++) if (allowed[rid][w][i] == word) found = 1'b1;
      if (!found)
        fail(check, $sformatf("requester %0d line %h word %0d read %h, expected %h or one of %0d later values",
                              rid, rq[rid].addr[29:2], w, word, allowed[rid][w][0], allowed_count[rid][w] - 1));
    end
  endfunction

  // Stimulus settings, changed by the test sequence
  bit     traffic       = 1'b0;
  bit     chain_traffic = 1'b0;
  int     home_rate     = 30;
  int     chain_rate    = 10;
  int     pass_rate     = 10;
  int     write_share   = 40;
  int     remote_share  = 40;
  int     mem_ready_pct = 80;
  int     mem_delay_max = 12;
  bit     mem_hold      = 1'b0;
  int     out_ready_pct = 80;
  int     in_rate       = 80;
  bit     early_valid [NHOME];
  int     reset_request [NHOME];
  order_t directed [NHOME][$];

  // Counters for the summary
  int home_done, chain_done, passed_flits, core_resets, uncore_resets, mem_reads;
  int events_seen [NHOME][4];
  int remote_reads, remote_writes, dropped_answers, split_reads;
  int last_kind [NHOME];

  // Kind of the home request of requester rid: the owner decides first
  function automatic int expected_kind(int rid);
    if (owner_of(rq[rid].addr) != ME) return 3;
    if (rq[rid].write) return 2;
    return refilled[rid] ? 1 : 0;
  endfunction

  function automatic void check_event(int k, int rid);
    int kind;
    kind = expected_kind(rid);
    if (event_valid[k] !== 1'b1)
      fail("event", $sformatf("port %0d last response beat without its event", k));
    if (int'(event_kind[k]) != kind)
      fail("kind", $sformatf("port %0d %0s of %h: kind %b, expected %b", k, rq[rid].write ? "write" : "read",
                             rq[rid].addr, event_kind[k], 2'(kind)));
    events_seen[k][kind]++;
    last_kind[k] = kind;
    if (kind == 3 && rq[rid].write) remote_writes++;
    if (kind == 3 && !rq[rid].write) remote_reads++;
  endfunction

  function automatic bit [29:0] random_addr(int owner);
    int tag, set;
    tag = $urandom_range(0, 5);
    if (NSLICE == 2 && $urandom_range(0, 19) == 0) tag = (1 << TAG_BITS) - 1;
    else if ($urandom_range(0, 15) == 0) tag = $urandom_range(0, (1 << TAG_BITS) - 1);
    set = $urandom_range(0, 3);
    if ($urandom_range(0, 9) == 0) set = $urandom_range(0, 63);
    return make_addr(tag, set, owner, $urandom_range(0, 3));
  endfunction

  function automatic int other_slice();
    int s;
    s = $urandom_range(0, NSLICE - 2);
    return s >= ME ? s + 1 : s;
  endfunction

  function automatic order_t random_order(int owner);
    order_t order;
    order.write = $urandom_range(0, 99) < write_share;
    order.addr  = random_addr(owner);
    order.wdata = $urandom;
    order.wmask = 4'($urandom_range(1, 15));
    return order;
  endfunction

  // Core side of each home port
  typedef enum int {C_IDLE, C_REQ, C_SENT, C_WAIT, C_RESET} core_state_e;

  core_state_e cstate [NHOME];
  bit          window_q [NHOME];
  bit          old_open [NHOME];
  bit          old_remote [NHOME];
  bit [29:0]   old_addr [NHOME];
  bit          abandoned_valid [NHOME];
  order_t      abandoned [NHOME];

  // A core's request that the slice may still answer after the core's reset
  function automatic void abandon(int k, bit transferred, bit line_pending);
    int rid;
    rid = ME * NHOME + k;
    if (!rq[rid].active) return;
    if (transferred) begin
      old_addr[k]   = rq[rid].addr;
      old_remote[k] = owner_of(rq[rid].addr) != ME;
      old_open[k]   = 1'b0;
      if (old_remote[k]) begin
        abandoned_valid[k] = !forwarded[rid];
        abandoned[k]       = '{rq[rid].write, rq[rid].addr, rq[rid].wdata, rq[rid].wmask};
        old_open[k]        = !remote_answered[k];
      end else if (rq[rid].write && !rq[rid].applied) begin
        orphans.push_back('{rq[rid].addr, rq[rid].wdata, rq[rid].wmask, k});
        old_open[k] = 1'b1;
      end else if (!rq[rid].write && line_pending) begin
        old_open[k] = 1'b1;
      end
    end
    rq[rid].active = 1'b0;
  endfunction

  typedef struct {
    bit [29:0] line;
    longint    due;
  } mem_read_t;

  mem_read_t mem_queue [$];

  function automatic bit line_in_memory(bit [29:0] addr);
    foreach (mem_queue[i]) if (mem_queue[i].line == {addr[29:2], 2'b00}) return 1'b1;
    return 1'b0;
  endfunction

  for (genvar k = 0; k < NHOME; k++) begin : g_core
    localparam int RID = ME * NHOME + k;
    bit phase_seen = 1'b0;
    int reset_left = 0;

    always @(posedge core_clk) begin : b_core
      bit     mid;
      order_t order;
      mid        = phase[k] != phase_seen;
      phase_seen = phase[k];

      if (now <= 3) begin
        // Slice outputs are undefined until its reset synchronizer has filled
      end else if (reset_request[k] > 0 && cstate[k] != C_RESET) begin
        abandon(k, cstate[k] == C_SENT || cstate[k] == C_WAIT, line_in_memory(rq[RID].addr));
        reset_left       = reset_request[k];
        reset_request[k] = 0;
        cstate[k]        = C_RESET;
        core_alive[k]   <= 1'b0;
        req_valid[k]    <= 1'b0;
        core_resets++;
      end else if (cstate[k] == C_RESET) begin
        reset_left--;
        if (reset_left == 0) begin
          core_alive[k] <= 1'b1;
          cstate[k]      = C_IDLE;
        end
      end else if (!slice_alive[k]) begin
        // The slice is in reset or not loaded: a miss in flight is aborted
        if (cstate[k] == C_SENT || cstate[k] == C_WAIT
            || (cstate[k] == C_REQ && !early_valid[k])) begin
          if (cstate[k] == C_WAIT && !rq[RID].write && rq[RID].beats == 1) split_reads++;
          rq[RID].active = 1'b0;
          cstate[k]      = C_IDLE;
          req_valid[k]  <= 1'b0;
        end
        if (cstate[k] == C_IDLE && early_valid[k]) begin
          order = directed[k].size() > 0 ? directed[k].pop_front() : random_order(ME);
          start_request(RID, order);
          req_valid[k] <= 1'b1;
          req_write[k] <= order.write;
          req_addr[k]  <= order.addr;
          req_wdata[k] <= order.wdata;
          req_wmask[k] <= order.wmask;
          cstate[k]     = C_REQ;
        end
      end else if (mid) begin
        if (cstate[k] == C_SENT) begin
          req_valid[k] <= 1'b0;
          cstate[k]     = C_WAIT;
        end

        if (resp_valid[k]) begin
          if (cstate[k] != C_WAIT || !rq[RID].active)
            fail(window_q[k] ? "drop" : "home", $sformatf("port %0d response with no request outstanding", k));
          if (rq[RID].write) begin
            if (!resp_last[k]) fail("home", "write acknowledge without last");
            if (!rq[RID].applied) fail("home", "write acknowledged before its owner took it");
          end else begin
            check_beat(RID, rq[RID].beats, resp_data[k], "data");
            if (resp_last[k] != (rq[RID].beats == 1)) fail("home", "last on the wrong beat");
            rq[RID].beats++;
          end
          if (resp_last[k]) begin
            if (EVENTS) check_event(k, RID);
            rq[RID].active = 1'b0;
            cstate[k]      = C_IDLE;
            home_done++;
          end
        end

        if (cstate[k] == C_REQ && req_ready[k]) cstate[k] = C_SENT;

        if (cstate[k] == C_IDLE && (directed[k].size() > 0
            || (traffic && $urandom_range(0, 99) < home_rate))) begin
          if (directed[k].size() > 0) order = directed[k].pop_front();
          else order = random_order($urandom_range(0, 99) < remote_share ? other_slice() : ME);
          start_request(RID, order);
          req_valid[k] <= 1'b1;
          req_write[k] <= order.write;
          req_addr[k]  <= order.addr;
          req_wdata[k] <= order.wdata;
          req_wmask[k] <= order.wmask;
          cstate[k]     = req_ready[k] ? C_SENT : C_REQ;
        end
      end
    end
  end

  // Uncore side: reset model, links, memory and the other slices
  typedef struct {
    longint    due;
    int        side;
    int        owner;
    int        port;
    bit        write;
    bit [29:0] addr;
    bit [31:0] wdata;
    bit [3:0]  wmask;
  } job_t;

  bit        sync1_q, sync2_q, sync_last_q, loaded_q;
  bit        phase_last [NHOME];
  flit_t     chain_in [2][$];
  flit_t     expect_pass [2][$];
  job_t      jobs [$];
  int        chain_inflight;
  int        mem_gap;
  int        mem_beat;
  bit [63:0] mem_line_data [2];

  function automatic void flush_uncore();
    for (int rid = 0; rid < NREQ; rid++) rq[rid].active = 1'b0;
    for (int k = 0; k < NHOME; k++) begin
      old_open[k]        = 1'b0;
      abandoned_valid[k] = 1'b0;
      window_q[k]        = 1'b0;
    end
    orphans.delete();
    jobs.delete();
    mem_queue.delete();
    mem_beat       = 0;
    chain_inflight = 0;
    for (int s = 0; s < 2; s++) begin
      chain_in[s].delete();
      expect_pass[s].delete();
    end
  endfunction

  function automatic void memory_write(bit [29:0] addr, bit [31:0] data, bit [3:0] mask);
    if (owner_of(addr) != ME) fail("memory", $sformatf("write to %h, which this slice does not own", addr));
    for (int rid = 0; rid < NREQ; rid++) begin
      if (rq[rid].active && rq[rid].write && !rq[rid].applied && owner_of(rq[rid].addr) == ME
          && rq[rid].addr == addr && rq[rid].wdata == data && rq[rid].wmask == mask) begin
        rq[rid].applied = 1'b1;
        apply_write(addr, data, mask);
        return;
      end
    end
    foreach (orphans[i]) begin
      if (orphans[i].addr == addr && orphans[i].data == data && orphans[i].mask == mask) begin
        if (orphans[i].port >= 0 && old_open[orphans[i].port]) begin
          old_open[orphans[i].port] = 1'b0;
          dropped_answers++;
        end
        orphans.delete(i);
        apply_write(addr, data, mask);
        return;
      end
    end
    fail("memory", $sformatf("write %h data %h mask %b matches no request", addr, data, mask));
  endfunction

  // A flit the slice sent on side d
  function automatic void slice_flit(int d, flit_t f);
    int rid;
    if (f.src != 2'(ME)) begin
      if (expect_pass[d].size() == 0 || expect_pass[d][0] != f)
        fail("pass", $sformatf("unexpected flit %h on side %0d", f, d));
      void'(expect_pass[d].pop_front());
      passed_flits++;
      return;
    end
    if (f.reserved != 0) fail("chain", "reserved flit bits set");
    if ((int'(f.dst) > ME) != (d == EAST)) fail("chain", "flit sent away from its destination");
    if (int'(f.port) >= NHOME) fail("chain", "port field out of range");
    if (!f.kind[1]) begin
      // Home request for another owner
      bit [29:0] addr;
      order_t    order;
      addr  = f.payload[61:32];
      order = '{f.kind[0], addr, f.payload[31:0], f.mask};
      rid   = ME * NHOME + int'(f.port);
      if (int'(f.dst) != owner_of(addr)) fail("chain", "request sent to a slice that does not own it");
      if (rq[rid].active && !forwarded[rid] && rq[rid].write == order.write && rq[rid].addr == addr
          && (!order.write || (rq[rid].wdata == order.wdata && rq[rid].wmask == order.wmask))) begin
        forwarded[rid] = 1'b1;
      end else if (abandoned_valid[int'(f.port)] && abandoned[int'(f.port)].write == order.write
                   && abandoned[int'(f.port)].addr == addr) begin
        abandoned_valid[int'(f.port)] = 1'b0;
      end else begin
        fail("chain", $sformatf("request flit %h matches no home request", f));
      end
      chain_inflight++;
      if (chain_inflight > CHAIN_MAX)
        fail("credit", $sformatf("%0d chain requests in flight", chain_inflight));
      jobs.push_back('{now + longint'($urandom_range(2, 30)), d, int'(f.dst), int'(f.port),
                       order.write, addr, order.wdata, order.wmask});
    end else begin
      // Answer to a chain requester
      rid = int'(f.dst) * NHOME + int'(f.port);
      if (int'(f.dst) == ME || !rq[rid].active) fail("owner", $sformatf("response %h with no request", f));
      if (rq[rid].write) begin
        if (f.kind != FLIT_ACK || !f.last) fail("owner", "write not answered by one acknowledge");
        if (!rq[rid].applied) fail("owner", "write acknowledged before memory took it");
      end else begin
        if (f.kind != FLIT_DATA) fail("owner", "read answered by an acknowledge");
        check_beat(rid, rq[rid].beats, f.payload, "owner");
        if (f.last != (rq[rid].beats == 1)) fail("owner", "last on the wrong beat");
        rq[rid].beats++;
      end
      if (f.last) begin
        rq[rid].active = 1'b0;
        chain_done++;
      end
    end
  endfunction

  function automatic void run_job(job_t job);
    flit_t f;
    int    rid;
    rid       = ME * NHOME + job.port;
    f         = '0;
    f.dst     = 2'(ME);
    f.src     = 2'(job.owner);
    f.port    = 2'(job.port);
    if (job.write) begin
      apply_write(job.addr, job.wdata, job.wmask);
      if (rq[rid].active && rq[rid].write && rq[rid].addr == job.addr) rq[rid].applied = 1'b1;
      f.kind = FLIT_ACK;
      f.last = 1'b1;
      chain_in[job.side].push_back(f);
    end else begin
      f.kind = FLIT_DATA;
      for (int beat = 0; beat < 2; beat++) begin
        f.payload = {word_at({job.addr[29:2], 2'(beat * 2 + 1)}), word_at({job.addr[29:2], 2'(beat * 2)})};
        f.last    = beat == 1;
        chain_in[job.side].push_back(f);
      end
    end
  endfunction

  function automatic void chain_order(int src, int port, order_t order);
    int    rid;
    flit_t f;
    rid = src * NHOME + port;
    start_request(rid, order);
    f         = '0;
    f.kind    = order.write ? FLIT_WRITE : FLIT_READ;
    f.dst     = 2'(ME);
    f.src     = 2'(src);
    f.port    = 2'(port);
    f.last    = 1'b1;
    f.mask    = order.wmask;
    f.payload = {2'b00, order.addr, order.wdata};
    chain_in[src > ME ? EAST : WEST].push_back(f);
  endfunction

  function automatic void chain_request();
    int src, port;
    src  = other_slice();
    port = $urandom_range(0, NHOME - 1);
    if (!rq[src * NHOME + port].active) chain_order(src, port, random_order(ME));
  endfunction

  function automatic void pass_flit(int side);
    flit_t f;
    if (ME == 0 || ME == NSLICE - 1) return;
    f = flit_t'(79'({$urandom, $urandom, $urandom}));
    f.src = 2'(side == WEST ? $urandom_range(0, ME - 1) : $urandom_range(ME + 1, NSLICE - 1));
    f.dst = 2'(side == WEST ? $urandom_range(ME + 1, NSLICE - 1) : $urandom_range(0, ME - 1));
    chain_in[side].push_back(f);
    expect_pass[1 - side].push_back(f);
  endfunction

  always @(posedge uncore_clk) begin : b_uncore
    bit live;
    bit take;
    now++;
    live = sync2_q && loaded_q;
    if (now > longint'(WATCHDOG)) fail("timeout", "the test sequence did not finish");

    // Nothing is taken or sent while the slice is in reset or not loaded.
    // The reset synchronizer holds no defined value in the first cycles.
    if (now > 3) for (int k = 0; k < NHOME; k++) begin
      if (req_valid[k] && req_ready[k] && !live) fail("reset", "home request taken in reset or unloaded");
      if (resp_valid[k] && !live) fail("reset", "home response in reset or unloaded");
      if (slice_alive[k] != live) fail("alive", "home_slice_alive differs from out of reset and loaded");
      if (!sync2_q && phase[k]) fail("phase", "home_phase high in reset");
    end
    if (now > 3) for (int s = 0; s < 2; s++) begin
      if (in_valid[s] && in_ready[s] && !live) fail("reset", "chain flit taken in reset or unloaded");
      if (out_valid[s] && !live) fail("reset", "chain flit sent in reset or unloaded");
    end
    if (now > 3 && mem_req_valid && !live) fail("reset", "memory request valid in reset or unloaded");

    // Phase toggles every cycle out of reset
    if (now > 3) for (int k = 0; k < NHOME; k++) begin
      if (sync2_q && sync_last_q && phase[k] == phase_last[k]) fail("phase", "home_phase did not toggle");
      phase_last[k] = phase[k];
    end

    // Events leave with the last beat of each response and follow its rules
    if (EVENTS && now > 3) for (int k = 0; k < NHOME; k++) begin
      if (!live && event_valid[k] !== 1'b0) fail("reset", $sformatf("port %0d event in reset or unloaded", k));
      if (event_valid[k] && window_q[k]) fail("drop", $sformatf("port %0d event after its core reset", k));
      if (event_valid[k] && !(resp_valid[k] && resp_last[k]))
        fail("event", $sformatf("port %0d event without the last beat of a response", k));
      if (resp_valid[k] && resp_last[k] && !event_valid[k])
        fail("event", $sformatf("port %0d last response beat without its event", k));
    end

    // A line read at the memory port while a home read of that line holds
    // the engine is its refill. The engine serves one request at a time, so
    // no other request can own that read.
    if (EVENTS && mem_req_valid && mem_req_ready && !mem_req_write)
      for (int rid = ME * NHOME; rid < (ME + 1) * NHOME; rid++)
        if (taken[rid] && rq[rid].active && !rq[rid].write && rq[rid].addr[29:2] == mem_req_addr[29:2])
          refilled[rid] = 1'b1;
    if (EVENTS) for (int k = 0; k < NHOME; k++)
      if (req_valid[k] && req_ready[k] && rq[ME * NHOME + k].active) taken[ME * NHOME + k] = 1'b1;

    // Core reset: responses are dropped and ready stays low until drained
    for (int k = 0; k < NHOME; k++) begin
      if (resp_valid[k] && window_q[k]) fail("drop", $sformatf("port %0d response after its core reset", k));
      if (req_ready[k] && old_open[k]) fail("drain", $sformatf("port %0d ready before its old request was answered", k));
      window_q[k] = (window_q[k] || !core_alive[k]) && !(req_valid[k] && req_ready[k]);
    end

    // Memory port
    if (mem_req_valid && mem_req_ready) begin
      if (mem_req_write) begin
        memory_write(mem_req_addr, mem_req_wdata, mem_req_wmask);
      end else begin
        if (mem_req_addr[1:0] != 2'b00 || owner_of(mem_req_addr) != ME)
          fail("memory", $sformatf("bad line read %h", mem_req_addr));
        mem_queue.push_back('{mem_req_addr, now + longint'($urandom_range(1, mem_delay_max))});
        mem_reads++;
      end
    end
    mem_resp_valid <= 1'b0;
    mem_resp_last  <= 1'b0;
    if (mem_queue.size() > 0 && !mem_hold) begin
      if (mem_beat == 0 && mem_queue[0].due > now) begin
      end else if (mem_gap > 0) begin
        mem_gap--;
      end else begin
        if (mem_beat == 0) begin
          for (int beat = 0; beat < 2; beat++)
            mem_line_data[beat] = {word_at(mem_queue[0].line + 30'(beat * 2 + 1)),
                                   word_at(mem_queue[0].line + 30'(beat * 2))};
        end
        mem_resp_valid <= 1'b1;
        mem_resp_last  <= mem_beat == 1;
        mem_resp_data  <= mem_line_data[mem_beat];
        if (mem_beat == 1) begin
          for (int k = 0; k < NHOME; k++)
            if (old_open[k] && !old_remote[k] && old_addr[k][29:2] == mem_queue[0].line[29:2]) begin
              old_open[k] = 1'b0;
              dropped_answers++;
            end
          void'(mem_queue.pop_front());
          mem_beat = 0;
        end else begin
          mem_beat = 1;
          mem_gap  = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
        end
      end
    end
    mem_req_ready <= now > 3 && $urandom_range(0, 99) < mem_ready_pct;

    // Flits from the slice
    for (int d = 0; d < 2; d++) begin
      if (out_valid[d] && out_ready[d]) slice_flit(d, out_flit[d]);
      out_ready[d] <= now > 3 && $urandom_range(0, 99) < out_ready_pct;
    end

    // Other slices answer forwarded home requests
    if (jobs.size() > 0 && jobs[0].due <= now) run_job(jobs.pop_front());

    // Flits into the slice
    for (int s = 0; s < 2; s++) begin
      take = in_valid[s] && in_ready[s];
      if (take) begin
        flit_t f;
        f = chain_in[s].pop_front();
        if (f.dst == 2'(ME) && f.kind[1] && f.last) begin
          chain_inflight--;
          remote_answered[int'(f.port)] = 1'b1;
          if (old_open[int'(f.port)] && old_remote[int'(f.port)]) begin
            old_open[int'(f.port)] = 1'b0;
            dropped_answers++;
          end
        end
      end
      if (!in_valid[s] || take) begin
        if (chain_in[s].size() > 0 && $urandom_range(0, 99) < in_rate) begin
          in_valid[s] <= 1'b1;
          in_flit[s]  <= chain_in[s][0];
        end else begin
          in_valid[s] <= 1'b0;
        end
      end
    end

    // New chain traffic
    if (chain_traffic && live) begin
      if ($urandom_range(0, 99) < chain_rate) chain_request();
      if ($urandom_range(0, 99) < pass_rate) pass_flit($urandom_range(0, 1));
    end

    // Every request is answered in time
    for (int rid = 0; rid < NREQ; rid++)
      if (rq[rid].active && now - rq[rid].start > longint'(TIMEOUT))
        fail("timeout", $sformatf("requester %0d waited %0d cycles", rid, now - rq[rid].start));

    // The slice enters reset after this edge: everything in flight is lost
    if (sync2_q && !sync1_q) begin
      flush_uncore();
      in_valid <= '0;
    end

    if (!sync2_q) loaded_q <= 1'b0;
    else if (cfg_in_commit) loaded_q <= 1'b1;
    sync_last_q <= sync2_q;
    sync1_q     <= uncore_rst_n;
    sync2_q     <= sync1_q;
  end

  // Home outputs change only at uncore edges
  logic [NHOME-1:0][68:0] home_seen;

  always @(negedge core_clk) begin
    for (int k = 0; k < NHOME; k++) begin
      logic [68:0] outputs;
      outputs = {req_ready[k], resp_valid[k], resp_last[k], resp_data[k], phase[k], slice_alive[k]};
      if (uncore_clk == 1'b0 && outputs !== home_seen[k])
        fail("edges", $sformatf("port %0d outputs changed between uncore edges", k));
      home_seen[k] = outputs;
    end
  end

  if (EVENTS) begin : g_events
    logic [NHOME-1:0][2:0] event_seen;

    always @(negedge core_clk)
      for (int k = 0; k < NHOME; k++) begin
        if (uncore_clk == 1'b0 && {dut_event_valid[k], dut_event_kind[k]} !== event_seen[k])
          fail("edges", $sformatf("port %0d event outputs changed between uncore edges", k));
        event_seen[k] = {dut_event_valid[k], dut_event_kind[k]};
      end

    // Faults for the checks of the checks
    bit first_beat, missing, in_reset, after_reset, hit_as_miss, remote_as_own;

    initial begin
      void'($value$plusargs("inject=%s", inject));
      first_beat    = inject == "first_beat";
      missing       = inject == "missing";
      in_reset      = inject == "in_reset";
      after_reset   = inject == "after_core_reset";
      hit_as_miss   = inject == "hit_as_miss";
      remote_as_own = inject == "remote_write_as_own";
    end

    always_comb
      for (int k = 0; k < NHOME; k++) begin
        event_valid[k] = dut_event_valid[k];
        event_kind[k]  = dut_event_kind[k];
        if (first_beat && resp_valid[k] && !resp_last[k]) event_valid[k] = 1'b1;
        if (missing && rq[ME * NHOME + k].write) event_valid[k] = 1'b0;
        if (in_reset && !sync2_q) event_valid[k] = 1'b1;
        if (after_reset && window_q[k] && core_alive[k]) event_valid[k] = 1'b1;
        if (hit_as_miss && dut_event_kind[k] == 2'b00) event_kind[k] = 2'b01;
        if (remote_as_own && dut_event_kind[k] == 2'b11 && rq[ME * NHOME + k].write) event_kind[k] = 2'b10;
      end
  end

  // Turn-taking between home and chain requests. While turn_check is set,
  // this model follows the slice from its ports from an uncore reset on and
  // predicts, every cycle, which home port holds ready and which request the
  // engine takes. The test keeps to writes of this slice's own lines, which
  // show at the memory port two cycles after they are taken, and to home
  // requests for other slices, which use no engine.
  typedef struct {
    flit_t  f;
    longint from;
  } held_t;

  typedef struct {
    longint    due;
    bit [29:0] addr;
  } expected_write_t;

  bit              turn_check = 1'b0;
  longint          turn_cycle = 0;
  longint          sweep_end;
  bit              home_turn;
  bit              east_turn;
  int              turn_ptr;
  int              engine_user;
  flit_t           engine_flit;
  bit              port_open [NHOME];
  bit              send_waiting;
  bit              chain_turn_before;
  bit [NHOME-1:0]  valid_before;
  bit [NHOME-1:0]  alive_before;
  bit [1:0]        out_valid_before;
  bit [1:0]        out_ready_before;
  bit              mem_waiting_before;
  held_t           held [2][$];
  expected_write_t turn_writes [$];
  string           turn_order;
  int              contests;

  function automatic void turn_reset();
    sweep_end          = -1;
    home_turn          = 1'b1;
    east_turn          = 1'b0;
    turn_ptr           = 0;
    engine_user        = -1;
    send_waiting       = 1'b0;
    chain_turn_before  = 1'b0;
    mem_waiting_before = 1'b0;
    out_valid_before   = '0;
    for (int k = 0; k < NHOME; k++) port_open[k] = 1'b0;
    for (int s = 0; s < 2; s++) held[s].delete();
    turn_writes.delete();
  endfunction

  // Round-robin pick: a port that showed valid first, else any free port
  function automatic bit [NHOME-1:0] turn_pick(bit [NHOME-1:0] valid, bit [NHOME-1:0] free);
    for (int round = 0; round < 2; round++)
      for (int i = 1; i <= NHOME; i++) begin
        int k;
        k = (turn_ptr + i) % NHOME;
        if (free[k] && (round == 1 || valid[k])) return NHOME'(1) << k;
      end
    return '0;
  endfunction

  always @(posedge uncore_clk) begin : b_turn
    bit             idle;
    bit [NHOME-1:0] free;
    bit [NHOME-1:0] ready;
    int             home_take;
    bit [1:0]       request_head;
    bit [1:0]       answer_head;
    bit             side;
    flit_t          f;
    turn_cycle++;

    if (!turn_check || !sync2_q) begin
      turn_reset();
    end else begin
      if (sweep_end < 0) sweep_end = turn_cycle + 64;

      // Acknowledges seen in this cycle
      for (int d = 0; d < 2; d++) begin
        if (out_valid[d] && (!out_valid_before[d] || out_ready_before[d])) begin
          f = out_flit[d];
          if (f.src == 2'(ME) && !f.kind[1]) send_waiting = 1'b0;
          else if (engine_user == NHOME && f.kind[1] && f.last && f.dst == engine_flit.src
                   && f.port == engine_flit.port) engine_user = -1;
        end
      end
      for (int k = 0; k < NHOME; k++) begin
        if (resp_valid[k] && resp_last[k]) begin
          port_open[k] = 1'b0;
          if (engine_user == k) engine_user = -1;
        end
      end
      idle = engine_user < 0 && turn_cycle >= sweep_end;

      // Ready of this cycle, decided in the cycle before
      for (int k = 0; k < NHOME; k++) free[k] = alive_before[k] && !port_open[k];
      ready = (idle && !send_waiting && !chain_turn_before) ? turn_pick(valid_before, free) : '0;
      if (!slice_alive[0]) ready = '0;
      if (req_ready !== ready)
        fail("turn", $sformatf("cycle %0d after the tag sweep: home ready %b, expected %b (home turn %0b, chain request waiting %0b, engine idle %0b, served %s)",
                               turn_cycle - sweep_end, req_ready, ready, home_turn, chain_turn_before, idle, turn_order));

      // Home request taken in this cycle
      home_take = -1;
      for (int k = 0; k < NHOME; k++) if (req_valid[k] && req_ready[k]) home_take = k;
      if (home_take >= 0) begin
        port_open[home_take] = 1'b1;
        home_turn            = 1'b0;
        turn_ptr             = home_take;
        if (owner_of(req_addr[home_take]) == ME) begin
          engine_user = home_take;
          turn_writes.push_back('{turn_cycle + 2, req_addr[home_take]});
          turn_order  = {turn_order, "H"};
        end else begin
          send_waiting = 1'b1;
          turn_order   = {turn_order, "R"};
        end
      end

      // Chain heads: answers go straight to their port, requests wait for the engine
      for (int s = 0; s < 2; s++) begin
        bit at_head;
        at_head = held[s].size() > 0 && held[s][0].from <= turn_cycle;
        if (at_head && !held[s][0].f.kind[1] && held[s][0].f.dst != 2'(ME))
          fail("testbench", "a flit for another slice in the turn test");
        request_head[s] = at_head && !held[s][0].f.kind[1];
        answer_head[s]  = at_head && held[s][0].f.kind[1];
      end
      if (idle && |request_head && |req_valid) contests++;
      if (answer_head[WEST]) void'(held[WEST].pop_front());
      if (answer_head[EAST] && !answer_head[WEST]) void'(held[EAST].pop_front());

      if (idle && home_take < 0 && |request_head) begin
        side        = request_head[EAST] && (!request_head[WEST] || east_turn);
        engine_flit = held[side][0].f;
        void'(held[side].pop_front());
        engine_user = NHOME;
        home_turn   = 1'b1;
        east_turn   = !side;
        turn_writes.push_back('{turn_cycle + 2, engine_flit.payload[61:32]});
        turn_order  = {turn_order, side ? "E" : "W"};
      end
      chain_turn_before = |request_head && !home_turn;

      // Flits taken into the receive buffers
      for (int s = 0; s < 2; s++)
        if (in_valid[s] && in_ready[s]) held[s].push_back('{in_flit[s], turn_cycle + 1});

      // Each engine request shows at the memory port two cycles after it was taken
      if (mem_req_valid && !mem_waiting_before) begin
        if (turn_writes.size() == 0 || turn_writes[0].due != turn_cycle || turn_writes[0].addr != mem_req_addr)
          fail("turn", $sformatf("cycle %0d after the tag sweep: memory request %h, expected %s (served %s)",
                                 turn_cycle - sweep_end, mem_req_addr, turn_writes.size() == 0 ? "none"
                                 : $sformatf("%h in cycle %0d", turn_writes[0].addr, turn_writes[0].due - sweep_end),
                                 turn_order));
        void'(turn_writes.pop_front());
      end
      if (turn_writes.size() > 0 && turn_writes[0].due < turn_cycle)
        fail("turn", $sformatf("no memory request for %h, taken in cycle %0d after the tag sweep", turn_writes[0].addr,
                               turn_writes[0].due - 2 - sweep_end));
    end

    valid_before       = req_valid;
    alive_before       = core_alive;
    out_valid_before   = out_valid;
    out_ready_before   = out_ready;
    mem_waiting_before = mem_req_valid && !mem_req_ready;
  end

  // Test sequence
  task automatic cycles(int n);
    repeat (n) @(posedge uncore_clk);
  endtask

  // Configuration chain out of the slice
  localparam logic [15:0] NEXT_PARTITION = 16'hC3A5;

  bit config_out [$];
  int commits_out;

  always @(posedge uncore_clk) begin
    if (cfg_out_shift) config_out.push_back(cfg_out_data);
    if (cfg_out_commit) commits_out++;
  end

  // Configuration inputs change at falling edges, away from the sampling edge.
  // The chain carries a word for the next partition through the slice first.
  task automatic load_config();
    logic [23:0] bits;
    int          commits_before;
    bits = {NEXT_PARTITION, 8'(ME)};
    config_out.delete();
    commits_before = commits_out;
    for (int i = 23; i >= 0; i--) begin
      @(negedge uncore_clk);
      cfg_in_shift = 1'b1;
      cfg_in_data  = bits[i];
    end
    @(negedge uncore_clk);
    cfg_in_shift  = 1'b0;
    cfg_in_commit = 1'b1;
    @(negedge uncore_clk);
    cfg_in_commit = 1'b0;
    @(negedge uncore_clk);
    if (config_out.size() != 24)
      fail("config", $sformatf("%0d bits left the configuration stage, expected 24", config_out.size()));
    for (int i = 0; i < 16; i++)
      if (config_out[8 + i] != NEXT_PARTITION[15 - i])
        fail("config", "the configuration chain did not pass the next partition's bits on");
    if (commits_out != commits_before + 1)
      fail("config", "the configuration commit was not passed on once");
  endtask

  task automatic home(int k, order_t order);
    directed[k].push_back(order);
    do @(posedge uncore_clk); while (directed[k].size() > 0 || cstate[k] != C_IDLE);
  endtask

  task automatic chain(int src, int port, order_t order);
    chain_order(src, port, order);
    do @(posedge uncore_clk); while (rq[src * NHOME + port].active);
  endtask

  task automatic quiesce();
    bit     busy;
    longint start;
    start = now;
    do begin
      @(posedge uncore_clk);
      if (now - start > longint'(TIMEOUT)) fail("timeout", "the slice and its neighbours did not go idle");
      busy = jobs.size() > 0 || mem_queue.size() > 0;
      for (int rid = 0; rid < NREQ; rid++) busy |= rq[rid].active;
      for (int s = 0; s < 2; s++) busy |= chain_in[s].size() > 0 || expect_pass[s].size() > 0;
      for (int k = 0; k < NHOME; k++) busy |= cstate[k] != C_IDLE || directed[k].size() > 0;
    end while (busy);
    cycles(8);
  endtask

  task automatic uncore_reset();
    #(period / 16) uncore_rst_n = 1'b0;
    uncore_resets++;
    cycles(3);
  endtask

  task automatic uncore_release();
    #(period / 16) uncore_rst_n = 1'b1;
    cycles(6);
    load_config();
  endtask

  // A home request whose event must carry the given kind
  task automatic event_home(int k, order_t order, int kind, string what);
    last_kind[k] = -1;
    home(k, order);
    if (last_kind[k] != kind)
      fail("kind", $sformatf("port %0d %s: kind %0d, expected %0d", k, what, last_kind[k], kind));
  endtask

  // Every kind on every home port, on lines no earlier step has touched
  task automatic event_test();
    bit [29:0] line;
    int        remote;
    for (int k = 0; k < NHOME; k++) begin
      line   = make_addr(30 + k, 20 + k, ME, 0);
      remote = other_slice();
      event_home(k, '{1'b0, line, 32'h0, 4'h0}, 1, "read of a new line");
      event_home(k, '{1'b0, line, 32'h0, 4'h0}, 0, "second read of the line");
      event_home(k, '{1'b1, line + 30'd1, 32'h0123_4567, 4'b1111}, 2, "write to a line held here");
      event_home(k, '{1'b1, make_addr(40 + k, 20 + k, ME, 2), 32'h89ab_cdef, 4'b0011}, 2,
                 "write to an own line not held here");
      event_home(k, '{1'b0, make_addr(30 + k, 20 + k, remote, 0), 32'h0, 4'h0}, 3, "read of another slice's line");
      event_home(k, '{1'b0, make_addr(30 + k, 20 + k, remote, 0), 32'h0, 4'h0}, 3,
                 "second read of another slice's line");
      event_home(k, '{1'b1, make_addr(30 + k, 20 + k, remote, 1), 32'h5555_aaaa, 4'b0001}, 3,
                 "write to another slice's line");
      if (NSLICE == 2) begin
        line = make_addr((1 << TAG_BITS) - 1, 21 + k, ME, 0);
        event_home(k, '{1'b0, line, 32'h0, 4'h0}, 1, "read of a line with the reserved tag");
        event_home(k, '{1'b0, line, 32'h0, 4'h0}, 1, "second read of a line with the reserved tag");
      end
    end

    // A read hit taken at the end of cycle n has its beats in n+2 and n+3.
    // The reset port falls in n+1, so the synchronized reset takes hold at
    // the edge that registers the last beat and its event, and neither may
    // leave the slice.
    directed[0].push_back('{1'b0, make_addr(30, 20, ME, 0), 32'h0, 4'h0});
    do @(posedge uncore_clk); while (!(req_valid[0] && req_ready[0]));
    uncore_reset();
    uncore_release();
    quiesce();
    if (split_reads == 0) fail("event", "an uncore reset in the cycle after a read hit did not fall between its beats");
  endtask

  function automatic void expect_reads(int count, string what);
    if (mem_reads != count) fail("hit", $sformatf("%s: %0d memory reads, expected %0d", what, mem_reads, count));
  endfunction

  // Turn-taking test. Stimulus changes an eighth of a cycle after an uncore
  // edge, so a home request pushed then is valid from the mid edge of the
  // same cycle, and a chain flit ordered then reaches its head two cycles on.
  int turn_index;

  task automatic turn_edge();
    @(posedge uncore_clk);
    #(period / 8);
  endtask

  function automatic order_t turn_write(int owner);
    turn_index++;
    return '{1'b1, make_addr(40 + turn_index, 48 + turn_index % 8, owner, turn_index % 4),
             32'h7100_0000 | 32'(turn_index), 4'b1111};
  endfunction

  // A chain write from a requester with nothing outstanding, on the given side if it has one
  function automatic void turn_chain(int side);
    for (int round = 0; round < 2; round++)
      for (int src = 0; src < NSLICE; src++)
        for (int port = 0; port < NHOME; port++)
          if (src != ME && (round == 1 || (src > ME) == (side == EAST)) && !rq[src * NHOME + port].active) begin
            chain_order(src, port, turn_write(ME));
            return;
          end
    fail("testbench", "no free chain requester");
  endfunction

  // The order of service, with both chain sides written as C
  task automatic turn_expect(string name, string expected, int contests_before);
    string served;
    quiesce();
    served = turn_order;
    foreach (served[i]) if (served[i] == "W" || served[i] == "E") served[i] = "C";
    if (served != expected)
      fail("turn", $sformatf("%s: served %s (%s), expected %s", name, served, turn_order, expected));
    if (contests == contests_before)
      fail("turn", $sformatf("%s: no cycle had both a home and a chain request waiting", name));
    turn_order = "";
  endtask

  task automatic turn_test();
    int    requesters;
    int    start;
    int    port;
    int    chains;
    string expected;

    requesters    = (NSLICE - 1) * NHOME;
    mem_ready_pct = 100;
    out_ready_pct = 100;
    in_rate       = 100;
    contests      = 0;
    turn_order    = "";

    // After an uncore reset the home ports have the turn. The configuration is
    // loaded before the tag sweep ends, so both requests wait for its end.
    start = contests;
    uncore_reset();
    #(period / 8) turn_check = 1'b1;
    uncore_release();
    if (turn_cycle + 8 >= sweep_end) fail("testbench", "the configuration took longer than the tag sweep");
    turn_edge();
    directed[0].push_back(turn_write(ME));
    turn_chain(WEST);
    if (requesters > 1) turn_chain(EAST);
    turn_expect("after an uncore reset", requesters > 1 ? "HCC" : "HC", start);

    // The chain has the turn after a home request, also when the memory port
    // holds that request up
    start = contests;
    turn_edge();
    directed[0].push_back(turn_write(ME));
    directed[0].push_back(turn_write(ME));
    turn_chain(WEST);
    mem_ready_pct = 0;
    cycles(8);
    mem_ready_pct = 100;
    turn_expect("chain turn, memory stalled", "HCH", start);

    // The home ports have the turn after a chain request, also when the next
    // slice holds up its acknowledge
    if (requesters > 1) begin
      start = contests;
      turn_edge();
      turn_chain(WEST);
      mem_ready_pct = 0;
      cycles(4);
      turn_edge();
      directed[0].push_back(turn_write(ME));
      turn_chain(EAST);
      cycles(6);
      out_ready_pct = 0;
      mem_ready_pct = 100;
      cycles(6);
      out_ready_pct = 100;
      turn_expect("home turn, chain output stalled", "CHC", start);
    end

    // A port that already holds ready is served although the chain has the
    // turn, since ready was decided before the chain request arrived
    start = contests;
    turn_edge();
    directed[0].push_back(turn_write(ME));
    cycles(12);
    port = -1;
    for (int k = 0; k < NHOME; k++) if (req_ready[k]) port = k;
    if (port < 0) fail("turn", "no home port holds ready on an idle slice");
    turn_edge();
    turn_chain(WEST);
    turn_edge();
    turn_edge();
    directed[port].push_back(turn_write(ME));
    turn_expect("ready already held", "HHC", start);

    // Both sides keep requests waiting: the engine alternates
    start    = contests;
    chains   = requesters < 3 ? requesters : 3;
    expected = "H";
    for (int i = 0; i < 3; i++) begin
      if (i < chains) expected = {expected, "C"};
      if (i < 2) expected = {expected, "H"};
    end
    turn_edge();
    for (int i = 0; i < 3; i++) directed[0].push_back(turn_write(ME));
    for (int i = 0; i < chains; i++) turn_chain(i % 2 == 0 ? WEST : EAST);
    turn_expect("both sides busy", expected, start);

    // A home request for another slice takes the home turn without the engine
    start = contests;
    port  = -1;
    for (int k = 0; k < NHOME; k++) if (req_ready[k]) port = k;
    if (port < 0) fail("turn", "no home port holds ready on an idle slice");
    turn_edge();
    turn_chain(WEST);
    turn_edge();
    turn_edge();
    directed[port].push_back(turn_write(other_slice()));
    turn_expect("home request for another slice", "RC", start);

    // Home ports share one turn
    if (NHOME > 1 && requesters > 1) begin
      start = contests;
      turn_edge();
      directed[0].push_back(turn_write(ME));
      directed[NHOME - 1].push_back(turn_write(ME));
      turn_chain(WEST);
      turn_chain(EAST);
      turn_expect("two home ports", "HCHC", start);
    end

    turn_check    = 1'b0;
    mem_ready_pct = 80;
    out_ready_pct = 80;
    in_rate       = 80;
    $display("turn test: %0d cycles with home and chain requests waiting together", contests);
  endtask

  initial begin
    int        reads;
    int        k;
    int        remote;
    bit [29:0] line;
    int        seed;

    // A run's own seed replaces the simulator's
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Power-up, with a request and chain flits waiting from the first cycle
    // after the reset
    cycles(4);
    early_valid[0] = 1'b1;
    directed[0].push_back('{1'b0, make_addr(1, 2, ME, 0), 32'h0, 4'h0});
    pass_flit(WEST);
    pass_flit(EAST);
    cycles(4);
    #(period / 16) uncore_rst_n = 1'b1;

    // A chip loads its configuration chain for far longer than the tag sweep
    cycles(100);
    load_config();
    early_valid[0] = 1'b0;
    quiesce();

    // Event kinds, one request at a time
    if (EVENTS) event_test();

    // Read miss then hit
    line  = make_addr(3, 5, ME, 0);
    reads = mem_reads;
    home(0, '{1'b0, line, 32'h0, 4'h0});
    expect_reads(reads + 1, "first read of a line");
    home(0, '{1'b0, line, 32'h0, 4'h0});
    expect_reads(reads + 1, "second read of a line");

    // Write hits with byte masks, then read back
    home(0, '{1'b1, line + 30'd1, 32'h1122_3344, 4'b0101});
    home(0, '{1'b1, line + 30'd2, 32'h5566_7788, 4'b1000});
    home(0, '{1'b1, line + 30'd3, 32'h99aa_bbcc, 4'b1111});
    home(0, '{1'b0, line, 32'h0, 4'h0});
    expect_reads(reads + 1, "read after write hits");

    // Write miss, which does not allocate, then read back
    line = make_addr(4, 5, ME, 0);
    home(0, '{1'b1, line + 30'd2, 32'hdead_beef, 4'b0110});
    home(0, '{1'b0, line, 32'h0, 4'h0});
    expect_reads(reads + 2, "read after a write miss");

    // Five lines in one set: the oldest is replaced
    for (int t = 0; t < 5; t++) home(0, '{1'b0, make_addr(10 + t, 9, ME, 0), 32'h0, 4'h0});
    reads = mem_reads;
    home(0, '{1'b0, make_addr(11, 9, ME, 0), 32'h0, 4'h0});
    expect_reads(reads, "read of a line still in its set");
    home(0, '{1'b0, make_addr(10, 9, ME, 0), 32'h0, 4'h0});
    expect_reads(reads + 1, "read of the replaced line");

    // With two slices the all-ones tag marks an empty way, so that line is never kept
    if (NSLICE == 2) begin
      line  = make_addr((1 << TAG_BITS) - 1, 7, ME, 0);
      reads = mem_reads;
      home(0, '{1'b0, line, 32'h0, 4'h0});
      home(0, '{1'b1, line + 30'd1, 32'h0bad_cafe, 4'b1111});
      home(0, '{1'b0, line, 32'h0, 4'h0});
      expect_reads(reads + 2, "reads of the line with the reserved tag");
    end

    // Home requests for other owners, on both sides where they exist
    for (int owner = 0; owner < NSLICE; owner++) begin
      if (owner == ME) continue;
      line = make_addr(5, 6, owner, 0);
      home(0, '{1'b0, line, 32'h0, 4'h0});
      home(0, '{1'b1, line + 30'd3, 32'h0102_0304, 4'b1001});
      home(0, '{1'b0, line, 32'h0, 4'h0});
    end

    // Flits for other slices pass through in both directions
    for (int i = 0; i < 8; i++) begin
      pass_flit(WEST);
      pass_flit(EAST);
    end
    quiesce();

    // Chain requests served as owner, from each side
    line = make_addr(3, 5, ME, 0);
    for (int src = 0; src < NSLICE; src++) begin
      if (src == ME) continue;
      chain(src, NHOME - 1, '{1'b0, line, 32'h0, 4'h0});
      chain(src, 0, '{1'b1, line + 30'd1, 32'h00ff_00ff, 4'b0011});
      chain(src, 0, '{1'b0, line, 32'h0, 4'h0});
      chain(src, 0, '{1'b0, make_addr(6, 6, ME, 0), 32'h0, 4'h0});
    end

    // Memory back-pressure and long latency
    mem_ready_pct = 10;
    mem_delay_max = 40;
    home(0, '{1'b0, make_addr(7, 12, ME, 0), 32'h0, 4'h0});
    home(0, '{1'b1, make_addr(7, 12, ME, 1), 32'h7777_7777, 4'b1100});
    chain(other_slice(), 0, '{1'b1, make_addr(8, 12, ME, 2), 32'h8888_8888, 4'b0011});
    chain(other_slice(), 0, '{1'b0, make_addr(8, 12, ME, 0), 32'h0, 4'h0});
    mem_ready_pct = 80;
    mem_delay_max = 12;

    // Random traffic with stalls on every link
    traffic       = 1'b1;
    chain_traffic = 1'b1;
    cycles(4000);
    out_ready_pct = 30;
    in_rate       = 50;
    mem_ready_pct = 40;
    cycles(3000);
    out_ready_pct = 80;
    in_rate       = 80;
    mem_ready_pct = 80;
    traffic       = 1'b0;
    chain_traffic = 1'b0;
    quiesce();

    // A core reset alone while a read miss waits for memory, then a request
    // in the first cycle after it and a second reset before the answer
    k        = NHOME - 1;
    mem_hold = 1'b1;
    line     = make_addr(20, 11, ME, 0);
    directed[k].push_back('{1'b0, line, 32'h0, 4'h0});
    do cycles(1); while (!line_in_memory(line));
    reset_request[k] = 3;
    directed[k].push_back('{1'b0, make_addr(21, 11, ME, 0), 32'h0, 4'h0});
    cycles(30);
    if (cstate[k] != C_REQ) fail("drain", "request after a core reset was taken before the old one was answered");
    reset_request[k] = 2;
    directed[k].push_back('{1'b0, make_addr(22, 11, ME, 0), 32'h0, 4'h0});
    cycles(30);
    mem_hold = 1'b0;
    do cycles(1); while (directed[k].size() > 0 || cstate[k] != C_IDLE);
    quiesce();

    // A core reset while a write waits for the memory port
    mem_ready_pct = 0;
    line          = make_addr(23, 11, ME, 1);
    directed[k].push_back('{1'b1, line, 32'h1234_5678, 4'b0011});
    do cycles(1); while (!(mem_req_valid && mem_req_write));
    reset_request[k] = 2;
    directed[k].push_back('{1'b0, line, 32'h0, 4'h0});
    cycles(30);
    mem_ready_pct = 80;
    quiesce();

    // A core reset while a request waits at another owner
    remote = other_slice();
    directed[k].push_back('{1'b0, make_addr(24, 11, remote, 0), 32'h0, 4'h0});
    do cycles(1); while (jobs.size() == 0);
    reset_request[k] = 4;
    directed[k].push_back('{1'b0, make_addr(25, 11, remote, 0), 32'h0, 4'h0});
    quiesce();

    // A core reset on an idle port, starting and ending at mid edges, and a
    // request at the first mid edge after it
    @(posedge uncore_clk);
    #(period / 8) reset_request[k] = 2;
    directed[k].push_back('{1'b0, make_addr(23, 11, ME, 0), 32'h0, 4'h0});
    quiesce();

    // An uncore reset while a write hit waits for memory: the write is lost
    // with the cache, and a request and flits wait from the first cycle after
    line = make_addr(26, 13, ME, 0);
    home(0, '{1'b0, line, 32'h0, 4'h0});
    mem_ready_pct = 0;
    directed[0].push_back('{1'b1, line + 30'd1, 32'hfeed_f00d, 4'b1111});
    do cycles(1); while (!(mem_req_valid && mem_req_write));
    traffic       = 1'b1;
    chain_traffic = 1'b1;
    cycles(50);
    uncore_reset();
    traffic        = 1'b0;
    chain_traffic  = 1'b0;
    mem_ready_pct  = 80;
    early_valid[0] = 1'b1;
    directed[0].push_back('{1'b0, line, 32'h0, 4'h0});
    pass_flit(WEST);
    pass_flit(EAST);
    cycles(4);
    uncore_release();
    early_valid[0] = 1'b0;
    quiesce();

    // Random traffic with core resets, then an uncore reset in the middle of it
    traffic       = 1'b1;
    chain_traffic = 1'b1;
    for (int round = 0; round < 8; round++) begin
      cycles($urandom_range(200, 600));
      reset_request[$urandom_range(0, NHOME - 1)] = $urandom_range(2, 7);
    end
    cycles($urandom_range(100, 400));
    uncore_reset();
    cycles(3);
    uncore_release();
    cycles(3000);
    traffic       = 1'b0;
    chain_traffic = 1'b0;
    quiesce();

    // Turn-taking between home and chain requests, from an uncore reset on
    turn_test();

    // Every part of the test must have run
    if (ME != 0 && ME != NSLICE - 1 && passed_flits == 0) fail("coverage", "no flit passed through");
    if (chain_done == 0) fail("coverage", "no chain request was served");
    if (home_done < 100) fail("coverage", "too few home requests answered");
    if (EVENTS) begin
      for (int k = 0; k < NHOME; k++)
        for (int kind = 0; kind < 4; kind++)
          if (events_seen[k][kind] == 0) fail("coverage", $sformatf("port %0d saw no event of kind %0d", k, kind));
      if (remote_reads == 0 || remote_writes == 0) fail("coverage", "kind 3 was not seen for both reads and writes");
      if (dropped_answers == 0) fail("coverage", "no answer came back inside a core reset window");
      for (int k = 0; k < NHOME; k++)
        $display("events on port %0d: %0d read hits, %0d read misses, %0d own writes, %0d over the chain", k,
                 events_seen[k][0], events_seen[k][1], events_seen[k][2], events_seen[k][3]);
      $display("%0d answers dropped after core resets", dropped_answers);
    end

    $display("PASS NSLICE=%0d NHOME=%0d ME=%0d: %0d home and %0d chain requests answered, %0d flits passed, %0d memory reads, %0d core resets, %0d uncore resets",
             NSLICE, NHOME, ME, home_done, chain_done, passed_flits, mem_reads, core_resets, uncore_resets);
    $display("BENCH PASS");
    $finish;
  end

endmodule
