// Opcode decode into the lane's operand and accumulate selects
module slv_op_decode
  import slv_pkg::*;
(
  input  logic [3:0] opcode,
  output logic [1:0] multiplicand_select,
  output logic [1:0] coefficient_select,
  output logic [2:0] direct_select,
  output logic       use_accumulator,
  output logic       use_product,
  output logic       only_blocking,
  output logic       table_select
);

  always_comb begin
    multiplicand_select = MULTIPLICAND_A;
    coefficient_select = COEFFICIENT_K;
    direct_select = DIRECT_ZERO;
    use_accumulator = 1'b0;
    use_product = 1'b0;
    only_blocking = 1'b0;
    table_select = 1'b0;

    case (opcode)
      OP_MUL: begin
        use_product = 1'b1;
      end
      OP_MAC: begin
        use_accumulator = 1'b1;
        use_product = 1'b1;
      end
      OP_ADD: begin
        direct_select = DIRECT_SUM;
      end
      OP_SUB: begin
        direct_select = DIRECT_DIFFERENCE;
      end
      OP_MOV: begin
        direct_select = DIRECT_A;
      end
      OP_PWLM, OP_PWLI: begin
        multiplicand_select = MULTIPLICAND_PWL;
        coefficient_select = COEFFICIENT_SLOPE;
        direct_select = DIRECT_OFFSET;
        use_product = 1'b1;
        table_select = opcode[0];
      end
      OP_MULV: begin
        multiplicand_select = MULTIPLICAND_V;
        use_product = 1'b1;
      end
      OP_MACV: begin
        multiplicand_select = MULTIPLICAND_V;
        use_accumulator = 1'b1;
        use_product = 1'b1;
      end
      OP_MULS: begin
        coefficient_select = COEFFICIENT_MODE;
        use_product = 1'b1;
      end
      OP_MACS: begin
        coefficient_select = COEFFICIENT_MODE;
        use_accumulator = 1'b1;
        use_product = 1'b1;
      end
      OP_MOVZ: begin
        direct_select = DIRECT_FRACTION;
      end
      OP_DZON: begin
        direct_select = DIRECT_DEAD_ZONE;
      end
      OP_MACB: begin
        use_accumulator = 1'b1;
        use_product = 1'b1;
        only_blocking = 1'b1;
      end
      default: begin
        use_accumulator = 1'b1;
      end
    endcase
  end

endmodule
