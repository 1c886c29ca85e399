// L2 slice partition top
//
// Home port names follow the port count (home_* for one port, home0_* and on
// for more), which a parameter cannot change. The build therefore selects the
// count with the L2SLICE_NHOME define, and NHOME must agree with it.
`ifndef L2SLICE_NHOME
  `define L2SLICE_NHOME 1
`endif

`define L2SLICE_HOME_PORTS(p) \
  input  logic        p``_req_valid, \
  input  logic        p``_req_write, \
  input  logic [29:0] p``_req_addr, \
  input  logic [31:0] p``_req_wdata, \
  input  logic [3:0]  p``_req_wmask, \
  input  logic        p``_core_alive, \
  output logic        p``_req_ready, \
  output logic        p``_resp_valid, \
  output logic        p``_resp_last, \
  output logic [63:0] p``_resp_data, \
  output logic        p``_phase, \
  output logic        p``_slice_alive, \
`ifdef L2SLICE_EVENTS \
  output logic        p``_event_valid, \
  output logic [1:0]  p``_event_kind, \
`endif

`define L2SLICE_HOME_BIND(p, k) \
  assign req_valid[k]       = p``_req_valid; \
  assign req_write[k]       = p``_req_write; \
  assign req_addr[k]        = p``_req_addr; \
  assign req_wdata[k]       = p``_req_wdata; \
  assign req_wmask[k]       = p``_req_wmask; \
  assign core_alive[k]      = p``_core_alive; \
  assign p``_req_ready      = req_ready[k]; \
  assign p``_resp_valid     = resp_valid[k]; \
  assign p``_resp_last      = resp_last[k]; \
  assign p``_resp_data      = resp_data[k]; \
  assign p``_phase          = phase[k]; \
  assign p``_slice_alive    = slice_alive[k];

`define L2SLICE_PORTS_1 `L2SLICE_HOME_PORTS(home)
`define L2SLICE_PORTS_2 `L2SLICE_HOME_PORTS(home0) `L2SLICE_HOME_PORTS(home1)
`define L2SLICE_PORTS_3 `L2SLICE_HOME_PORTS(home0) `L2SLICE_HOME_PORTS(home1) `L2SLICE_HOME_PORTS(home2)
`define L2SLICE_PORTS(n) `L2SLICE_PORTS_``n

module l2slice
  import chip_pkg::*;
#(
  parameter int NSLICE = 4,
  parameter int NHOME  = `L2SLICE_NHOME,
  parameter bit EVENTS = 0
) (
  input  logic              uncore_clk,
  input  logic              uncore_rst_n,

  `L2SLICE_PORTS(`L2SLICE_NHOME)

  output logic              east_out_valid,
  output logic [FLIT_W-1:0] east_out_flit,
  input  logic              east_out_ready,
  input  logic              east_in_valid,
  input  logic [FLIT_W-1:0] east_in_flit,
  output logic              east_in_ready,

  output logic              west_out_valid,
  output logic [FLIT_W-1:0] west_out_flit,
  input  logic              west_out_ready,
  input  logic              west_in_valid,
  input  logic [FLIT_W-1:0] west_in_flit,
  output logic              west_in_ready,

  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output logic              mem_req_write,
  output logic [29:0]       mem_req_addr,
  output logic [31:0]       mem_req_wdata,
  output logic [3:0]        mem_req_wmask,
  input  logic              mem_resp_valid,
  input  logic              mem_resp_last,
  input  logic [63:0]       mem_resp_data,

  input  logic              cfg_in_shift,
  input  logic              cfg_in_data,
  input  logic              cfg_in_commit,
  output logic              cfg_out_shift,
  output logic              cfg_out_data,
  output logic              cfg_out_commit
);

  if (NHOME != `L2SLICE_NHOME) begin : g_bad_nhome
    $error("NHOME differs from L2SLICE_NHOME, which names the home ports");
  end

  // The event ports of every home port come with the L2SLICE_EVENTS define in
  // the same way, and EVENTS must agree with its value (0 when it is unset).
  // The define gets no default here, because its presence adds the ports.
`ifdef L2SLICE_EVENTS
  if (EVENTS != `L2SLICE_EVENTS) begin : g_bad_events
