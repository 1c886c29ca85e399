// Five-stage RV32IM pipeline (fetch, decode, execute, memory, writeback) with
// full forwarding into execute and static not-taken branches resolved in
// execute. A load or multiply followed by a user of its result costs one
// bubble, since both finish in the memory stage. Divides hold execute for the
// iterative divider, and memory accesses that miss hold the memory stage for
// the data cache. ecall, ebreak, illegal instructions and misaligned accesses
// stop fetch and raise halted once every older instruction has finished.
module core_pipeline
  import core_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loaded,
  input  logic [31:2] boot_addr,
  input  logic [7:0]  hart_id,
`ifdef CORE_L2_EVENTS
  input  logic [3:0][31:0] hpm_counters,
`endif
  output logic        halted,

  // instruction cache
  output logic [9:2]  fetch_index,
  output logic [31:4] fetch_line,
  output logic        fetch_miss_enable,
  input  logic        icache_ready,
  input  logic        icache_hit,
  input  logic [31:0] icache_instr,

  // data cache
  output logic        ex_access,
  output logic [9:2]  ex_addr,
  output logic        mem_load,
  output logic        mem_store,
  output logic [31:2] mem_word_addr,
  output logic [31:0] mem_wdata,
  output logic [3:0]  mem_wmask,
  input  logic        dcache_stall,
  input  logic        dcache_load_done,
  input  logic        dcache_op_done,
  input  logic [31:0] dcache_load_word
);

  // fetch stage

  logic [31:2] fetch_next, fetch_pc;
  logic        started, halting;
  logic        start;
  logic        fetch_enable;
  logic        fetch_valid;
  logic        redirect;
  logic        halt_flush;
  logic [31:1] redirect_target;
  logic        id_stall;

  assign start             = !started && icache_ready && loaded;
  assign fetch_enable      = started && loaded && !halting;
  assign fetch_valid       = fetch_enable && icache_hit;
  assign fetch_miss_enable = fetch_enable && !redirect && !halt_flush;
  assign fetch_index       = fetch_next[9:2];
  assign fetch_line        = fetch_pc[31:4];

  always_comb begin
    if (start)
      fetch_next = boot_addr;
    else if (redirect)
      fetch_next = redirect_target[31:2];
    else if (fetch_valid && !id_stall)
      fetch_next = fetch_pc + 30'd1;
    else
      fetch_next = fetch_pc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started  <= 1'b0;
      halting  <= 1'b0;
      fetch_pc <= '0;
    end else begin
      fetch_pc <= fetch_next;
      if (start)
        started <= 1'b1;
      if (halt_flush)
        halting <= 1'b1;
    end
  end

  // decode stage

  logic        id_valid;
  logic [31:2] id_pc;
  logic [31:0] id_instr;
  decoded_t    id;
  logic [31:0] id_rs1_value;
  logic [31:0] id_rs2_value;
  logic        load_use;

  logic        ex_stall;
  logic        ex_valid;
  // uses_rs1 and uses_rs2 are read in decode only and ride along unused
  /* verilator lint_off UNUSEDSIGNAL */
  decoded_t    ex;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        wb_valid;
  logic [4:0]  wb_rd;
  logic [31:0] wb_result;

  logic [31:0] registers [1:31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_valid <= 1'b0;
    end else if (redirect || halt_flush) begin
      id_valid <= 1'b0;
    end else if (!id_stall) begin
      id_valid <= fetch_valid;
      id_pc    <= fetch_pc;
      id_instr <= icache_instr;
    end
  end

  core_decoder decoder (
    .instr   (id_instr),
    .decoded (id)
  );

  // register file, with writeback bypass
  always_ff @(posedge clk)
    if (wb_valid)
      registers[wb_rd] <= wb_result;

  always_comb begin
    id_rs1_value = id.rs1 == 5'd0 ? '0 : registers[id.rs1];
    id_rs2_value = id.rs2 == 5'd0 ? '0 : registers[id.rs2];
    if (wb_valid && wb_rd == id.rs1)
      id_rs1_value = wb_result;
    if (wb_valid && wb_rd == id.rs2)
      id_rs2_value = wb_result;
  end

  // load and multiply results are ready only after the memory stage
  assign load_use = id_valid && ex_valid && (ex.load || ex.mul) && ex.writes_rd
                 && ((id.uses_rs1 && id.rs1 == ex.rd) || (id.uses_rs2 && id.rs2 == ex.rd));

  assign id_stall = ex_stall || load_use;

  // execute stage

  logic [31:2] ex_pc;
  logic [31:0] ex_rs1_stored;
  logic [31:0] ex_rs2_stored;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;

  logic        mem_valid;
  logic        mem_forward;
  logic [4:0]  mem_rd;
  logic [31:0] mem_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else if (ex_stall) begin
      // Keep the forwarded operands, because the writeback value they may
      // come from is gone after this cycle.
      ex_rs1_stored <= rs1_value;
      ex_rs2_stored <= rs2_value;
    end else begin
      ex_valid      <= id_valid && !load_use && !redirect && !halt_flush;
      ex            <= id;
      ex_pc         <= id_pc;
      ex_rs1_stored <= id_rs1_value;
      ex_rs2_stored <= id_rs2_value;
    end
  end

  // forwarding
  always_comb begin
    rs1_value = ex_rs1_stored;
    rs2_value = ex_rs2_stored;
    if (wb_valid && wb_rd == ex.rs1)
      rs1_value = wb_result;
    if (wb_valid && wb_rd == ex.rs2)
      rs2_value = wb_result;
    if (mem_forward && mem_rd == ex.rs1)
      rs1_value = mem_result;
    if (mem_forward && mem_rd == ex.rs2)
      rs2_value = mem_result;
  end

  // ALU
  logic [31:0] operand1;
  logic [31:0] operand2;
  logic        subtract;
  logic [31:0] sum;
  logic        less;
  logic        less_unsigned;
  logic [31:0] alu_result;

  assign operand1 = ex.src1_pc ? {ex_pc, 2'b00} : ex.src1_zero ? '0 : rs1_value;
  assign operand2 = ex.src2_imm ? ex.imm : rs2_value;
  assign subtract = ex.alu_alt && ex.funct3 == 3'b000;
  assign sum      = operand1 + (operand2 ^ {32{subtract}}) + {31'b0, subtract};

  assign less          = $signed(operand1) < $signed(operand2);
  assign less_unsigned = operand1 < operand2;

  always_comb begin
    unique case (ex.funct3)
      3'b000: alu_result = sum;
      3'b001: alu_result = operand1 << operand2[4:0];
      3'b010: alu_result = {31'b0, less};
      3'b011: alu_result = {31'b0, less_unsigned};
      3'b100: alu_result = operand1 ^ operand2;
      3'b101: alu_result = ex.alu_alt ? 32'($signed(operand1) >>> operand2[4:0])
                                      : operand1 >> operand2[4:0];
      3'b110: alu_result = operand1 | operand2;
      default: alu_result = operand1 & operand2;
    endcase
  end

  // branches and jumps
  logic        condition;
  logic        taken;
  logic [31:0] link;
  logic [31:1] ex_pc_target;

  always_comb begin
    unique case (ex.funct3[2:1])
      2'b00:   condition = operand1 == operand2;
      2'b10:   condition = less;
      default: condition = less_unsigned;
    endcase
    condition = condition ^ ex.funct3[0];
  end

  assign ex_pc_target    = {ex_pc, 1'b0} + ex.imm[31:1];
  assign taken           = ex.jal || ex.jalr || (ex.branch && condition);
  assign redirect_target = ex.jalr ? sum[31:1] : ex_pc_target;
  assign link            = {ex_pc + 30'd1, 2'b00};

  // memory access
  logic        misaligned;
  logic        stop;
  logic [31:0] store_data;
  logic [3:0]  store_mask;

  assign ex_addr   = sum[9:2];
  assign ex_access = ex_valid && (ex.load || ex.store);

  always_comb begin
    unique case (ex.funct3[1:0])
      2'b00: begin
        misaligned = 1'b0;
        store_data = {4{rs2_value[7:0]}};
        store_mask = 4'b0001 << sum[1:0];
      end
      2'b01: begin
        misaligned = sum[0];
        store_data = {2{rs2_value[15:0]}};
        store_mask = sum[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        misaligned = sum[1:0] != 2'b00;
        store_data = rs2_value;
        store_mask = 4'b1111;
      end
    endcase
  end

  assign stop = ex.halt || ((ex.load || ex.store) && misaligned) || (taken && redirect_target[1]);

  // multiply, first half: two 33 x 17 partial products
  logic signed [32:0] multiplicand;
  logic signed [32:0] multiplier;
  logic signed [49:0] product_low;
  logic signed [47:0] product_high;

  assign multiplicand = {ex.funct3[1:0] != 2'b11 && ex.funct3[1:0] != 2'b00 && rs1_value[31], rs1_value};
  assign multiplier   = {ex.funct3[1:0] == 2'b01 && rs2_value[31], rs2_value};
  assign product_low  = multiplicand * $signed({1'b0, multiplier[15:0]});
  assign product_high = multiplicand * $signed(multiplier[32:16]);

  // divide
  logic        divide_done;
  logic [31:0] divide_result;
  logic        ex_leave;

  core_divider divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (ex_valid && ex.div),
    .accept   (ex_leave),
    .op       (ex.funct3[1:0]),
    .dividend (rs1_value),
    .divisor  (rs2_value),
    .done     (divide_done),
    .result   (divide_result)
  );

  // execute stalls: divider busy, or mhartid while the configuration is lost
  assign ex_stall = dcache_stall
                 || (ex_valid && ex.div && !divide_done)
                 || (ex_valid && ex.csr && !loaded);
  assign ex_leave   = ex_valid && !ex_stall;
  assign redirect   = ex_leave && taken && !stop;
  assign halt_flush = ex_leave && stop;

  // memory stage

  logic [31:0]        mem_addr;
  logic               mem_halt;
  logic               mem_is_load;
  logic               mem_is_store;
  logic               mem_mul;
  logic               mem_writes_rd;
  logic [2:0]         mem_funct3;
  logic signed [49:0] mem_product_low;
  logic        [47:0] mem_product_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else if (dcache_stall) begin
      if (dcache_op_done)
        mem_valid <= 1'b0;
    end else begin
      mem_valid        <= ex_leave;
      mem_halt         <= stop;
      mem_is_load      <= ex.load && !stop;
      mem_is_store     <= ex.store && !stop;
      mem_mul          <= ex.mul;
      mem_writes_rd    <= ex.writes_rd && !stop;
      mem_rd           <= ex.rd;
      mem_funct3       <= ex.funct3;
      mem_addr         <= sum;
      mem_wdata        <= store_data;
      mem_wmask        <= store_mask;
      mem_product_low  <= product_low;
      mem_product_high <= product_high;
      if (ex.jal || ex.jalr)
        mem_result <= link;
      else if (ex.csr)
        mem_result <= {24'b0, hart_id};
      else if (ex.div)
        mem_result <= divide_result;
      else
        mem_result <= alu_result;
`ifdef CORE_L2_EVENTS  // hpmcounter3 to hpmcounter6
      if (ex.csr && ex.imm[11:8] == 4'hC) mem_result <= hpm_counters[2'(ex.imm[2:0] - 3'd3)];
`endif
    end
  end

  assign mem_word_addr = mem_addr[31:2];
  assign mem_load    = mem_valid && mem_is_load;
  assign mem_store   = mem_valid && mem_is_store;
  assign mem_forward = mem_valid && mem_writes_rd && !mem_is_load && !mem_mul;

  // multiply, second half
  logic [63:0] product;
  logic [31:0] multiply_result;
  assign product         = {{14{mem_product_low[49]}}, mem_product_low} + {mem_product_high, 16'b0};
  assign multiply_result = mem_funct3[1:0] == 2'b00 ? product[31:0] : product[63:32];

  // load alignment
  logic [15:0] load_shifted;
  logic [31:0] load_result;

  assign load_shifted = 16'(dcache_load_word >> {mem_addr[1:0], 3'b000});
  always_comb begin
    unique case (mem_funct3[1:0])
      2'b00:   load_result = {{24{load_shifted[7] && !mem_funct3[2]}}, load_shifted[7:0]};
      2'b01:   load_result = {{16{load_shifted[15] && !mem_funct3[2]}}, load_shifted[15:0]};
      default: load_result = dcache_load_word;
    endcase
  end

  // writeback stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      halted   <= 1'b0;
    end else begin
      wb_valid <= mem_valid && mem_writes_rd && (!dcache_stall || dcache_load_done);
      wb_rd    <= mem_rd;
      if (mem_is_load)
        wb_result <= load_result;
      else if (mem_mul)
        wb_result <= multiply_result;
      else
        wb_result <= mem_result;
      if (mem_valid && mem_halt && !dcache_stall)
        halted <= 1'b1;
    end
  end

endmodule
