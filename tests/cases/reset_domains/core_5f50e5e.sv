// ----------------------------------------------------------------------------
// core_5f50e5e.sv : core of commit 5f50e5e, ports gated by the reset pin
// ----------------------------------------------------------------------------

module core
  import cluster_pkg::*;
#(
  parameter int MUL = 1
) (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         uc_rst_ni,
  input  logic         uc_phase_i,
  input  logic [1:0]   hart_id_i,

  output logic         req_valid_o,
  input  logic         req_ready_i,
  output logic         req_we_o,
  output logic         req_line_o,
  output logic [31:0]  req_addr_o,
  output logic [31:0]  req_wdata_o,
  output logic [3:0]   req_wstrb_o,
  input  logic         rsp_valid_i,
  input  logic         rsp_err_i,
  input  logic [127:0] rsp_data_i,

  input  logic         sb_irq_i,
  output logic [7:0]   sb_status_o
);

  // --------------------------------------------------------------------------
  // Reset registers
  // --------------------------------------------------------------------------

  // Each reset pin has one register here, and the logic takes the AND of pin
  // and register. Assertion follows the pin, which changes at a clock edge
  // or, in a chip reset, at once, and the release waits for an uncore edge.
  logic run_q, uc_run_q;
  logic run, uc_run;

  always_ff @(posedge clk) begin
    if (!rst_ni)         run_q <= 1'b0;
    else if (uc_phase_i) run_q <= 1'b1;
    if (!uc_rst_ni)      uc_run_q <= 1'b0;
    else if (uc_phase_i) uc_run_q <= 1'b1;
  end

  assign run    = rst_ni & run_q;
  assign uc_run = uc_rst_ni & uc_run_q;

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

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

  typedef enum logic [3:0] {
    ALU_ADD, ALU_SUB, ALU_SLL, ALU_SLT, ALU_SLTU, ALU_XOR, ALU_SRL, ALU_SRA,
    ALU_OR, ALU_AND, ALU_PASS_B
  } alu_op_t;

  localparam logic [11:0] CSR_MSTATUS  = 12'h300;
  localparam logic [11:0] CSR_MTVEC    = 12'h305;
  localparam logic [11:0] CSR_MSCRATCH = 12'h340;
  localparam logic [11:0] CSR_MEPC     = 12'h341;
  localparam logic [11:0] CSR_MCAUSE   = 12'h342;
  localparam logic [11:0] CSR_MCYCLE   = 12'hB00;
  localparam logic [11:0] CSR_MHARTID  = 12'hF14;
  localparam logic [11:0] CSR_STATUS   = 12'h7C0;
  localparam logic [11:0] CSR_IRQ      = 12'h7C1;

  localparam logic [3:0] CAUSE_JALIGN  = 4'd0;
  localparam logic [3:0] CAUSE_FETCH   = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL = 4'd2;
  localparam logic [3:0] CAUSE_BREAK   = 4'd3;
  localparam logic [3:0] CAUSE_LALIGN  = 4'd4;
  localparam logic [3:0] CAUSE_LOAD    = 4'd5;
  localparam logic [3:0] CAUSE_SALIGN  = 4'd6;
  localparam logic [3:0] CAUSE_STORE   = 4'd7;
  localparam logic [3:0] CAUSE_ECALL   = 4'd11;

  // --------------------------------------------------------------------------
  // Stage registers and pipeline control
  // --------------------------------------------------------------------------

  logic        trap, redirect_ex;
  logic [31:0] trap_target, branch_target;
  logic        mem_stall, ex_hold, id_hold, load_use;

  // Fetch
  logic [31:0] pc_f, next_pc;
  logic        if_valid, if_fault;
  logic [31:0] if_instr;

  // Decode
  logic        id_valid;
  logic [31:0] id_pc, id_instr;
  logic        id_fault;

  // Execute
  logic        ex_valid;
  logic [31:0] ex_pc, ex_imm, ex_rs1_val, ex_rs2_val;
  logic [4:0]  ex_rs1, ex_rs2, ex_rd;
  logic        ex_rd_we;
  alu_op_t     ex_alu_op;
  logic        ex_a_pc, ex_b_imm;
  logic        ex_load, ex_store, ex_branch, ex_jal, ex_jalr;
  logic        ex_csr, ex_mret, ex_md;
  logic [2:0]  ex_funct3;
  logic [11:0] ex_csr_addr;
  logic        ex_exc;
  logic [3:0]  ex_cause;

  // Memory
  logic        mem_valid;
  logic [31:0] mem_pc, mem_result, mem_store_data;
  logic [4:0]  mem_rd;
  logic        mem_rd_we;
  logic        mem_load, mem_store, mem_csr, mem_mret;
  logic [2:0]  mem_funct3;
  logic [11:0] mem_csr_addr;
  logic [31:0] mem_csr_operand;
  logic        mem_exc;
  logic [3:0]  mem_cause;

  // Writeback
  logic        wb_valid;
  logic [4:0]  wb_rd;
  logic [31:0] wb_data;

  // --------------------------------------------------------------------------
  // Bus and caches
  // --------------------------------------------------------------------------

  logic         ic_want, ic_done, ic_filling;
  logic [31:0]  ic_want_addr;
  logic         dc_want, dc_we, dc_line, dc_done, dc_filling;
  logic [31:0]  dc_addr, dc_wdata;
  logic [3:0]   dc_wstrb;
  logic         bus_err;
  logic [127:0] bus_line;

  core_bus u_bus (
    .clk         (clk),
    .rst_ni      (run),
    .uc_rst_ni   (uc_run),
    .uc_phase_i  (uc_phase_i),
    .ic_want_i   (ic_want),
    .ic_addr_i   (ic_want_addr),
    .ic_done_o   (ic_done),
    .dc_want_i   (dc_want),
    .dc_we_i     (dc_we),
    .dc_line_i   (dc_line),
    .dc_addr_i   (dc_addr),
    .dc_wdata_i  (dc_wdata),
    .dc_wstrb_i  (dc_wstrb),
    .dc_done_o   (dc_done),
    .hold_i      (ic_filling || dc_filling),
    .err_o       (bus_err),
    .line_o      (bus_line),
    .req_valid_o (req_valid_o),
    .req_ready_i (req_ready_i),
    .req_we_o    (req_we_o),
    .req_line_o  (req_line_o),
    .req_addr_o  (req_addr_o),
    .req_wdata_o (req_wdata_o),
    .req_wstrb_o (req_wstrb_o),
    .rsp_valid_i (rsp_valid_i),
    .rsp_err_i   (rsp_err_i),
    .rsp_data_i  (rsp_data_i)
  );

  core_icache u_icache (
    .clk         (clk),
    .rst_ni      (run),
    .pc_i        (pc_f),
    .next_pc_i   (next_pc),
    .redirect_i  (trap || redirect_ex),
    .valid_o     (if_valid),
    .fault_o     (if_fault),
    .instr_o     (if_instr),
    .want_o      (ic_want),
    .want_addr_o (ic_want_addr),
    .done_i      (ic_done),
    .err_i       (bus_err),
    .line_i      (bus_line),
    .filling_o   (ic_filling)
  );

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  always_comb begin
    if (trap)                                   next_pc = trap_target;
    else if (redirect_ex)                       next_pc = branch_target;
    else if (if_valid && !if_fault && !id_hold) next_pc = pc_f + 32'd4;
    else                                        next_pc = pc_f;
  end

  always_ff @(posedge clk) begin
    if (!run) pc_f <= 32'h0000_0000;
    else         pc_f <= next_pc;
  end

  always_ff @(posedge clk) begin
    if (!run || trap || redirect_ex) begin
      id_valid <= 1'b0;
    end else if (!id_hold) begin
      id_valid <= if_valid;
      id_pc    <= pc_f;
      id_instr <= if_instr;
      id_fault <= if_fault;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rs1, rs2, rd;
  assign opcode = id_instr[6:0];
  assign funct3 = id_instr[14:12];
  assign funct7 = id_instr[31:25];
  assign rs1    = id_instr[19:15];
  assign rs2    = id_instr[24:20];
  assign rd     = id_instr[11:7];

  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;
  assign imm_i = {{20{id_instr[31]}}, id_instr[31:20]};
  assign imm_s = {{20{id_instr[31]}}, id_instr[31:25], id_instr[11:7]};
  assign imm_b = {{19{id_instr[31]}}, id_instr[31], id_instr[7], id_instr[30:25], id_instr[11:8], 1'b0};
  assign imm_u = {id_instr[31:12], 12'b0};
  assign imm_j = {{11{id_instr[31]}}, id_instr[31], id_instr[19:12], id_instr[20], id_instr[30:21], 1'b0};

  logic        dec_legal, dec_rd_we, dec_use_rs1, dec_use_rs2;
  logic        dec_a_pc, dec_b_imm;
  logic        dec_load, dec_store, dec_branch, dec_jal, dec_jalr;
  logic        dec_csr, dec_mret, dec_md, dec_ecall, dec_ebreak;
  logic [31:0] dec_imm;
  alu_op_t     dec_alu_op;

  logic csr_known;
  always_comb begin
    case (id_instr[31:20])
      CSR_MSTATUS, CSR_MTVEC, CSR_MSCRATCH, CSR_MEPC, CSR_MCAUSE,
      CSR_MCYCLE, CSR_MHARTID, CSR_STATUS, CSR_IRQ: csr_known = 1'b1;
      default:                                      csr_known = 1'b0;
    endcase
  end

  always_comb begin
    dec_legal   = 1'b0;
    dec_rd_we   = 1'b0;
    dec_use_rs1 = 1'b0;
    dec_use_rs2 = 1'b0;
    dec_a_pc    = 1'b0;
    dec_b_imm   = 1'b1;
    dec_load    = 1'b0;
    dec_store   = 1'b0;
    dec_branch  = 1'b0;
    dec_jal     = 1'b0;
    dec_jalr    = 1'b0;
    dec_csr     = 1'b0;
    dec_mret    = 1'b0;
    dec_md      = 1'b0;
    dec_ecall   = 1'b0;
    dec_ebreak  = 1'b0;
    dec_imm     = imm_i;
    dec_alu_op  = ALU_ADD;

    case (opcode)
      OP_LUI: begin
        dec_legal  = 1'b1;
        dec_rd_we  = 1'b1;
        dec_imm    = imm_u;
        dec_alu_op = ALU_PASS_B;
      end
      OP_AUIPC: begin
        dec_legal = 1'b1;
        dec_rd_we = 1'b1;
        dec_a_pc  = 1'b1;
        dec_imm   = imm_u;
      end
      OP_JAL: begin
        dec_legal = 1'b1;
        dec_rd_we = 1'b1;
        dec_jal   = 1'b1;
        dec_imm   = imm_j;
      end
      OP_JALR: begin
        dec_legal   = (funct3 == 3'd0);
        dec_rd_we   = 1'b1;
        dec_use_rs1 = 1'b1;
        dec_jalr    = 1'b1;
      end
      OP_BRANCH: begin
        dec_legal   = (funct3 != 3'd2) && (funct3 != 3'd3);
        dec_use_rs1 = 1'b1;
        dec_use_rs2 = 1'b1;
        dec_branch  = 1'b1;
        dec_imm     = imm_b;
      end
      OP_LOAD: begin
        dec_legal   = (funct3 != 3'd3) && (funct3 != 3'd6) && (funct3 != 3'd7);
        dec_rd_we   = 1'b1;
        dec_use_rs1 = 1'b1;
        dec_load    = 1'b1;
      end
      OP_STORE: begin
        dec_legal   = (funct3 <= 3'd2);
        dec_use_rs1 = 1'b1;
        dec_use_rs2 = 1'b1;
        dec_store   = 1'b1;
        dec_imm     = imm_s;
      end
      OP_IMM: begin
        dec_rd_we   = 1'b1;
        dec_use_rs1 = 1'b1;
        dec_legal   = 1'b1;
        case (funct3)
          3'd0: dec_alu_op = ALU_ADD;
          3'd1: begin dec_alu_op = ALU_SLL; dec_legal = (funct7 == 7'h00); end
          3'd2: dec_alu_op = ALU_SLT;
          3'd3: dec_alu_op = ALU_SLTU;
          3'd4: dec_alu_op = ALU_XOR;
          3'd5: begin
            dec_alu_op = funct7[5] ? ALU_SRA : ALU_SRL;
            dec_legal  = (funct7 == 7'h00) || (funct7 == 7'h20);
          end
          3'd6: dec_alu_op = ALU_OR;
          default: dec_alu_op = ALU_AND;
        endcase
      end
      OP_REG: begin
        dec_rd_we   = 1'b1;
        dec_use_rs1 = 1'b1;
        dec_use_rs2 = 1'b1;
        dec_b_imm   = 1'b0;
        if (funct7 == 7'h01) begin
          dec_legal = (MUL != 0);
          dec_md    = 1'b1;
        end else begin
          dec_legal = (funct7 == 7'h00) ||
                      ((funct7 == 7'h20) && ((funct3 == 3'd0) || (funct3 == 3'd5)));
          case (funct3)
            3'd0: dec_alu_op = funct7[5] ? ALU_SUB : ALU_ADD;
            3'd1: dec_alu_op = ALU_SLL;
            3'd2: dec_alu_op = ALU_SLT;
            3'd3: dec_alu_op = ALU_SLTU;
            3'd4: dec_alu_op = ALU_XOR;
            3'd5: dec_alu_op = funct7[5] ? ALU_SRA : ALU_SRL;
            3'd6: dec_alu_op = ALU_OR;
            default: dec_alu_op = ALU_AND;
          endcase
        end
      end
      // Fence and fence.i retire as no-ops. Code is never written at run
      // time on this chip, so the instruction cache is not flushed.
      OP_FENCE: dec_legal = 1'b1;
      OP_SYSTEM: begin
        if (funct3 == 3'd0) begin
          case (id_instr[31:7])
            25'h0000000: begin dec_legal = 1'b1; dec_ecall  = 1'b1; end
            25'h0002000: begin dec_legal = 1'b1; dec_ebreak = 1'b1; end
            25'h0604000: begin dec_legal = 1'b1; dec_mret   = 1'b1; end
            25'h020A000: dec_legal = 1'b1;
            default:     dec_legal = 1'b0;
          endcase
        end else begin
          dec_legal   = (funct3 != 3'd4) && csr_known;
          dec_rd_we   = 1'b1;
          dec_use_rs1 = !funct3[2];
          dec_csr     = 1'b1;
        end
      end
      default: dec_legal = 1'b0;
    endcase

    if (id_instr[1:0] != 2'b11) dec_legal = 1'b0;
  end

  logic       dec_exc;
  logic [3:0] dec_cause;
  always_comb begin
    dec_exc   = 1'b1;
    dec_cause = CAUSE_ILLEGAL;
    if (id_fault)        dec_cause = CAUSE_FETCH;
    else if (!dec_legal) dec_cause = CAUSE_ILLEGAL;
    else if (dec_ecall)  dec_cause = CAUSE_ECALL;
    else if (dec_ebreak) dec_cause = CAUSE_BREAK;
    else                 dec_exc   = 1'b0;
  end

  // Register file, written in writeback and bypassed to decode
  logic [31:0] regs [1:31];
  logic [31:0] rs1_val, rs2_val;

  always_ff @(posedge clk)
    if (wb_valid && wb_rd != 5'd0) regs[wb_rd] <= wb_data;

  always_comb begin
    if (rs1 == 5'd0)                        rs1_val = '0;
    else if (wb_valid && wb_rd == rs1)      rs1_val = wb_data;
    else                                    rs1_val = regs[rs1];
    if (rs2 == 5'd0)                        rs2_val = '0;
    else if (wb_valid && wb_rd == rs2)      rs2_val = wb_data;
    else                                    rs2_val = regs[rs2];
  end

  // A load or CSR read in execute has no result until the end of memory
  assign load_use = id_valid && ex_valid && (ex_load || ex_csr) && ex_rd != 5'd0 &&
                    ((dec_use_rs1 && rs1 == ex_rd) || (dec_use_rs2 && rs2 == ex_rd));

  assign id_hold = ex_hold || load_use;

  // --------------------------------------------------------------------------
  // Execute
  // --------------------------------------------------------------------------

  logic [31:0] fwd_a, fwd_b;
  always_comb begin
    if (mem_valid && mem_rd_we && mem_rd != 5'd0 && mem_rd == ex_rs1) fwd_a = mem_result;
    else if (wb_valid && wb_rd != 5'd0 && wb_rd == ex_rs1)            fwd_a = wb_data;
    else                                                              fwd_a = ex_rs1_val;
    if (mem_valid && mem_rd_we && mem_rd != 5'd0 && mem_rd == ex_rs2) fwd_b = mem_result;
    else if (wb_valid && wb_rd != 5'd0 && wb_rd == ex_rs2)            fwd_b = wb_data;
    else                                                              fwd_b = ex_rs2_val;
  end

  logic [31:0] alu_a, alu_b, alu_out;
  assign alu_a = ex_a_pc  ? ex_pc  : fwd_a;
  assign alu_b = ex_b_imm ? ex_imm : fwd_b;

  always_comb begin
    case (ex_alu_op)
      ALU_SUB:    alu_out = alu_a - alu_b;
      ALU_SLL:    alu_out = alu_a << alu_b[4:0];
      ALU_SLT:    alu_out = {31'b0, $signed(alu_a) < $signed(alu_b)};
      ALU_SLTU:   alu_out = {31'b0, alu_a < alu_b};
      ALU_XOR:    alu_out = alu_a ^ alu_b;
      ALU_SRL:    alu_out = alu_a >> alu_b[4:0];
      ALU_SRA:    alu_out = $unsigned($signed(alu_a) >>> alu_b[4:0]);
      ALU_OR:     alu_out = alu_a | alu_b;
      ALU_AND:    alu_out = alu_a & alu_b;
      ALU_PASS_B: alu_out = alu_b;
      default:    alu_out = alu_a + alu_b;
    endcase
  end

  logic taken;
  always_comb begin
    case (ex_funct3)
      3'd0:    taken = (fwd_a == fwd_b);
      3'd1:    taken = (fwd_a != fwd_b);
      3'd4:    taken = ($signed(fwd_a) < $signed(fwd_b));
      3'd5:    taken = ($signed(fwd_a) >= $signed(fwd_b));
      3'd6:    taken = (fwd_a < fwd_b);
      default: taken = (fwd_a >= fwd_b);
    endcase
  end

  logic [31:0] ex_addr;
  assign ex_addr       = fwd_a + ex_imm;
  logic ex_jump, jump_misaligned;
  assign branch_target   = ex_jalr ? {ex_addr[31:1], 1'b0} : ex_pc + ex_imm;
  assign ex_jump         = ex_jal || ex_jalr || (ex_branch && taken);
  assign jump_misaligned = ex_jump && branch_target[1];
  assign redirect_ex     = ex_valid && !ex_exc && !ex_hold && !trap && ex_jump && !branch_target[1];

  // Multiply and divide
  logic        md_done;
  logic [31:0] md_result;

  if (MUL != 0) begin : g_muldiv
    core_muldiv u_muldiv (
      .clk      (clk),
      .rst_ni   (run),
      .kill_i   (trap),
      .start_i  (ex_valid && ex_md && !ex_exc),
      .ack_i    (!mem_stall),
      .op_i     (ex_funct3),
      .a_i      (ex_rs1_val),
      .b_i      (ex_rs2_val),
      .done_o   (md_done),
      .result_o (md_result)
    );
  end else begin : g_no_muldiv
    assign md_done   = 1'b1;
    assign md_result = '0;
  end

  assign ex_hold = mem_stall || (ex_valid && ex_md && !ex_exc && !md_done);

  logic [31:0] ex_result;
  always_comb begin
    if (ex_jal || ex_jalr) ex_result = ex_pc + 32'd4;
    else if (ex_md)        ex_result = md_result;
    else                   ex_result = alu_out;
  end

  always_ff @(posedge clk) begin
    if (!run || trap) begin
      ex_valid <= 1'b0;
    end else if (!ex_hold) begin
      ex_valid    <= id_valid && !load_use && !redirect_ex;
      ex_pc       <= id_pc;
      ex_imm      <= dec_imm;
      ex_rs1      <= dec_use_rs1 ? rs1 : 5'd0;
      ex_rs2      <= dec_use_rs2 ? rs2 : 5'd0;
      ex_rs1_val  <= funct3[2] && dec_csr ? {27'b0, rs1} : rs1_val;
      ex_rs2_val  <= rs2_val;
      ex_rd       <= rd;
      ex_rd_we    <= dec_rd_we;
      ex_alu_op   <= dec_alu_op;
      ex_a_pc     <= dec_a_pc;
      ex_b_imm    <= dec_b_imm;
      ex_load     <= dec_load;
      ex_store    <= dec_store;
      ex_branch   <= dec_branch;
      ex_jal      <= dec_jal;
      ex_jalr     <= dec_jalr;
      ex_csr      <= dec_csr;
      ex_mret     <= dec_mret;
      ex_md       <= dec_md;
      ex_funct3   <= funct3;
      ex_csr_addr <= id_instr[31:20];
      ex_exc      <= dec_exc;
      ex_cause    <= dec_cause;
    end else begin
      // Operands forwarded from stages that drain during the hold are kept
      ex_rs1_val <= fwd_a;
      ex_rs2_val <= fwd_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!run || trap) begin
      mem_valid <= 1'b0;
    end else if (!mem_stall) begin
      mem_valid       <= ex_valid && !ex_hold;
      mem_pc          <= ex_pc;
      mem_result      <= (ex_load || ex_store) ? ex_addr : ex_result;
      mem_store_data  <= fwd_b;
      mem_rd          <= ex_rd;
      mem_rd_we       <= ex_rd_we;
      mem_load        <= ex_load;
      mem_store       <= ex_store;
      mem_csr         <= ex_csr;
      mem_mret        <= ex_mret;
      mem_funct3      <= ex_funct3;
      mem_csr_addr    <= ex_csr_addr;
      mem_csr_operand <= fwd_a;
      mem_exc         <= ex_exc || jump_misaligned;
      mem_cause       <= ex_exc ? ex_cause : CAUSE_JALIGN;
    end
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  logic misaligned;
  always_comb begin
    case (mem_funct3[1:0])
      2'd0:    misaligned = 1'b0;
      2'd1:    misaligned = mem_result[0];
      default: misaligned = mem_result[1:0] != 2'b00;
    endcase
  end

  logic        dc_op, dc_fault;
  logic [31:0] dc_rdata;
  assign dc_op = mem_valid && !mem_exc && (mem_load || mem_store) && !misaligned;

  core_dcache u_dcache (
    .clk          (clk),
    .rst_ni       (run),
    .ex_addr_i    (ex_addr),
    .op_valid_i   (dc_op),
    .store_i      (mem_store),
    .funct3_i     (mem_funct3),
    .addr_i       (mem_result),
    .wdata_i      (mem_store_data),
    .stall_o      (mem_stall),
    .fault_o      (dc_fault),
    .rdata_o      (dc_rdata),
    .want_o       (dc_want),
    .want_we_o    (dc_we),
    .want_line_o  (dc_line),
    .want_addr_o  (dc_addr),
    .want_wdata_o (dc_wdata),
    .want_wstrb_o (dc_wstrb),
    .done_i       (dc_done),
    .err_i        (bus_err),
    .line_i       (bus_line),
    .filling_o    (dc_filling)
  );

  // Traps
  logic       mem_access;
  logic [3:0] cause;
  assign mem_access = mem_load || mem_store;

  always_comb begin
    if (mem_exc)                       cause = mem_cause;
    else if (mem_access && misaligned) cause = mem_store ? CAUSE_SALIGN : CAUSE_LALIGN;
    else                               cause = mem_store ? CAUSE_STORE : CAUSE_LOAD;
  end

  logic exception;
  assign exception = mem_valid && (mem_exc || (mem_access && misaligned) || dc_fault);
  assign trap      = exception || (mem_valid && mem_mret);

  // CSR file
  logic [31:0] mtvec, mepc, mscratch, mcycle;
  logic [3:0]  mcause;
  logic        mie, mpie;
  logic [7:0]  status;
  logic [31:0] csr_rdata, csr_wdata;

  always_comb begin
    case (mem_csr_addr)
      CSR_MSTATUS:  csr_rdata = {19'b0, 2'b11, 3'b0, mpie, 3'b0, mie, 3'b0};
      CSR_MTVEC:    csr_rdata = mtvec;
      CSR_MSCRATCH: csr_rdata = mscratch;
      CSR_MEPC:     csr_rdata = mepc;
      CSR_MCAUSE:   csr_rdata = {28'b0, mcause};
      CSR_MCYCLE:   csr_rdata = mcycle;
      CSR_MHARTID:  csr_rdata = {30'b0, hart_id_i};
      CSR_STATUS:   csr_rdata = {24'b0, status};
      CSR_IRQ:      csr_rdata = {31'b0, sb_irq_i};
      default:      csr_rdata = '0;
    endcase
    case (mem_funct3[1:0])
      2'd1:    csr_wdata = mem_csr_operand;
      2'd2:    csr_wdata = csr_rdata | mem_csr_operand;
      default: csr_wdata = csr_rdata & ~mem_csr_operand;
    endcase
  end

  logic csr_write;
  assign csr_write = mem_valid && mem_csr && !mem_exc &&
                     (mem_funct3[1:0] == 2'd1 || mem_csr_operand != '0);

  assign trap_target = mem_mret && !exception ? mepc : {mtvec[31:2], 2'b00};

  always_ff @(posedge clk) begin
    if (!run) begin
      mtvec    <= '0;
      mepc     <= '0;
      mscratch <= '0;
      mcycle   <= '0;
      mcause   <= '0;
      mie      <= 1'b0;
      mpie     <= 1'b0;
      status   <= '0;
    end else begin
      mcycle <= mcycle + 32'd1;
      if (exception) begin
        mepc   <= mem_pc;
        mcause <= cause;
        mpie   <= mie;
        mie    <= 1'b0;
      end else if (mem_valid && mem_mret) begin
        mie  <= mpie;
        mpie <= 1'b1;
      end else if (csr_write) begin
        case (mem_csr_addr)
          CSR_MSTATUS:  begin mie <= csr_wdata[3]; mpie <= csr_wdata[7]; end
          CSR_MTVEC:    mtvec    <= csr_wdata;
          CSR_MSCRATCH: mscratch <= csr_wdata;
          CSR_MEPC:     mepc     <= {csr_wdata[31:2], 2'b00};
          CSR_MCAUSE:   mcause   <= csr_wdata[3:0];
          CSR_MCYCLE:   mcycle   <= csr_wdata;
          CSR_STATUS:   status   <= csr_wdata[7:0];
          default: ;
        endcase
      end
    end
  end

  assign sb_status_o = status;

  // --------------------------------------------------------------------------
  // Writeback
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!run) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= mem_valid && !mem_stall && !trap && mem_rd_we && mem_rd != 5'd0;
      wb_rd    <= mem_rd;
      wb_data  <= mem_load ? dc_rdata : mem_csr ? csr_rdata : mem_result;
    end
  end

endmodule
