// Shared widths and the chain flit of the test chip
package chip_pkg;

  localparam int FLIT_W = 79;

  // kind[1] marks a response and kind[0] a write
  typedef enum logic [1:0] {
    FLIT_READ  = 2'b00,
    FLIT_WRITE = 2'b01,
    FLIT_DATA  = 2'b10,
    FLIT_ACK   = 2'b11
  } flit_kind_e;

  // A request carries {2'b00, word address, write data} in its payload, a
  // read response one line half (lower half first, last set on the second)
  // and a write acknowledge a zero payload with last set. Slice numbers are
  // chain positions, and port is the home port of the requesting slice.
  typedef struct packed {
    flit_kind_e  kind;      // 78:77
    logic [1:0]  dst;       // 76:75
    logic [1:0]  src;       // 74:73
    logic [1:0]  port;      // 72:71
    logic        last;      // 70
    logic [1:0]  reserved;  // 69:68, sent as zero
    logic [3:0]  mask;      // 67:64, byte enables of a write
    logic [63:0] payload;   // 63:0
  } flit_t;

endpackage
