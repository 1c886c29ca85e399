// Instruction cache, direct mapped with 64 lines of 16 bytes. Data and tags sit
// in single-port SRAMs that are read every cycle at the next fetch address, so
// the instruction and its tag are ready in the fetch cycle. A miss invalidates
// the line and refills it through the miss port. Each 64-bit beat writes its
// lower word straight from the link and its upper word one cycle later, and
// after the refill the fetch address is read again.
module core_icache (
  input  logic        clk,
  input  logic        rst_n,

  // fetch
  input  logic [9:2]  read_addr,
  input  logic [31:4] pc,
  input  logic        miss_enable,
  output logic        ready,
  output logic        hit,
  output logic [31:0] instr,

  // miss port
  output logic        miss_req,
  output logic [29:0] miss_addr,
  input  logic        beat,
  input  logic        beat_index,
  input  logic        beat_last,
  input  logic [63:0] resp_data
);

  typedef enum logic [1:0] {INIT, IDLE, MISS} state_t;

  state_t      state;
  logic [5:0]  init_row;
  logic [31:4] line;
  logic        invalidate;
  logic        pending;
  logic        pending_index;
  logic        pending_last;
  logic [31:0] pending_word;
  logic        read_valid;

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

  // lookup
  assign hit   = read_valid && tag_rd[22] && tag_rd[21:0] == pc[31:10];
  assign instr = data_rd;
  assign ready = state != INIT;

  assign miss_req  = state == MISS;
  assign miss_addr = {line, 2'b00};

  // SRAM ports
  always_comb begin
    data_we   = 1'b0;
    data_addr = read_addr[9:2];
    data_wd   = resp_data[31:0];
    if (beat) begin
      data_we   = 1'b1;
      data_addr = {line[9:4], beat_index, 1'b0};
    end else if (pending) begin
      data_we   = 1'b1;
      data_addr = {line[9:4], pending_index, 1'b1};
      data_wd   = pending_word;
    end

    tag_we   = 1'b0;
    tag_addr = read_addr[9:4];
    tag_wd   = '0;
    if (state == INIT) begin
      tag_we   = 1'b1;
      tag_addr = init_row;
    end else if (invalidate) begin
      tag_we   = 1'b1;
      tag_addr = line[9:4];
    end else if (pending && pending_last) begin
      tag_we   = 1'b1;
      tag_addr = line[9:4];
      tag_wd   = {2'b00, 1'b1, line[31:10]};
    end
  end

  fakeram7_256x32 data_ram (
    .rd_out  (data_rd),
    .addr_in (data_addr),
    .we_in   (data_we),
    .wd_in   (data_wd),
    .clk     (clk),
    .ce_in   (rst_n)
  );

  fakeram7_64x25 tag_ram (
    .rd_out  (tag_rd),
    .addr_in (tag_addr),
    .we_in   (tag_we),
    .wd_in   (tag_wd),
    .clk     (clk),
    .ce_in   (rst_n)
  );

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= INIT;
      init_row   <= '0;
      invalidate <= 1'b0;
      pending    <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= !(data_we || tag_we);
      invalidate <= 1'b0;

      unique case (state)
        INIT: begin
          init_row <= init_row + 6'd1;
          if (init_row == 6'd63)
            state <= IDLE;
        end

        IDLE:
          if (read_valid && !hit && miss_enable) begin
            state      <= MISS;
            line       <= pc;
            invalidate <= 1'b1;
          end

        MISS:
          if (beat && beat_last)
            state <= IDLE;

        default: state <= IDLE;
      endcase

      pending <= beat;
      if (beat) begin
        pending_index <= beat_index;
        pending_last  <= beat_last;
        pending_word  <= resp_data[63:32];
      end
    end
  end

endmodule
