// ---------------------------------------------------------------------------
// doppler_predictor.sv : microcoded Doppler and drift predictor
// ---------------------------------------------------------------------------

module doppler_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] sat_position_x,
  input  logic [31:0] sat_position_y,
  input  logic [31:0] sat_position_z,
  input  logic [31:0] sat_velocity_x,
  input  logic [31:0] sat_velocity_y,
  input  logic [31:0] sat_velocity_z,
  input  logic [31:0] sat_acceleration_x,
  input  logic [31:0] sat_acceleration_y,
  input  logic [31:0] sat_acceleration_z,
  // only the low 21 bits of the step reach the 2^-11 ms word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] epoch_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ue_position_x,
  input  logic [31:0] ue_position_y,
  input  logic [31:0] ue_position_z,
  input  logic [31:0] carrier,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] gnss_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] gnss_cycles,
  output logic        done,
  output logic        busy,
  output logic [47:0] nco_frequency,
  output logic [23:0] nco_rate
);

  // =========================================================================
  // Microcode format
  // =========================================================================

  localparam logic [1:0] OP_MULTIPLY  = 2'd0;
  localparam logic [1:0] OP_WRITE     = 2'd1;
  localparam logic [1:0] OP_NORMALIZE = 2'd2;
  localparam logic [1:0] OP_FINISH    = 2'd3;

  localparam logic [4:0] CLEAR      = 5'b00001;
  localparam logic [4:0] NEGATE     = 5'b00010;
  localparam logic [4:0] UNSIGNED_A = 5'b00100;
  localparam logic [4:0] UNSIGNED_B = 5'b01000;
  localparam logic [4:0] HIGH       = 5'b10000;

  typedef struct packed {
    logic high;
    logic unsigned_b;
    logic unsigned_a;
    logic negate;
    logic clear;
  } flags_t;

  typedef struct packed {
    logic [1:0] operation;
    logic [4:0] source_a;
    logic [4:0] source_b;
    flags_t     flags;
    logic [3:0] destination;
    logic [3:0] position;
  } instruction_t;

  // register file
  localparam logic [3:0] R_TEMPORARY  = 4'd0;
  localparam logic [3:0] R_STEP       = 4'd1;
  localparam logic [3:0] R_OFFSET_X   = 4'd2;
  localparam logic [3:0] R_OFFSET_Y   = 4'd3;
  localparam logic [3:0] R_OFFSET_Z   = 4'd4;
  localparam logic [3:0] R_VELOCITY_X = 4'd5;
  localparam logic [3:0] R_VELOCITY_Y = 4'd6;
  localparam logic [3:0] R_VELOCITY_Z = 4'd7;
  localparam logic [3:0] R_INVERSE    = 4'd8;
  localparam logic [3:0] R_RANGE_RATE = 4'd9;
  localparam int         REGISTERS    = 10;

  // operand A sources
  localparam logic [4:0] A_ONE            = 5'd0;
  localparam logic [4:0] A_MILLISECONDS   = 5'd1;
  localparam logic [4:0] A_CYCLES         = 5'd2;
  localparam logic [4:0] A_TEMPORARY      = 5'd3;
  localparam logic [4:0] A_STEP           = 5'd4;
  localparam logic [4:0] A_OFFSET_X       = 5'd5;
  localparam logic [4:0] A_OFFSET_Y       = 5'd6;
  localparam logic [4:0] A_OFFSET_Z       = 5'd7;
  localparam logic [4:0] A_VELOCITY_X     = 5'd8;
  localparam logic [4:0] A_VELOCITY_Y     = 5'd9;
  localparam logic [4:0] A_VELOCITY_Z     = 5'd10;
  localparam logic [4:0] A_INVERSE        = 5'd11;
  localparam logic [4:0] A_RANGE_RATE     = 5'd12;
  localparam logic [4:0] A_CARRIER        = 5'd13;
  localparam logic [4:0] A_SAT_POSITION_X = 5'd14;
  localparam logic [4:0] A_SAT_POSITION_Y = 5'd15;
  localparam logic [4:0] A_SAT_POSITION_Z = 5'd16;
  localparam logic [4:0] A_SAT_VELOCITY_X = 5'd17;
  localparam logic [4:0] A_SAT_VELOCITY_Y = 5'd18;
  localparam logic [4:0] A_SAT_VELOCITY_Z = 5'd19;
  localparam logic [4:0] A_SAT_ACCEL_X    = 5'd20;
  localparam logic [4:0] A_SAT_ACCEL_Y    = 5'd21;
  localparam logic [4:0] A_SAT_ACCEL_Z    = 5'd22;
  localparam logic [4:0] A_UE_POSITION_X  = 5'd23;
  localparam logic [4:0] A_UE_POSITION_Y  = 5'd24;
  localparam logic [4:0] A_UE_POSITION_Z  = 5'd25;

  // operand B sources
  localparam logic [4:0] B_ONE            = 5'd0;
  localparam logic [4:0] B_STEP           = 5'd1;
  localparam logic [4:0] B_TEMPORARY      = 5'd2;
  localparam logic [4:0] B_OFFSET_X       = 5'd3;
  localparam logic [4:0] B_OFFSET_Y       = 5'd4;
  localparam logic [4:0] B_OFFSET_Z       = 5'd5;
  localparam logic [4:0] B_VELOCITY_X     = 5'd6;
  localparam logic [4:0] B_VELOCITY_Y     = 5'd7;
  localparam logic [4:0] B_VELOCITY_Z     = 5'd8;
  localparam logic [4:0] B_INVERSE        = 5'd9;
  localparam logic [4:0] B_RANGE_RATE     = 5'd10;
  localparam logic [4:0] B_SCALE          = 5'd11;
  localparam logic [4:0] B_CYCLE_TO_MS    = 5'd12;
  localparam logic [4:0] B_MS_TO_SECOND   = 5'd13;
  localparam logic [4:0] B_FREQUENCY      = 5'd14;
  localparam logic [4:0] B_RATE           = 5'd15;
  localparam logic [4:0] B_THREE_HALVES   = 5'd16;
  localparam logic [4:0] B_TWO            = 5'd17;
  localparam logic [4:0] B_MINUS_TWO      = 5'd18;
  localparam logic [4:0] B_2_POWER_27     = 5'd19;
  localparam logic [4:0] B_2_POWER_26     = 5'd20;
  localparam logic [4:0] B_2_POWER_15     = 5'd21;
  localparam logic [4:0] B_2_POWER_7      = 5'd22;

  // write-back field, accumulator bits [k+31:k]
  localparam logic [3:0] K2  = 4'd0;
  localparam logic [3:0] K9  = 4'd1;
  localparam logic [3:0] K20 = 4'd2;
  localparam logic [3:0] K24 = 4'd3;
  localparam logic [3:0] K26 = 4'd4;
  localparam logic [3:0] K29 = 4'd5;
  localparam logic [3:0] K30 = 4'd6;
  localparam logic [3:0] K31 = 4'd7;
  localparam logic [3:0] K32 = 4'd8;

  function automatic instruction_t multiply(input logic [4:0] source_a, input logic [4:0] source_b, input flags_t flags);
    multiply = '{OP_MULTIPLY, source_a, source_b, flags, 4'd0, 4'd0};
  endfunction

  function automatic instruction_t write(input logic [3:0] destination, input logic [3:0] position);
    write = '{OP_WRITE, 5'd0, 5'd0, 5'd0, destination, position};
  endfunction

  // =========================================================================
  // Microcode
  // =========================================================================

  logic [6:0]   address;
  logic [6:0]   next_address;
  instruction_t next_instruction;
  instruction_t instruction;

  // the table is read at the next address so that the decoded fields come
  // straight from flops
  always_comb begin
    case (next_address)
      // time step, 2^-11 ms then 2^-20 s
      7'd0:    next_instruction = multiply(A_MILLISECONDS, B_ONE, CLEAR | HIGH);
      7'd1:    next_instruction = multiply(A_CYCLES, B_CYCLE_TO_MS, UNSIGNED_A);
      7'd2:    next_instruction = write(R_TEMPORARY, K32);
      7'd3:    next_instruction = multiply(A_TEMPORARY, B_MS_TO_SECOND, CLEAR | UNSIGNED_B);
      7'd4:    next_instruction = write(R_STEP, K32);

      // x axis: mid-step velocity, offset, velocity
      7'd5:    next_instruction = multiply(A_SAT_VELOCITY_X, B_2_POWER_27, CLEAR);
      7'd6:    next_instruction = multiply(A_SAT_ACCEL_X, B_STEP, 5'd0);
      7'd7:    next_instruction = write(R_TEMPORARY, K24);
      7'd8:    next_instruction = multiply(A_SAT_POSITION_X, B_TWO, CLEAR | HIGH);
      7'd9:    next_instruction = multiply(A_UE_POSITION_X, B_MINUS_TWO, HIGH);
      7'd10:   next_instruction = multiply(A_TEMPORARY, B_STEP, 5'd0);
      7'd11:   next_instruction = write(R_OFFSET_X, K29);
      7'd12:   next_instruction = multiply(A_SAT_VELOCITY_X, B_2_POWER_26, CLEAR);
      7'd13:   next_instruction = multiply(A_SAT_ACCEL_X, B_STEP, 5'd0);
      7'd14:   next_instruction = write(R_VELOCITY_X, K20);

      // y axis
      7'd15:   next_instruction = multiply(A_SAT_VELOCITY_Y, B_2_POWER_27, CLEAR);
      7'd16:   next_instruction = multiply(A_SAT_ACCEL_Y, B_STEP, 5'd0);
      7'd17:   next_instruction = write(R_TEMPORARY, K24);
      7'd18:   next_instruction = multiply(A_SAT_POSITION_Y, B_TWO, CLEAR | HIGH);
      7'd19:   next_instruction = multiply(A_UE_POSITION_Y, B_MINUS_TWO, HIGH);
      7'd20:   next_instruction = multiply(A_TEMPORARY, B_STEP, 5'd0);
      7'd21:   next_instruction = write(R_OFFSET_Y, K29);
      7'd22:   next_instruction = multiply(A_SAT_VELOCITY_Y, B_2_POWER_26, CLEAR);
      7'd23:   next_instruction = multiply(A_SAT_ACCEL_Y, B_STEP, 5'd0);
      7'd24:   next_instruction = write(R_VELOCITY_Y, K20);

      // z axis
      7'd25:   next_instruction = multiply(A_SAT_VELOCITY_Z, B_2_POWER_27, CLEAR);
      7'd26:   next_instruction = multiply(A_SAT_ACCEL_Z, B_STEP, 5'd0);
      7'd27:   next_instruction = write(R_TEMPORARY, K24);
      7'd28:   next_instruction = multiply(A_SAT_POSITION_Z, B_TWO, CLEAR | HIGH);
      7'd29:   next_instruction = multiply(A_UE_POSITION_Z, B_MINUS_TWO, HIGH);
      7'd30:   next_instruction = multiply(A_TEMPORARY, B_STEP, 5'd0);
      7'd31:   next_instruction = write(R_OFFSET_Z, K29);
      7'd32:   next_instruction = multiply(A_SAT_VELOCITY_Z, B_2_POWER_26, CLEAR);
      7'd33:   next_instruction = multiply(A_SAT_ACCEL_Z, B_STEP, 5'd0);
      7'd34:   next_instruction = write(R_VELOCITY_Z, K20);

      // squared range, normalized, seed
      7'd35:   next_instruction = multiply(A_OFFSET_X, B_OFFSET_X, CLEAR);
      7'd36:   next_instruction = multiply(A_OFFSET_Y, B_OFFSET_Y, 5'd0);
      7'd37:   next_instruction = multiply(A_OFFSET_Z, B_OFFSET_Z, 5'd0);
      7'd38:   next_instruction = '{OP_NORMALIZE, 5'd0, 5'd0, 5'd0, R_STEP, K32};

      // offset scaled by 2^(shift-2)
      7'd39:   next_instruction = multiply(A_OFFSET_X, B_SCALE, CLEAR | UNSIGNED_B);
      7'd40:   next_instruction = write(R_OFFSET_X, K2);
      7'd41:   next_instruction = multiply(A_OFFSET_Y, B_SCALE, CLEAR | UNSIGNED_B);
      7'd42:   next_instruction = write(R_OFFSET_Y, K2);
      7'd43:   next_instruction = multiply(A_OFFSET_Z, B_SCALE, CLEAR | UNSIGNED_B);
      7'd44:   next_instruction = write(R_OFFSET_Z, K2);

      // Newton iterations on z = 1/(2 sqrt(s))
      7'd45:   next_instruction = multiply(A_INVERSE, B_INVERSE, CLEAR | UNSIGNED_A | UNSIGNED_B);
      7'd46:   next_instruction = write(R_TEMPORARY, K31);
      7'd47:   next_instruction = multiply(A_ONE, B_THREE_HALVES, CLEAR | HIGH);
      7'd48:   next_instruction = multiply(A_STEP, B_TEMPORARY, NEGATE | UNSIGNED_A | UNSIGNED_B);
      7'd49:   next_instruction = write(R_TEMPORARY, K32);
      7'd50:   next_instruction = multiply(A_INVERSE, B_TEMPORARY, CLEAR | UNSIGNED_A);
      7'd51:   next_instruction = write(R_INVERSE, K30);
      7'd52:   next_instruction = multiply(A_INVERSE, B_INVERSE, CLEAR | UNSIGNED_A | UNSIGNED_B);
      7'd53:   next_instruction = write(R_TEMPORARY, K31);
      7'd54:   next_instruction = multiply(A_ONE, B_THREE_HALVES, CLEAR | HIGH);
      7'd55:   next_instruction = multiply(A_STEP, B_TEMPORARY, NEGATE | UNSIGNED_A | UNSIGNED_B);
      7'd56:   next_instruction = write(R_TEMPORARY, K32);
      7'd57:   next_instruction = multiply(A_INVERSE, B_TEMPORARY, CLEAR | UNSIGNED_A);
      7'd58:   next_instruction = write(R_INVERSE, K30);
      7'd59:   next_instruction = multiply(A_INVERSE, B_INVERSE, CLEAR | UNSIGNED_A | UNSIGNED_B);
      7'd60:   next_instruction = write(R_TEMPORARY, K31);
      7'd61:   next_instruction = multiply(A_ONE, B_THREE_HALVES, CLEAR | HIGH);
      7'd62:   next_instruction = multiply(A_STEP, B_TEMPORARY, NEGATE | UNSIGNED_A | UNSIGNED_B);
      7'd63:   next_instruction = write(R_TEMPORARY, K32);
      7'd64:   next_instruction = multiply(A_INVERSE, B_TEMPORARY, CLEAR | UNSIGNED_A);
      7'd65:   next_instruction = write(R_INVERSE, K30);

      // unit vector, Q1.30
      7'd66:   next_instruction = multiply(A_OFFSET_X, B_INVERSE, CLEAR | UNSIGNED_B);
      7'd67:   next_instruction = write(R_OFFSET_X, K30);
      7'd68:   next_instruction = multiply(A_OFFSET_Y, B_INVERSE, CLEAR | UNSIGNED_B);
      7'd69:   next_instruction = write(R_OFFSET_Y, K30);
      7'd70:   next_instruction = multiply(A_OFFSET_Z, B_INVERSE, CLEAR | UNSIGNED_B);
      7'd71:   next_instruction = write(R_OFFSET_Z, K30);

      // range rate, 2^-16 m/s
      7'd72:   next_instruction = multiply(A_OFFSET_X, B_VELOCITY_X, CLEAR);
      7'd73:   next_instruction = multiply(A_OFFSET_Y, B_VELOCITY_Y, 5'd0);
      7'd74:   next_instruction = multiply(A_OFFSET_Z, B_VELOCITY_Z, 5'd0);
      7'd75:   next_instruction = write(R_RANGE_RATE, K30);

      // perpendicular speed squared over range
      7'd76:   next_instruction = multiply(A_VELOCITY_X, B_VELOCITY_X, CLEAR);
      7'd77:   next_instruction = multiply(A_VELOCITY_Y, B_VELOCITY_Y, 5'd0);
      7'd78:   next_instruction = multiply(A_VELOCITY_Z, B_VELOCITY_Z, 5'd0);
      7'd79:   next_instruction = multiply(A_RANGE_RATE, B_RANGE_RATE, NEGATE);
      7'd80:   next_instruction = write(R_TEMPORARY, K31);
      7'd81:   next_instruction = multiply(A_TEMPORARY, B_INVERSE, CLEAR | UNSIGNED_B);
      7'd82:   next_instruction = write(R_TEMPORARY, K30);
      7'd83:   next_instruction = multiply(A_TEMPORARY, B_SCALE, CLEAR | UNSIGNED_B);
      7'd84:   next_instruction = write(R_TEMPORARY, K9);

      // range acceleration, 2^-20 m/s^2
      7'd85:   next_instruction = multiply(A_TEMPORARY, B_2_POWER_26, CLEAR);
      7'd86:   next_instruction = multiply(A_SAT_ACCEL_X, B_OFFSET_X, 5'd0);
      7'd87:   next_instruction = multiply(A_SAT_ACCEL_Y, B_OFFSET_Y, 5'd0);
      7'd88:   next_instruction = multiply(A_SAT_ACCEL_Z, B_OFFSET_Z, 5'd0);
      7'd89:   next_instruction = write(R_STEP, K26);

      // rate word, kept in bits [31:8] of the inverse register
      7'd90:   next_instruction = multiply(A_CARRIER, B_RATE, CLEAR | UNSIGNED_A);
      7'd91:   next_instruction = write(R_TEMPORARY, K32);
      7'd92:   next_instruction = multiply(A_TEMPORARY, B_STEP, CLEAR);
      7'd93:   next_instruction = multiply(A_ONE, B_2_POWER_7, HIGH);
      7'd94:   next_instruction = write(R_INVERSE, K32);

      // frequency word
      7'd95:   next_instruction = multiply(A_CARRIER, B_FREQUENCY, CLEAR | UNSIGNED_A | UNSIGNED_B);
      7'd96:   next_instruction = write(R_TEMPORARY, K32);
      7'd97:   next_instruction = multiply(A_TEMPORARY, B_RANGE_RATE, CLEAR);
      7'd98:   next_instruction = multiply(A_ONE, B_2_POWER_15, 5'd0);
      default: next_instruction = '{OP_FINISH, 5'd0, 5'd0, 5'd0, 4'd0, 4'd0};
    endcase
  end

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic [1:0]  limb;
  logic [4:0]  shift;
  logic [20:0] milliseconds;
  logic [31:0] cycles;
  logic        operand_valid;
  logic        partial_valid;
  logic        compressed_valid;
  logic        addend_valid;
  logic        upper_valid;
  logic        pipeline_empty;
  logic        execute;
  logic        issue;
  logic        normalized;
  logic [63:0] accumulator;

  assign pipeline_empty = !(operand_valid || partial_valid || compressed_valid || addend_valid || upper_valid);
  assign issue          = busy && instruction.operation == OP_MULTIPLY;
  assign execute        = busy && instruction.operation != OP_MULTIPLY && pipeline_empty;
  assign normalized     = accumulator[63:62] != 2'b00 || shift == 5'd31;

  always_comb begin
    next_address = address;
    if (start && !busy) begin
      next_address = 7'd0;
    end
    if (issue && limb == 2'd3) begin
      next_address = address + 7'd1;
    end
    if (execute && (instruction.operation != OP_NORMALIZE || normalized)) begin
      next_address = address + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      address      <= 7'd0;
      instruction  <= '0;
      limb         <= 2'd0;
      shift        <= 5'd0;
      milliseconds <= 21'd0;
      cycles       <= 32'd0;
    end else begin
      done        <= 1'b0;
      address     <= next_address;
      instruction <= next_instruction;

      if (start && !busy) begin
        busy         <= 1'b1;
        limb         <= 2'd0;
        shift        <= 5'd0;
        milliseconds <= gnss_tag[20:0] - epoch_tag[20:0] + 21'd1;
        cycles       <= gnss_cycles;
      end

      if (issue) begin
        limb <= limb + 2'd1;
      end

      if (execute && instruction.operation == OP_NORMALIZE && !normalized) begin
        shift <= shift + 5'd1;
      end

      if (execute && instruction.operation == OP_FINISH) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // =========================================================================
  // Operand select
  // =========================================================================

  logic [31:0] registers [REGISTERS];
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [31:0] scale;

  always_comb begin
    scale        = 32'd0;
    scale[shift] = 1'b1;
  end

  always_comb begin
    case (instruction.source_a)
      A_ONE:            word_a = 32'd1;
      A_MILLISECONDS:   word_a = {milliseconds, 11'd0};
      A_CYCLES:         word_a = cycles;
      A_TEMPORARY:      word_a = registers[R_TEMPORARY];
      A_STEP:           word_a = registers[R_STEP];
      A_OFFSET_X:       word_a = registers[R_OFFSET_X];
      A_OFFSET_Y:       word_a = registers[R_OFFSET_Y];
      A_OFFSET_Z:       word_a = registers[R_OFFSET_Z];
      A_VELOCITY_X:     word_a = registers[R_VELOCITY_X];
      A_VELOCITY_Y:     word_a = registers[R_VELOCITY_Y];
      A_VELOCITY_Z:     word_a = registers[R_VELOCITY_Z];
      A_INVERSE:        word_a = registers[R_INVERSE];
      A_RANGE_RATE:     word_a = registers[R_RANGE_RATE];
      A_CARRIER:        word_a = carrier;
      A_SAT_POSITION_X: word_a = sat_position_x;
      A_SAT_POSITION_Y: word_a = sat_position_y;
      A_SAT_POSITION_Z: word_a = sat_position_z;
      A_SAT_VELOCITY_X: word_a = sat_velocity_x;
      A_SAT_VELOCITY_Y: word_a = sat_velocity_y;
      A_SAT_VELOCITY_Z: word_a = sat_velocity_z;
      A_SAT_ACCEL_X:    word_a = sat_acceleration_x;
      A_SAT_ACCEL_Y:    word_a = sat_acceleration_y;
      A_SAT_ACCEL_Z:    word_a = sat_acceleration_z;
      A_UE_POSITION_X:  word_a = ue_position_x;
      A_UE_POSITION_Y:  word_a = ue_position_y;
      A_UE_POSITION_Z:  word_a = ue_position_z;
      default:          word_a = 32'd0;
    endcase
  end

  // constants: round(2^32/60), round(0.512*2^32), round(2^80/(c*fs)), round(2^100/(c*fs^2)), 3*2^29
  always_comb begin
    case (instruction.source_b)
      B_ONE:          word_b = 32'd1;
      B_STEP:         word_b = registers[R_STEP];
      B_TEMPORARY:    word_b = registers[R_TEMPORARY];
      B_OFFSET_X:     word_b = registers[R_OFFSET_X];
      B_OFFSET_Y:     word_b = registers[R_OFFSET_Y];
      B_OFFSET_Z:     word_b = registers[R_OFFSET_Z];
      B_VELOCITY_X:   word_b = registers[R_VELOCITY_X];
      B_VELOCITY_Y:   word_b = registers[R_VELOCITY_Y];
      B_VELOCITY_Z:   word_b = registers[R_VELOCITY_Z];
      B_INVERSE:      word_b = registers[R_INVERSE];
      B_RANGE_RATE:   word_b = registers[R_RANGE_RATE];
      B_SCALE:        word_b = scale;
      B_CYCLE_TO_MS:  word_b = 32'd71582788;
      B_MS_TO_SECOND: word_b = 32'd2199023256;
      B_FREQUENCY:    word_b = 32'd2100282537;
      B_RATE:         word_b = 32'd1147034303;
      B_THREE_HALVES: word_b = 32'd1610612736;
      B_TWO:          word_b = 32'd2;
      B_MINUS_TWO:    word_b = 32'hFFFF_FFFE;
      B_2_POWER_27:   word_b = 32'd134217728;
      B_2_POWER_26:   word_b = 32'd67108864;
      B_2_POWER_15:   word_b = 32'd32768;
      B_2_POWER_7:    word_b = 32'd128;
      default:        word_b = 32'd0;
    endcase
  end

  // =========================================================================
  // Operand stage: 17-bit limbs
  // =========================================================================

  logic [16:0] operand_a;
  logic [16:0] operand_b;
  logic        operand_negate;
  logic [2:0]  operand_position;
  logic        high_limb_a;
  logic        high_limb_b;

  assign high_limb_a = limb[0];
  assign high_limb_b = limb[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_a        <= 17'd0;
      operand_b        <= 17'd0;
      operand_negate   <= 1'b0;
      operand_position <= 3'd0;
    end else begin
      operand_valid <= issue;
      if (issue) begin
        if (high_limb_a) begin
          operand_a <= {word_a[31] & !instruction.flags.unsigned_a, word_a[31:16]};
        end else begin
          operand_a <= {1'b0, word_a[15:0]};
        end
        if (high_limb_b) begin
          operand_b <= {word_b[31] & !instruction.flags.unsigned_b, word_b[31:16]};
        end else begin
          operand_b <= {1'b0, word_b[15:0]};
        end
        operand_negate   <= instruction.flags.negate;
        operand_position <= {1'b0, instruction.flags.high, 1'b0} + {2'b00, high_limb_a} + {2'b00, high_limb_b};
      end
    end
  end

  // =========================================================================
  // Partial products and first compression, 17 rows to 4
  // =========================================================================

  // Baugh-Wooley rows: the sign-bit products are inverted and the constant
  // 2^17 + 2^33 rides in the empty bits of row 0.
  logic [33:0] rows [17];
  logic [33:0] level1 [12];
  logic [33:0] level2 [8];
  logic [33:0] level3 [6];
  logic [33:0] level4 [4];

  always_comb begin
    for (int j = 0; j < 17; j++) begin
      rows[j] = 34'd0;
      for (int i = 0; i < 17; i++) begin
        rows[j][i + j] = (operand_a[i] & operand_b[j]) ^ ((i == 16) != (j == 16));
      end
    end
    rows[0][17] = 1'b1;
    rows[0][33] = 1'b1;
  end

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2 * g]     = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];

    for (int g = 0; g < 4; g++) begin
      level2[2 * g]     = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = majority(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2 * g]     = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = majority(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      level4[2 * g]     = level3[3 * g] ^ level3[3 * g + 1] ^ level3[3 * g + 2];
      level4[2 * g + 1] = majority(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
  end

  function automatic logic [33:0] majority(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    majority = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [33:0] partial [4];
  logic        partial_negate;
  logic [2:0]  partial_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid    <= 1'b0;
      partial_negate   <= 1'b0;
      partial_position <= 3'd0;
      for (int r = 0; r < 4; r++) begin
        partial[r] <= 34'd0;
      end
    end else begin
      partial_valid    <= operand_valid;
      partial_negate   <= operand_negate;
      partial_position <= operand_position;
      for (int r = 0; r < 4; r++) begin
        partial[r] <= level4[r];
      end
    end
  end

  // =========================================================================
  // Second compression, 4 rows to 2
  // =========================================================================

  logic [33:0] level5 [3];
  logic [33:0] level6 [2];

  always_comb begin
    level5[0] = partial[0] ^ partial[1] ^ partial[2];
    level5[1] = majority(partial[0], partial[1], partial[2]);
    level5[2] = partial[3];
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = majority(level5[0], level5[1], level5[2]);
  end

  logic [33:0] compressed_sum;
  logic [33:0] compressed_carry;
  logic        compressed_negate;
  logic [2:0]  compressed_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compressed_valid    <= 1'b0;
      compressed_sum      <= 34'd0;
      compressed_carry    <= 34'd0;
      compressed_negate   <= 1'b0;
      compressed_position <= 3'd0;
    end else begin
      compressed_valid    <= partial_valid;
      compressed_sum      <= level6[0];
      compressed_carry    <= level6[1];
      compressed_negate   <= partial_negate;
      compressed_position <= partial_position;
    end
  end

  // =========================================================================
  // Final add, alignment and sign of the addend
  // =========================================================================

  logic [33:0] product;
  logic [63:0] aligned;

  assign product = compressed_sum + compressed_carry;

  // products placed at 2^64 fall outside the accumulator and add nothing
  always_comb begin
    case (compressed_position)
      3'd0:    aligned = {{30{product[33]}}, product};
      3'd1:    aligned = {{14{product[33]}}, product, 16'd0};
      3'd2:    aligned = {product[31:0], 32'd0};
      3'd3:    aligned = {product[15:0], 48'd0};
      default: aligned = 64'd0;
    endcase
  end

  logic [63:0] addend;
  logic        addend_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_valid  <= 1'b0;
      addend        <= 64'd0;
      addend_negate <= 1'b0;
    end else begin
      addend_valid  <= compressed_valid;
      addend        <= aligned ^ {64{compressed_negate}};
      addend_negate <= compressed_negate;
    end
  end

  // =========================================================================
  // Accumulator, low half then high half one cycle later
  // =========================================================================

  // Kogge-Stone carries, written out so that synthesis starts from a
  // log-depth adder
  function automatic logic [31:0] prefix_sum(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    propagate         = x ^ y;
    group_generate    = x & y;
    group_propagate   = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int distance = 1; distance < 32; distance *= 2) begin
      for (int i = 31; i >= distance; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
    prefix_sum = propagate ^ {group_generate[30:0], carry_in};
  endfunction

  logic [31:0] lower_total;
  logic        lower_carry_out;
  logic        lower_carry;
  logic [31:0] upper_addend;
  logic        clear;

  assign lower_total     = prefix_sum(accumulator[31:0], addend[31:0], addend_negate);
  assign lower_carry_out = (accumulator[31] & addend[31]) | ((accumulator[31] | addend[31]) & !lower_total[31]);

  // A clearing product is only issued with the pipeline empty, after the
  // write-back of the previous sum, so the accumulator is cleared at issue
  // and the adder needs no clear input.
  assign clear = issue && instruction.flags.clear && limb == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator  <= 64'd0;
      lower_carry  <= 1'b0;
      upper_addend <= 32'd0;
      upper_valid  <= 1'b0;
    end else begin
      upper_valid <= addend_valid;
      if (clear) begin
        accumulator <= 64'd0;
      end else if (execute && instruction.operation == OP_NORMALIZE && !normalized) begin
        accumulator <= {accumulator[61:0], 2'b00};
      end else begin
        if (addend_valid) begin
          accumulator[31:0] <= lower_total;
          lower_carry       <= lower_carry_out;
          upper_addend      <= addend[63:32];
        end
        if (upper_valid) begin
          accumulator[63:32] <= prefix_sum(accumulator[63:32], upper_addend, lower_carry);
        end
      end
    end
  end

  clear_when_empty : assert property (@(posedge clk) !clear || pipeline_empty);

  // =========================================================================
  // Write-back
  // =========================================================================

  logic [31:0] result;
  logic [7:0]  seed;

  always_comb begin
    case (instruction.position)
      K2:      result = accumulator[33:2];
      K9:      result = accumulator[40:9];
      K20:     result = accumulator[51:20];
      K24:     result = accumulator[55:24];
      K26:     result = accumulator[57:26];
      K29:     result = accumulator[60:29];
      K30:     result = accumulator[61:30];
      K31:     result = accumulator[62:31];
      default: result = accumulator[63:32];
    endcase
  end

  // z = 1/(2 sqrt(s)) at the middle of s = [i/16, (i+1)/16)
  always_comb begin
    case (accumulator[63:60])
      4'd5:    seed = 8'd219;
      4'd6:    seed = 8'd201;
      4'd7:    seed = 8'd187;
      4'd8:    seed = 8'd176;
      4'd9:    seed = 8'd166;
      4'd10:   seed = 8'd158;
      4'd11:   seed = 8'd151;
      4'd12:   seed = 8'd145;
      4'd13:   seed = 8'd139;
      4'd14:   seed = 8'd135;
      4'd15:   seed = 8'd130;
      default: seed = 8'd242;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < REGISTERS; r++) begin
        registers[r] <= 32'd0;
      end
    end else if (execute) begin
      if (instruction.operation == OP_WRITE) begin
        registers[instruction.destination] <= result;
      end
      if (instruction.operation == OP_NORMALIZE && normalized) begin
        registers[R_STEP]    <= result;
        registers[R_INVERSE] <= {1'b0, seed, 23'd0};
      end
    end
  end

  // =========================================================================
  // Words
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_frequency <= 48'd0;
      nco_rate      <= 24'd0;
    end else if (execute && instruction.operation == OP_FINISH) begin
      nco_frequency <= accumulator[63:16];
      nco_rate      <= registers[R_INVERSE][31:8];
    end
  end

endmodule
