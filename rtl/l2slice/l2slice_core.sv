// An L2 slice caches the lines it owns in four ways, write-through, serves its
// home ports and passes flits along the slice chain. One engine serves one
// request at a time, from a home port or from the chain, and answers a refill
// by reading the filled way again. Home requests for lines of other slices
// leave on the chain, and flits for other slices pass straight through.
module l2slice_core
  import chip_pkg::*;
#(
  parameter int NSLICE = 4,
  parameter int NHOME  = 1
) (
  input  logic                   uncore_clk,
  input  logic                   uncore_rst_n,

  input  logic [NHOME-1:0]       home_req_valid,
  input  logic [NHOME-1:0]       home_req_write,
  input  logic [NHOME-1:0][29:0] home_req_addr,
  input  logic [NHOME-1:0][31:0] home_req_wdata,
  input  logic [NHOME-1:0][3:0]  home_req_wmask,
  input  logic [NHOME-1:0]       home_core_alive,
  output logic [NHOME-1:0]       home_req_ready,
  output logic [NHOME-1:0]       home_resp_valid,
  output logic [NHOME-1:0]       home_resp_last,
  output logic [NHOME-1:0][63:0] home_resp_data,
  output logic [NHOME-1:0]       home_phase,
  output logic [NHOME-1:0]       home_slice_alive,
`ifdef L2SLICE_EVENTS
  output logic [NHOME-1:0]       home_event_valid,
  output logic [NHOME-1:0][1:0]  home_event_kind,
`endif

  // chain sides, 0 west and 1 east
  output logic [1:0]             out_valid,
  output flit_t [1:0]            out_flit,
  input  logic [1:0]             out_ready,
  input  logic [1:0]             in_valid,
  input  flit_t [1:0]            in_flit,
  output logic [1:0]             in_ready,

  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic                   mem_req_write,
  output logic [29:0]            mem_req_addr,
  output logic [31:0]            mem_req_wdata,
  output logic [3:0]             mem_req_wmask,
  input  logic                   mem_resp_valid,
  input  logic                   mem_resp_last,
  input  logic [63:0]            mem_resp_data,

  input  logic                   cfg_in_shift,
  input  logic                   cfg_in_data,
  input  logic                   cfg_in_commit,
  output logic                   cfg_out_shift,
  output logic                   cfg_out_data,
  output logic                   cfg_out_commit
);

  localparam int SB      = $clog2(NSLICE);
  localparam int TAG_LSB = 8 + SB;
  localparam int WEST    = 0;
  localparam int EAST    = 1;

  // Chain transactions of this slice in flight at once. With four or fewer on
  // the whole chain, requests cannot fill the links that the answers need, so
  // the chain cannot deadlock.
  localparam logic [1:0] CHAIN_MAX = 2'(4 / NSLICE);

  // Tag bank word of an empty way. With two slices the tag fills all 21 bits,
  // so the line whose tag is all ones is never allocated.
  localparam logic [20:0] TAG_NONE = '1;

  if (NSLICE != 2 && NSLICE != 4) begin : g_bad_nslice
    $error("NSLICE must be 2 or 4");
  end
  if (NHOME < 1 || NHOME > 3) begin : g_bad_nhome
    $error("NHOME must be 1, 2 or 3");
  end
  if ($bits(flit_t) != FLIT_W) begin : g_bad_flit
    $error("flit_t does not match FLIT_W");
  end

  typedef enum logic [3:0] {
    SWEEP, IDLE, LOOKUP, MEM_READ, REFILL, REPLAY, BEAT0, BEAT1, MEM_WRITE, ACK
  } state_e;

  // Each helper reads only its own field of the word address
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] set_of(logic [29:0] addr);
    return addr[2+SB +: 6];
  endfunction

  function automatic logic [20:0] tag_of(logic [29:0] addr);
    return 21'(addr[29:TAG_LSB]);
  endfunction

  function automatic logic [1:0] owner_of(logic [29:0] addr);
    return 2'(addr[2 +: SB]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset and configuration
  logic       rst_n;
  logic       loaded;
  logic       live;
  logic [1:0] me;

  // Identities above the slice count never occur, so the upper bits go unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] slice_id;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_sync u_reset (
    .clk         (uncore_clk),
    .rst_n_async (uncore_rst_n),
    .rst_n       (rst_n)
  );

  cfg_stage #(.W(8)) u_cfg (
    .clk        (uncore_clk),
    .rst_n      (rst_n),
    .in_shift   (cfg_in_shift),
    .in_data    (cfg_in_data),
    .in_commit  (cfg_in_commit),
    .out_shift  (cfg_out_shift),
    .out_data   (cfg_out_data),
    .out_commit (cfg_out_commit),
    .cfg        (slice_id),
    .loaded     (loaded)
  );

  assign live = rst_n && loaded;
  assign me   = 2'(slice_id[SB-1:0]);

  // Chain receivers
  flit_t [1:0] head;
  logic  [1:0] head_valid;
  logic  [1:0] head_pop;
  logic  [1:0] head_request;
  logic  [1:0] head_response;
  logic  [1:0] head_pass;

  for (genvar s = 0; s < 2; s++) begin : g_side
    l2slice_skid #(.W(FLIT_W)) u_skid (
      .clk        (uncore_clk),
      .rst_n      (rst_n),
      .enable     (live),
      .in_valid   (in_valid[s]),
      .in_data    (in_flit[s]),
      .in_ready   (in_ready[s]),
      .head_valid (head_valid[s]),
      .head_data  (head[s]),
      .head_pop   (head_pop[s])
    );

    assign head_request[s]  = head_valid[s] && head[s].dst == me && !head[s].kind[1];
    assign head_response[s] = head_valid[s] && head[s].dst == me && head[s].kind[1];
    assign head_pass[s]     = head_valid[s] && head[s].dst != me;
  end

  // Engine and home port state
  state_e           state_q, state_next;
  logic [5:0]       sweep_q;
  logic [29:0]      eng_addr_q;
  logic             eng_write_q;
  logic [31:0]      eng_wdata_q;
  logic [3:0]       eng_wmask_q;
  logic [1:0]       eng_port_q;
  logic [1:0]       eng_src_q;
  logic             eng_chain_q;
  logic [1:0]       victim_q;
  logic [1:0]       fill_way_q;
  logic             refilled_q;
  logic             beat_q;
  logic             mem_valid_q;
  logic             home_first_q;
  logic             home_first_next;
  logic             chain_east_q;

  logic [NHOME-1:0] ready_q;
  logic [NHOME-1:0] pending_q;
  logic [NHOME-1:0] flush_q;
  logic [NHOME-1:0] resp_valid_q;
  logic [NHOME-1:0] resp_last_q;
  logic [NHOME-1:0] resp_sram_q;
  logic [63:0]      resp_data_q;
  logic [1:0]       home_ptr_q;
  logic             phase_q;

  logic             send_valid_q;
  logic             send_east_q;
  flit_t            send_flit_q;
  logic [1:0]       chain_busy_q;

  logic [1:0]       out_valid_q;
  flit_t [1:0]      out_flit_q;
  logic [1:0]       prefer_send_q;

  // Home request of the port that holds ready
  logic [NHOME-1:0] take;
  logic             take_home;
  logic [29:0]      req_addr;
  logic             req_write;
  logic [31:0]      req_wdata;
  logic [3:0]       req_wmask;
  logic [1:0]       req_port;

  assign take      = home_req_ready & home_req_valid;
  assign take_home = |take;

  always_comb begin
    req_addr  = '0;
    req_write = 1'b0;
    req_wdata = '0;
    req_wmask = '0;
    req_port  = '0;
    for (int k = 0; k < NHOME; k++) begin
      if (ready_q[k]) begin
        req_addr  = home_req_addr[k];
        req_write = home_req_write[k];
        req_wdata = home_req_wdata[k];
        req_wmask = home_req_wmask[k];
        req_port  = 2'(k);
      end
    end
  end

  logic req_local, take_local, take_remote;

  assign req_local   = owner_of(req_addr) == me;
  assign take_local  = take_home && req_local;
  assign take_remote = take_home && !req_local;

  // Chain request for this slice
  logic        chain_side;
  logic        take_chain;
  logic [29:0] chain_addr;

  assign chain_side = head_request[EAST] && (!head_request[WEST] || chain_east_q);
  assign take_chain = state_q == IDLE && !take_home && |head_request;
  assign chain_addr = head[chain_side].payload[61:32];

  // Tag compare and way select
  logic [3:0][20:0] tag_rd;
  logic [3:0][63:0] data_rd;
  logic [20:0]      eng_tag;
  logic [3:0]       hit_way;
  logic             hit;
  logic [3:0]       way_select;
  logic [63:0]      way_data;

  assign eng_tag = tag_of(eng_addr_q);

  always_comb begin
    way_data = '0;
    for (int w = 0; w < 4; w++) begin
      hit_way[w]    = tag_rd[w] == eng_tag && eng_tag != TAG_NONE;
      way_select[w] = refilled_q ? fill_way_q == 2'(w) : hit_way[w];
      if (way_select[w]) way_data = way_data | data_rd[w];
    end
  end

  assign hit = |hit_way;

  // Write merge into the hit row
  logic [7:0]  byte_enable;
  logic [63:0] merged;

  assign byte_enable = eng_addr_q[0] ? {eng_wmask_q, 4'b0} : {4'b0, eng_wmask_q};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merged[i*8 +: 8] = byte_enable[i] ? eng_wdata_q[(i%4)*8 +: 8] : way_data[i*8 +: 8];
    end
  end

  // Memory port
  logic mem_go;
  logic refill_beat;

  assign mem_req_valid = mem_valid_q && live;
  assign mem_req_write = eng_write_q;
  assign mem_req_addr  = eng_write_q ? eng_addr_q : {eng_addr_q[29:2], 2'b00};
  assign mem_req_wdata = eng_wdata_q;
  assign mem_req_wmask = eng_wmask_q;
  assign mem_go        = mem_req_valid && mem_req_ready;
  assign refill_beat   = state_q == REFILL && mem_resp_valid;

  // Chain outputs
  logic       eng_east;
  logic       eng_wants_out;
  logic       beat_go;
  flit_t      eng_flit;
  logic [1:0] out_free;
  logic [1:0] grant_eng, grant_pass, grant_send;
  logic       send_inject;

  assign eng_east      = eng_src_q > me;
  assign eng_wants_out = eng_chain_q && (state_q == BEAT0 || state_q == BEAT1 || state_q == ACK);

  always_comb begin
    eng_flit          = '0;
    eng_flit.kind     = state_q == ACK ? FLIT_ACK : FLIT_DATA;
    eng_flit.dst      = eng_src_q;
    eng_flit.src      = me;
    eng_flit.port     = eng_port_q;
    eng_flit.last     = state_q != BEAT0;
    eng_flit.payload  = state_q == ACK ? '0 : way_data;
  end

  for (genvar d = 0; d < 2; d++) begin : g_out
    localparam logic TO_EAST = d == EAST;
    logic eng_here, pass_here, send_here;

    assign eng_here  = eng_wants_out && eng_east == TO_EAST;
    assign pass_here = head_pass[1-d];
    assign send_here = send_valid_q && send_east_q == TO_EAST && chain_busy_q < CHAIN_MAX;

    assign out_free[d]   = !out_valid_q[d] || (live && out_ready[d]);
    assign grant_eng[d]  = out_free[d] && eng_here;
    assign grant_pass[d] = out_free[d] && !eng_here && pass_here && !(send_here && prefer_send_q[d]);
    assign grant_send[d] = out_free[d] && !eng_here && send_here && !grant_pass[d];

    always_ff @(posedge uncore_clk) begin
      if (!rst_n) begin
        out_valid_q[d]   <= 1'b0;
        prefer_send_q[d] <= 1'b0;
      end else begin
        if (out_free[d]) out_valid_q[d] <= grant_eng[d] || grant_pass[d] || grant_send[d];
        if (grant_pass[d]) prefer_send_q[d] <= 1'b1;
        if (grant_send[d]) prefer_send_q[d] <= 1'b0;
      end
    end

    always_ff @(posedge uncore_clk) begin
      if (grant_eng[d]) out_flit_q[d] <= eng_flit;
      else if (grant_pass[d]) out_flit_q[d] <= head[1-d];
      else if (grant_send[d]) out_flit_q[d] <= send_flit_q;
    end
  end

  assign out_valid   = out_valid_q & {2{live}};
  assign out_flit    = out_flit_q;
  assign beat_go     = !eng_chain_q || grant_eng[eng_east];
  assign send_inject = |grant_send;

  // Chain responses for this slice go to their home port
  logic [1:0]  deliver;
  logic        deliver_side;
  logic        delivering;
  logic [1:0]  deliver_port;
  logic        deliver_last;
  logic [63:0] deliver_data;

  assign deliver_side  = !head_response[WEST];
  assign deliver[WEST] = head_response[WEST];
  assign deliver[EAST] = head_response[EAST] && !head_response[WEST];
  assign delivering    = |deliver;
  assign deliver_port  = head[deliver_side].port;
  assign deliver_last  = head[deliver_side].last;
  assign deliver_data  = head[deliver_side].payload;

  for (genvar s = 0; s < 2; s++) begin : g_pop
    assign head_pop[s] = (head_pass[s] && grant_pass[1-s])
                      || (take_chain && chain_side == (s == EAST))
                      || deliver[s];
  end

  // Engine sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      SWEEP:     if (sweep_q == 6'd63) state_next = IDLE;
      IDLE:      if (take_local || take_chain) state_next = LOOKUP;
      LOOKUP:    state_next = eng_write_q ? MEM_WRITE : hit ? BEAT0 : MEM_READ;
      MEM_READ:  if (mem_go) state_next = REFILL;
      REFILL:    if (refill_beat && mem_resp_last) state_next = REPLAY;
      REPLAY:    state_next = BEAT0;
      BEAT0:     if (beat_go) state_next = BEAT1;
      BEAT1:     if (beat_go) state_next = IDLE;
      MEM_WRITE: if (mem_go) state_next = eng_chain_q ? ACK : IDLE;
      ACK:       if (beat_go) state_next = IDLE;
      default:   state_next = IDLE;
    endcase
  end

  always_ff @(posedge uncore_clk) begin
    if (!rst_n) begin
      state_q      <= SWEEP;
      sweep_q      <= '0;
      victim_q     <= '0;
      refilled_q   <= 1'b0;
      mem_valid_q  <= 1'b0;
      home_first_q <= 1'b1;
      chain_east_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (state_q == SWEEP) sweep_q <= sweep_q + 6'd1;

      if (take_local || take_chain) refilled_q <= 1'b0;
      if (take_chain) chain_east_q <= !chain_side;
      home_first_q <= home_first_next;

      if (state_q == LOOKUP) mem_valid_q <= eng_write_q || !hit;
      if (mem_go) begin
        mem_valid_q <= 1'b0;
        if (!eng_write_q) victim_q <= victim_q + 2'd1;
      end
      if (state_next == REPLAY) refilled_q <= 1'b1;
    end
  end

  always_ff @(posedge uncore_clk) begin
    if (take_local) begin
      eng_addr_q  <= req_addr;
      eng_write_q <= req_write;
      eng_wdata_q <= req_wdata;
      eng_wmask_q <= req_wmask;
      eng_port_q  <= req_port;
      eng_src_q   <= me;
      eng_chain_q <= 1'b0;
    end else if (take_chain) begin
      eng_addr_q  <= chain_addr;
      eng_write_q <= head[chain_side].kind[0];
      eng_wdata_q <= head[chain_side].payload[31:0];
      eng_wmask_q <= head[chain_side].mask;
      eng_port_q  <= head[chain_side].port;
      eng_src_q   <= head[chain_side].src;
      eng_chain_q <= 1'b1;
    end

    if (mem_go) begin
      fill_way_q <= victim_q;
      beat_q     <= 1'b0;
    end
    if (refill_beat) beat_q <= !beat_q;
  end

  // Tag and data banks
  logic [5:0]  bank_set;
  logic        bank_row;
  logic        bank_enable;
  logic [3:0]  tag_write;
  logic [20:0] tag_wdata;
  logic [3:0]  data_write;
  logic [63:0] data_wdata;

  always_comb begin
    bank_set    = set_of(eng_addr_q);
    bank_row    = 1'b0;
    bank_enable = 1'b1;
    case (state_q)
      SWEEP: bank_set = sweep_q;
      IDLE: begin
        bank_set    = take_home ? set_of(req_addr) : set_of(chain_addr);
        bank_row    = take_home ? req_addr[1] : chain_addr[1];
        bank_enable = take_home || take_chain;
      end
      LOOKUP:   bank_row = eng_write_q && eng_addr_q[1];
      REFILL:   bank_row = beat_q;

      // A bank output holds only for the address of the cycle before, so a
      // beat that the chain cannot take yet is read again
      BEAT0:    bank_row = beat_go;
      BEAT1:    bank_row = 1'b1;
      MEM_READ, MEM_WRITE, ACK: bank_enable = 1'b0;
      default:  bank_row = 1'b0;
    endcase
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_write[w]  = state_q == SWEEP || (refill_beat && !beat_q && fill_way_q == 2'(w));
      data_write[w] = (state_q == LOOKUP && eng_write_q && hit_way[w])
                   || (refill_beat && fill_way_q == 2'(w));
    end
  end

  assign tag_wdata  = state_q == SWEEP ? TAG_NONE : eng_tag;
  assign data_wdata = state_q == REFILL ? mem_resp_data : merged;

  for (genvar w = 0; w < 4; w++) begin : g_way
    fakeram7_128x64 u_data (
      .rd_out  (data_rd[w]),
      .addr_in ({bank_set, bank_row}),
      .we_in   (data_write[w]),
      .wd_in   (data_wdata),
      .clk     (uncore_clk),
      .ce_in   (bank_enable)
    );

    fakeram7_64x21 u_tag (
      .rd_out  (tag_rd[w]),
      .addr_in (bank_set),
      .we_in   (tag_write[w]),
      .wd_in   (tag_wdata),
      .clk     (uncore_clk),
      .ce_in   (bank_enable)
    );
  end

  // Remote home requests wait here for the chain
  always_ff @(posedge uncore_clk) begin
    if (!rst_n) begin
      send_valid_q <= 1'b0;
      chain_busy_q <= '0;
    end else begin
      if (take_remote) send_valid_q <= 1'b1;
      else if (send_inject) send_valid_q <= 1'b0;
      chain_busy_q <= chain_busy_q + {1'b0, send_inject}
                    - {1'b0, delivering && deliver_last};
    end
  end

  flit_t remote_flit;

  always_comb begin
    remote_flit         = '0;
    remote_flit.kind    = req_write ? FLIT_WRITE : FLIT_READ;
    remote_flit.dst     = owner_of(req_addr);
    remote_flit.src     = me;
    remote_flit.port    = req_port;
    remote_flit.last    = 1'b1;
    remote_flit.mask    = req_wmask;
    remote_flit.payload = {2'b00, req_addr, req_wdata};
  end

  always_ff @(posedge uncore_clk) begin
    if (take_remote) begin
      send_flit_q <= remote_flit;
      send_east_q <= remote_flit.dst > me;
    end
  end

  // Home responses and the count of unanswered requests. One bit counts,
  // because ready stays low while a port has a request outstanding.
  logic [NHOME-1:0] eng_beat;
  logic             eng_last;
  logic [NHOME-1:0] beat;
  logic [NHOME-1:0] beat_last;
  logic [NHOME-1:0] pending_next;
  logic [NHOME-1:0] flush_next;

  assign eng_last = state_q == BEAT0 || state_q == MEM_WRITE;

  always_comb begin
    for (int k = 0; k < NHOME; k++) begin
      eng_beat[k] = !eng_chain_q && eng_port_q == 2'(k)
                 && ((state_q == LOOKUP && !eng_write_q && hit)
                  || state_q == REPLAY || state_q == BEAT0
                  || (state_q == MEM_WRITE && mem_go));
      beat[k]         = eng_beat[k] || (delivering && deliver_port == 2'(k));
      beat_last[k]    = eng_beat[k] ? eng_last : deliver_last;
      pending_next[k] = (pending_q[k] || take[k]) && !(beat[k] && beat_last[k]);
      flush_next[k]   = pending_next[k] && (flush_q[k] || !home_core_alive[k]);
    end
  end

  // Home ready, one port at a time
  logic             send_valid_next;
  logic             chain_turn;
  logic [NHOME-1:0] eligible;
  logic [NHOME-1:0] pick;

  assign send_valid_next = take_remote || (send_valid_q && !send_inject);
  assign home_first_next = take_home ? 1'b0 : take_chain ? 1'b1 : home_first_q;
  assign chain_turn      = |head_request && !home_first_next;
  assign eligible        = home_core_alive & ~pending_next & ~flush_next;

  // Ports that show a request come first, then any free port in turn
  always_comb begin
    logic found;
    pick  = '0;
    found = 1'b0;
    for (int round = 0; round < 2; round++) begin
      for (int i = 1; i <= NHOME; i++) begin
        for (int k = 0; k < NHOME; k++) begin
          if (k == (int'(home_ptr_q) + i) % NHOME && !found && eligible[k]
              && (round == 1 || home_req_valid[k])) begin
            pick[k] = 1'b1;
            found   = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge uncore_clk) begin
    if (!rst_n) begin
      ready_q      <= '0;
      pending_q    <= '0;
      flush_q      <= '0;
      resp_valid_q <= '0;
      resp_last_q  <= '0;
      resp_sram_q  <= '0;
      home_ptr_q   <= '0;
      phase_q      <= 1'b0;
    end else begin
      ready_q   <= (state_next == IDLE && !send_valid_next && !chain_turn) ? pick : '0;
      pending_q <= pending_next;
      flush_q   <= flush_next;
      phase_q   <= !phase_q;
      if (take_home) home_ptr_q <= req_port;
      for (int k = 0; k < NHOME; k++) begin
        resp_valid_q[k] <= beat[k] && !(flush_q[k] || !home_core_alive[k]);
        if (beat[k]) begin
          resp_last_q[k] <= beat_last[k];
          resp_sram_q[k] <= eng_beat[k];
        end
      end
    end
  end

  always_ff @(posedge uncore_clk) begin
    if (delivering) resp_data_q <= deliver_data;
  end

  // Hit data leave the banks through the way select with no register, as the
  // home link budget assumes
  for (genvar k = 0; k < NHOME; k++) begin : g_home
    assign home_resp_data[k] = resp_sram_q[k] ? way_data : resp_data_q;
  end

  assign home_req_ready   = ready_q & {NHOME{live}};
  assign home_resp_valid  = resp_valid_q & {NHOME{live}};
  assign home_resp_last   = resp_last_q;
  assign home_phase       = {NHOME{phase_q && rst_n}};
  assign home_slice_alive = {NHOME{live}};

`ifdef L2SLICE_EVENTS
  // Event port. Each last beat on a home port carries how its request was
  // served, and the event goes through the same drop and reset conditions as
  // the beat. The define's value, which the slice top checks against its
  // EVENTS parameter, turns the logic on.
  if (`L2SLICE_EVENTS) begin : g_events
    localparam logic [1:0] EVENT_HIT    = 2'b00;
    localparam logic [1:0] EVENT_MISS   = 2'b01;
    localparam logic [1:0] EVENT_WRITE  = 2'b10;
    localparam logic [1:0] EVENT_REMOTE = 2'b11;

    logic [NHOME-1:0]      event_valid_q;
    logic [NHOME-1:0][1:0] event_kind_q;
    logic [1:0]            eng_kind;

    // The engine answers a home port only for lines this slice owns, so
    // every answer that arrives on the chain is a remote one
    assign eng_kind = eng_write_q ? EVENT_WRITE : refilled_q ? EVENT_MISS : EVENT_HIT;

    always_ff @(posedge uncore_clk) begin
      if (!rst_n) begin
        event_valid_q <= '0;
        event_kind_q  <= '0;
      end else begin
        for (int k = 0; k < NHOME; k++) begin
          event_valid_q[k] <= beat[k] && beat_last[k] && !(flush_q[k] || !home_core_alive[k]);
          if (beat[k] && beat_last[k]) event_kind_q[k] <= eng_beat[k] ? eng_kind : EVENT_REMOTE;
        end
      end
    end

    assign home_event_valid = event_valid_q & {NHOME{live}};
    assign home_event_kind  = event_kind_q;
  end else begin : g_no_events
    assign home_event_valid = '0;
    assign home_event_kind  = '0;
  end
`endif

endmodule
