// Miss port of the core on the home link. It sends one request at a time to
// the home slice, instruction misses first, and passes the response beats to
// the cache that asked. The request registers change, and ready and the
// response are read, only at mid edges of the uncore clock, found by watching
// home_phase. A fall of home_slice_alive aborts the request, and since the
// cache still holds its request, it is issued again once the slice is back.
module core_miss_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loaded,

  // instruction cache
  input  logic        icache_req,
  input  logic [29:0] icache_addr,
  output logic        icache_beat,

  // data cache
  input  logic        dcache_req,
  input  logic        dcache_write,
  input  logic [29:0] dcache_addr,
  input  logic [31:0] dcache_wdata,
  input  logic [3:0]  dcache_wmask,
  output logic        dcache_beat,

  output logic        beat_index,
  output logic        beat_last,

  // home link
  output logic        home_req_valid,
  output logic        home_req_write,
  output logic [29:0] home_req_addr,
  output logic [31:0] home_req_wdata,
  output logic [3:0]  home_req_wmask,
  input  logic        home_req_ready,
  input  logic        home_resp_valid,
  input  logic        home_resp_last,
  input  logic        home_phase,
  input  logic        home_slice_alive
);

  typedef enum logic [1:0] {IDLE, ISSUE, WAIT} state_t;

  state_t state;
  logic   phase_q;
  logic   owner_data;
  logic   beat_count;
  logic   mid;
  logic   issue;
  logic   pick_data;
  logic   beat;

  // mid edge detect
  always_ff @(posedge clk)
    phase_q <= home_phase;

  assign mid = home_phase != phase_q;

  assign issue     = home_slice_alive && loaded && (icache_req || dcache_req);
  assign pick_data = !icache_req;

  // response beats
  assign beat        = state == WAIT && mid && home_resp_valid && home_slice_alive;
  assign icache_beat = beat && !owner_data;
  assign dcache_beat = beat && owner_data;
  assign beat_index  = beat_count;
  assign beat_last   = home_resp_last;

  // request and response sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      home_req_valid <= 1'b0;
      beat_count     <= 1'b0;
    end else begin
      if (mid) begin
        unique case (state)
          IDLE: begin
            home_req_valid <= issue;
            if (issue) begin
              owner_data     <= pick_data;
              home_req_write <= pick_data && dcache_write;
              home_req_addr  <= pick_data ? dcache_addr : icache_addr;
              home_req_wdata <= dcache_wdata;
              home_req_wmask <= pick_data && dcache_write ? dcache_wmask : 4'b0;
              // the slice takes the request at the next uncore edge if ready
              // is high now, so both sides count the same transfer
              state          <= home_req_ready ? WAIT : ISSUE;
            end
          end

          // withdraw a request not yet taken when the configuration is lost
          ISSUE:
            if (!loaded || !home_slice_alive) begin
              home_req_valid <= 1'b0;
              state          <= IDLE;
            end else if (home_req_ready) begin
              state <= WAIT;
            end

          WAIT: begin
            home_req_valid <= 1'b0;
            if (home_resp_valid) begin
              beat_count <= !home_resp_last;
              if (home_resp_last)
                state <= IDLE;
            end
          end

          default: state <= IDLE;
        endcase
      end

      // Abort at any edge, not only at mid edges, because home_phase stops
      // while the slice is in reset. The valid register follows at the next
      // mid edge, and the slice takes nothing until it is alive again.
      if (!home_slice_alive) begin
        state      <= IDLE;
        beat_count <= 1'b0;
      end
    end
  end

endmodule
