// Shared widths of the test chip
package chip_pkg;

  localparam int FLIT_W = 79;

endpackage
