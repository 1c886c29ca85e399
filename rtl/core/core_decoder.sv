// RV32IM instruction decoder
module core_decoder
  import core_pkg::*;
(
  input  logic [31:0] instr,
  output decoded_t    decoded
);

  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;
  localparam logic [6:0] OP_FENCE  = 7'b0001111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  localparam logic [11:0] CSR_MHARTID = 12'hF14;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic       legal;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];

  always_comb begin
    decoded        = '0;
    decoded.funct3 = funct3;
    decoded.rd     = instr[11:7];
    decoded.rs1    = instr[19:15];
    decoded.rs2    = instr[24:20];
    decoded.imm    = {{21{instr[31]}}, instr[30:20]};
    legal          = 1'b0;

    unique case (opcode)
      OP_LUI: begin
        legal             = 1'b1;
        decoded.funct3    = 3'b000;
        decoded.src1_zero = 1'b1;
        decoded.src2_imm  = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.imm       = {instr[31:12], 12'b0};
      end

      OP_AUIPC: begin
        legal             = 1'b1;
        decoded.funct3    = 3'b000;
        decoded.src1_pc   = 1'b1;
        decoded.src2_imm  = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.imm       = {instr[31:12], 12'b0};
      end

      OP_JAL: begin
        legal             = 1'b1;
        decoded.jal       = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.imm       = {{12{instr[31]}}, instr[19:12], instr[20], instr[30:21], 1'b0};
      end

      OP_JALR: begin
        legal             = funct3 == 3'b000;
        decoded.jalr      = 1'b1;
        decoded.src2_imm  = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1  = 1'b1;
      end

      OP_BRANCH: begin
        legal            = funct3[2:1] != 2'b01;
        decoded.branch   = 1'b1;
        decoded.uses_rs1 = 1'b1;
        decoded.uses_rs2 = 1'b1;
        decoded.imm      = {{20{instr[31]}}, instr[7], instr[30:25], instr[11:8], 1'b0};
      end

      OP_LOAD: begin
        legal             = funct3 != 3'b011 && funct3[2:1] != 2'b11;
        decoded.load      = 1'b1;
        decoded.src2_imm  = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1  = 1'b1;
      end

      OP_STORE: begin
        legal            = funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
        decoded.store    = 1'b1;
        decoded.src2_imm = 1'b1;
        decoded.uses_rs1 = 1'b1;
        decoded.uses_rs2 = 1'b1;
        decoded.imm      = {{21{instr[31]}}, instr[30:25], instr[11:7]};
      end

      OP_IMM: begin
        decoded.src2_imm  = 1'b1;
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1  = 1'b1;
        if (funct3 == 3'b001)
          legal = funct7 == 7'b0000000;
        else if (funct3 == 3'b101)
          legal = {funct7[6], funct7[4:0]} == 6'b0;
        else
          legal = 1'b1;
        decoded.alu_alt = funct3 == 3'b101 && instr[30];
      end

      OP_REG: begin
        decoded.writes_rd = 1'b1;
        decoded.uses_rs1  = 1'b1;
        decoded.uses_rs2  = 1'b1;
        if (funct7 == 7'b0000001) begin
          legal       = 1'b1;
          decoded.mul = !funct3[2];
          decoded.div = funct3[2];
        end else begin
          legal = funct7 == 7'b0000000
               || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101));
          decoded.alu_alt = instr[30];
        end
      end

      // fence and fence.i have nothing to order: stores finish before the
      // next instruction and the caches are not kept coherent
      OP_FENCE: legal = funct3[2:1] == 2'b00;

      // CSRs can only be read. mhartid is the only one apart from the event
      // counters below.
      OP_SYSTEM: begin
        if (funct3 != 3'b000 && funct3 != 3'b100 && funct3[1:0] != 2'b01
            && instr[31:20] == CSR_MHARTID && instr[19:15] == 5'd0) begin
          legal             = 1'b1;
          decoded.csr       = 1'b1;
          decoded.writes_rd = 1'b1;
        end
`ifdef CORE_L2_EVENTS
        // hpmcounter3 to hpmcounter6 read the L2 event counters, when the
        // define's value turns them on
        if (`CORE_L2_EVENTS && funct3 != 3'b000 && funct3 != 3'b100 && funct3[1:0] != 2'b01
            && instr[31:20] >= 12'hC03 && instr[31:20] <= 12'hC06 && instr[19:15] == 5'd0) begin
          legal             = 1'b1;
          decoded.csr       = 1'b1;
          decoded.writes_rd = 1'b1;
        end
`endif
      end

      default: legal = 1'b0;
    endcase

    // ecall, ebreak and every illegal instruction halt the core
    if (!legal || instr[1:0] != 2'b11) begin
      decoded           = '0;
      decoded.halt      = 1'b1;
    end

    if (decoded.rd == 5'd0)
      decoded.writes_rd = 1'b0;
  end

endmodule
