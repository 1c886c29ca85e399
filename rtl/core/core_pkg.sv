// Decoded instruction of the core pipeline
package core_pkg;

  typedef struct packed {
    logic        alu_alt;        // sub or sra
    logic [2:0]  funct3;
    logic        src1_pc;
    logic        src1_zero;
    logic        src2_imm;
    logic        branch;
    logic        jal;
    logic        jalr;
    logic        load;
    logic        store;
    logic        mul;
    logic        div;
    logic        csr;
    logic        halt;
    logic        writes_rd;
    logic        uses_rs1;
    logic        uses_rs2;
    logic [4:0]  rd;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic [31:0] imm;
  } decoded_t;

endpackage
