// ----------------------------------------------------------------------------
// core_muldiv.sv : two-stage multiplier and iterative divider
// ----------------------------------------------------------------------------

module core_muldiv (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        kill_i,
  input  logic        start_i,
  input  logic        ack_i,
  input  logic [2:0]  op_i,
  input  logic [31:0] a_i,
  input  logic [31:0] b_i,
  output logic        done_o,
  output logic [31:0] result_o
);

  typedef enum logic [2:0] {IDLE, LOAD, MUL, DIV, DONE} state_t;

  state_t state_q;

  // Multiplier, first stage
  logic        a_signed, b_signed;
  logic [32:0] a_ext;
  logic [16:0] b_high;
  logic signed [49:0] part_low, part_high;
  logic signed [49:0] part_low_q, part_high_q;
  logic        mul_high_q;

  assign a_signed = (op_i == 3'd1) || (op_i == 3'd2);
  assign b_signed = (op_i == 3'd1);
  assign a_ext    = {a_signed & a_i[31], a_i};
  assign b_high   = {b_signed & b_i[31], b_i[31:16]};
  assign part_low  = $signed(a_ext) * $signed({1'b0, b_i[15:0]});
  assign part_high = $signed(a_ext) * $signed(b_high);

  // Multiplier, second stage
  logic signed [65:0] product;
  assign product = 66'(part_low_q) + (66'(part_high_q) <<< 16);

  // Divider state
  logic [31:0] quotient_q, remainder_q, divisor_q, dividend_q;
  logic [4:0]  count_q;
  logic        negate_q_q, negate_r_q, by_zero_q, want_rem_q;

  logic [32:0] shifted;
  logic [33:0] trial;
  assign shifted = {remainder_q, quotient_q[31]};
  assign trial   = {1'b0, shifted} - {2'b0, divisor_q};

  logic        div_signed;
  logic [31:0] a_abs, b_abs;
  assign div_signed = !op_i[0];
  assign a_abs = (div_signed && a_i[31]) ? -a_i : a_i;
  assign b_abs = (div_signed && b_i[31]) ? -b_i : b_i;

  always_ff @(posedge clk) begin
    if (!rst_ni || kill_i) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: if (start_i) state_q <= LOAD;

        // Operands come from the execute registers one cycle after the start,
        // once the forwarded values have been captured there.
        LOAD: begin
          if (!op_i[2]) begin
            part_low_q  <= part_low;
            part_high_q <= part_high;
            mul_high_q  <= (op_i != 3'd0);
            state_q     <= MUL;
          end else begin
            quotient_q  <= a_abs;
            remainder_q <= '0;
            divisor_q   <= b_abs;
            dividend_q  <= a_i;
            count_q     <= '0;
            negate_q_q  <= div_signed && (a_i[31] ^ b_i[31]);
            negate_r_q  <= div_signed && a_i[31];
            by_zero_q   <= (b_i == '0);
            want_rem_q  <= op_i[1];
            state_q     <= DIV;
          end
        end
        MUL: if (ack_i) state_q <= IDLE;
        DIV: begin
          if (!trial[33]) begin
            remainder_q <= trial[31:0];
            quotient_q  <= {quotient_q[30:0], 1'b1};
          end else begin
            remainder_q <= shifted[31:0];
            quotient_q  <= {quotient_q[30:0], 1'b0};
          end
          count_q <= count_q + 5'd1;
          if (count_q == 5'd31) state_q <= DONE;
        end
        DONE: if (ack_i) state_q <= IDLE;
        default: state_q <= IDLE;
      endcase
    end
  end

  // Result select
  logic [31:0] div_result;
  always_comb begin
    if (want_rem_q)
      div_result = by_zero_q ? dividend_q : (negate_r_q ? -remainder_q : remainder_q);
    else
      div_result = by_zero_q ? '1 : (negate_q_q ? -quotient_q : quotient_q);
  end

  assign done_o   = (state_q == MUL) || (state_q == DONE);
  assign result_o = (state_q == MUL) ? (mul_high_q ? product[63:32] : product[31:0])
                                     : div_result;

endmodule