`else
  if (EVENTS) begin : g_bad_events
`endif
    $error("EVENTS differs from L2SLICE_EVENTS, which adds the event ports");
  end

  logic [NHOME-1:0]       req_valid;
  logic [NHOME-1:0]       req_write;
  logic [NHOME-1:0][29:0] req_addr;
  logic [NHOME-1:0][31:0] req_wdata;
  logic [NHOME-1:0][3:0]  req_wmask;
  logic [NHOME-1:0]       core_alive;
  logic [NHOME-1:0]       req_ready;
  logic [NHOME-1:0]       resp_valid;
  logic [NHOME-1:0]       resp_last;
  logic [NHOME-1:0][63:0] resp_data;
  logic [NHOME-1:0]       phase;
  logic [NHOME-1:0]       slice_alive;

`ifdef L2SLICE_EVENTS
  logic [NHOME-1:0]       event_valid;
  logic [NHOME-1:0][1:0]  event_kind;
`endif

`define L2SLICE_EVENT_BIND(p, k) \
`ifdef L2SLICE_EVENTS \
  assign p``_event_valid    = event_valid[k]; \
  assign p``_event_kind     = event_kind[k]; \
`endif
`define L2SLICE_PORT_BIND(p, k) `L2SLICE_HOME_BIND(p, k) `L2SLICE_EVENT_BIND(p, k)
`define L2SLICE_BIND_1 `L2SLICE_PORT_BIND(home, 0)
`define L2SLICE_BIND_2 `L2SLICE_PORT_BIND(home0, 0) `L2SLICE_PORT_BIND(home1, 1)
`define L2SLICE_BIND_3 `L2SLICE_PORT_BIND(home0, 0) `L2SLICE_PORT_BIND(home1, 1) `L2SLICE_PORT_BIND(home2, 2)
`define L2SLICE_BIND(n) `L2SLICE_BIND_``n

  `L2SLICE_BIND(`L2SLICE_NHOME)

  flit_t [1:0] out_flit;
  flit_t [1:0] in_flit;

  assign east_out_flit = out_flit[1];
  assign west_out_flit = out_flit[0];
  assign in_flit       = {flit_t'(east_in_flit), flit_t'(west_in_flit)};

  l2slice_core #(
    .NSLICE (NSLICE),
    .NHOME  (NHOME)
  ) u_core (
    .uncore_clk       (uncore_clk),
    .uncore_rst_n     (uncore_rst_n),
    .home_req_valid   (req_valid),
    .home_req_write   (req_write),
    .home_req_addr    (req_addr),
    .home_req_wdata   (req_wdata),
    .home_req_wmask   (req_wmask),
    .home_core_alive  (core_alive),
    .home_req_ready   (req_ready),
    .home_resp_valid  (resp_valid),
    .home_resp_last   (resp_last),
    .home_resp_data   (resp_data),
    .home_phase       (phase),
    .home_slice_alive (slice_alive),
`ifdef L2SLICE_EVENTS
    .home_event_valid (event_valid),
    .home_event_kind  (event_kind),
`endif
    .out_valid        ({east_out_valid, west_out_valid}),
    .out_flit         (out_flit),
    .out_ready        ({east_out_ready, west_out_ready}),
    .in_valid         ({east_in_valid, west_in_valid}),
    .in_flit          (in_flit),
    .in_ready         ({east_in_ready, west_in_ready}),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_write    (mem_req_write),
    .mem_req_addr     (mem_req_addr),
    .mem_req_wdata    (mem_req_wdata),
    .mem_req_wmask    (mem_req_wmask),
    .mem_resp_valid   (mem_resp_valid),
    .mem_resp_last    (mem_resp_last),
    .mem_resp_data    (mem_resp_data),
    .cfg_in_shift     (cfg_in_shift),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_commit    (cfg_in_commit),
    .cfg_out_shift    (cfg_out_shift),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_commit   (cfg_out_commit)
  );

endmodule

`undef L2SLICE_HOME_PORTS
`undef L2SLICE_HOME_BIND
`undef L2SLICE_PORTS_1
`undef L2SLICE_PORTS_2
`undef L2SLICE_PORTS_3
`undef L2SLICE_BIND_1
`undef L2SLICE_BIND_2
`undef L2SLICE_BIND_3
`undef L2SLICE_PORTS
`undef L2SLICE_BIND
`undef L2SLICE_EVENT_BIND
`undef L2SLICE_PORT_BIND
