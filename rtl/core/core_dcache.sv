// Data cache, direct mapped with 64 lines of 16 bytes, write-through with no
// write allocation. The SRAMs are read at the address computed in execute and
// the hit is decided in the first memory-stage cycle. Anything else holds the
// memory stage and goes through the miss port: a line read for a cached miss
// or an uncached load, whose word is returned straight from the link, and a
// word write for every store, where a store that hits invalidates its line.
module core_dcache (
  input  logic        clk,
  input  logic        rst_n,

  // execute stage
  input  logic        ex_access,
  input  logic [9:2]  ex_addr,

  // memory stage, held while stall is asserted
  input  logic        mem_load,
  input  logic        mem_store,
  input  logic [31:2] mem_addr,
  output logic        stall,
  output logic        load_done,
  output logic        op_done,
  output logic [31:0] load_word,

  // miss port
  output logic        miss_req,
  output logic        miss_write,
  output logic [29:0] miss_addr,
  input  logic        beat,
  input  logic        beat_index,
  input  logic        beat_last,
  input  logic [63:0] resp_data
);

  typedef enum logic [1:0] {INIT, IDLE, MISS} state_t;

  state_t      state;
  logic [5:0]  init_row;
  logic        write;
  logic        fill;
  logic        invalidate;
  logic        pending;
  logic        pending_index;
  logic        pending_last;
  logic [31:0] pending_word;

  logic [31:0] data_rd;
  // bits 24 and 23 of the tag row are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] tag_rd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        data_we;
  logic [7:0]  data_addr;
  logic [31:0] data_wd;
  logic        tag_we;
  logic [5:0]  tag_addr;
  logic [24:0] tag_wd;

  logic        uncached;
  logic        hit;
  logic        need_port;
  logic        deliver;

  // lookup
  assign uncached  = mem_addr[31];
  assign hit       = !uncached && tag_rd[22] && tag_rd[21:0] == mem_addr[31:10];
  assign need_port = mem_store || (mem_load && !hit);

  assign stall = state != IDLE || pending || need_port;

  // The missed word is taken from the link in the cycle of its beat, with no
  // input register, so the response path runs on through the load alignment
  // into the writeback register.
  assign deliver   = state == MISS && beat && !write && mem_load && beat_index == mem_addr[3];
  assign load_done = (state == IDLE && mem_load && hit) || deliver;
  assign op_done   = deliver || (state == MISS && beat && write);

  always_comb begin
    if (state == MISS)
      load_word = mem_addr[2] ? resp_data[63:32] : resp_data[31:0];
    else
      load_word = data_rd;
  end

  assign miss_req   = state == MISS;
  assign miss_write = write;
  assign miss_addr  = write ? mem_addr : {mem_addr[31:4], 2'b00};

  // SRAM ports
  always_comb begin
    data_we   = 1'b0;
    data_addr = ex_addr[9:2];
    data_wd   = resp_data[31:0];
    if (state == MISS && beat && fill) begin
      data_we   = 1'b1;
      data_addr = {mem_addr[9:4], beat_index, 1'b0};
    end else if (pending) begin
      data_we   = 1'b1;
      data_addr = {mem_addr[9:4], pending_index, 1'b1};
      data_wd   = pending_word;
    end

    tag_we   = 1'b0;
    tag_addr = ex_addr[9:4];
    tag_wd   = '0;
    if (state == INIT) begin
      tag_we   = 1'b1;
      tag_addr = init_row;
    end else if (invalidate) begin
      tag_we   = 1'b1;
      tag_addr = mem_addr[9:4];
    end else if (pending && pending_last) begin
      tag_we   = 1'b1;
      tag_addr = mem_addr[9:4];
      tag_wd   = {2'b00, 1'b1, mem_addr[31:10]};
    end
  end

  fakeram7_256x32 data_ram (
    .rd_out  (data_rd),
    .addr_in (data_addr),
    .we_in   (data_we),
    .wd_in   (data_wd),
    .clk     (clk),
    .ce_in   (data_we || ex_access)
  );

  fakeram7_64x25 tag_ram (
    .rd_out  (tag_rd),
    .addr_in (tag_addr),
    .we_in   (tag_we),
    .wd_in   (tag_wd),
    .clk     (clk),
    .ce_in   (tag_we || ex_access)
  );

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= INIT;
      init_row   <= '0;
      invalidate <= 1'b0;
      pending    <= 1'b0;
    end else begin
      invalidate <= 1'b0;

      unique case (state)
        INIT: begin
          init_row <= init_row + 6'd1;
          if (init_row == 6'd63)
            state <= IDLE;
        end

        IDLE:
          if (need_port) begin
            state      <= MISS;
            write      <= mem_store;
            fill       <= mem_load && !uncached;
            invalidate <= !uncached && (mem_load || hit);
          end

        MISS:
          if (beat && beat_last)
            state <= IDLE;

        default: state <= IDLE;
      endcase

      pending <= state == MISS && beat && fill;
      if (beat) begin
        pending_index <= beat_index;
        pending_last  <= beat_last;
        pending_word  <= resp_data[63:32];
      end
    end
  end

endmodule
