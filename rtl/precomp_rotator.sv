// ---------------------------------------------------------------------------
// precomp_rotator.sv : second-order NCO and sample rotation
// ---------------------------------------------------------------------------
module precomp_rotator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] sample_in_i,
    input  logic [11:0] sample_in_q,
    input  logic        sample_in_valid,
    input  logic        subframe_strobe,
    input  logic        nco_load_request,
    input  logic [47:0] nco_frequency,
    input  logic [23:0] nco_rate,
    output logic [11:0] sample_out_i,
    output logic [11:0] sample_out_q,
    output logic        sample_out_valid,
    output logic [11:0] rotated_i,
    output logic [11:0] rotated_q,
    output logic        rotated_valid,
    output logic        rotated_first
);

    // The phase is held plus half a table step, so that its top 10 bits are
    // phi rounded to the table resolution. Reset value is that half step.
    localparam logic [23:0] PHASE_HIGH_RESET = 24'h00_2000;

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------
    logic signed [11:0] input_i;
    logic signed [11:0] input_q;
    logic               input_valid;
    logic               input_strobe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_i      <= '0;
            input_q      <= '0;
            input_valid  <= 1'b0;
            input_strobe <= 1'b0;
        end else begin
            input_i      <= sample_in_i;
            input_q      <= sample_in_q;
            input_valid  <= sample_in_valid;
            input_strobe <= subframe_strobe;
        end
    end

    // -----------------------------------------------------------------------
    // Subframe start and NCO load
    // -----------------------------------------------------------------------
    logic subframe_pending;
    logic load_armed;
    logic first_sample;
    logic load_now;

    assign first_sample = input_valid & (input_strobe | subframe_pending);
    assign load_now     = first_sample & load_armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subframe_pending <= 1'b0;
            load_armed       <= 1'b0;
        end else begin
            subframe_pending <= ~input_valid & (subframe_pending | input_strobe);
            load_armed       <= nco_load_request | (load_armed & ~load_now);
        end
    end

    // -----------------------------------------------------------------------
    // NCO, low halves
    // -----------------------------------------------------------------------
    // Phase and frequency are 48-bit accumulators split into 24-bit halves.
    // The high halves add the carries one cycle later, which is when the
    // table address of the next sample is needed, so a sample per cycle keeps
    // the full 48-bit recursion.
    logic [23:0] phase_low;
    logic [23:0] phase_high;
    logic        phase_carry;
    logic [23:0] frequency_low;
    logic [23:0] frequency_high;
    logic        frequency_carry;
    logic [23:0] rate;
    logic [23:0] step_frequency_low;
    logic [23:0] step_rate;
    logic        high_update;
    logic        high_load;
    logic        rate_negative;

    assign step_frequency_low = load_now ? nco_frequency[23:0] : frequency_low;
    assign step_rate          = load_now ? nco_rate : rate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_low       <= '0;
            phase_carry     <= 1'b0;
            frequency_low   <= '0;
            frequency_carry <= 1'b0;
            rate            <= '0;
            rate_negative   <= 1'b0;
        end else if (input_valid) begin
            {phase_carry, phase_low}         <= {1'b0, phase_low} + {1'b0, step_frequency_low};
            {frequency_carry, frequency_low} <= {1'b0, step_frequency_low} + {1'b0, step_rate};
            rate                             <= step_rate;
            rate_negative                    <= step_rate[23];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_update <= 1'b0;
            high_load   <= 1'b0;
        end else begin
            high_update <= input_valid;
            high_load   <= load_now;
        end
    end

    // -----------------------------------------------------------------------
    // NCO, high halves
    // -----------------------------------------------------------------------
    logic [23:0] step_frequency_high;

    assign step_frequency_high = high_load ? nco_frequency[47:24] : frequency_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_high     <= PHASE_HIGH_RESET;
            frequency_high <= '0;
        end else if (high_update) begin
            phase_high     <= phase_high + step_frequency_high + 24'(phase_carry);
            frequency_high <= step_frequency_high + {24{rate_negative}} + 24'(frequency_carry);
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: table lookup
    // -----------------------------------------------------------------------
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [11:0] stage1_i;
    logic signed [11:0] stage1_q;
    logic signed [11:0] stage2_i;
    logic signed [11:0] stage2_q;

    sine_cosine_table table_lookup (
        .clk    (clk),
        .phase  (phase_high[23:14]),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_i <= '0;
            stage1_q <= '0;
            stage2_i <= '0;
            stage2_q <= '0;
        end else begin
            stage1_i <= input_i;
            stage1_q <= input_q;
            stage2_i <= stage1_i;
            stage2_q <= stage1_q;
        end
    end

    // -----------------------------------------------------------------------
    // Stages 3 to 5: complex multiply, rounded half up to 13 bits
    // -----------------------------------------------------------------------
    logic signed [12:0] rounded_i;
    logic signed [12:0] rounded_q;

    complex_multiplier rotation (
        .clk       (clk),
        .rst_n     (rst_n),
        .sample_i  (stage2_i),
        .sample_q  (stage2_q),
        .cosine    (cosine),
        .sine      (sine),
        .product_i (rounded_i),
        .product_q (rounded_q)
    );

    // -----------------------------------------------------------------------
    // Stage 6: saturate to 12 bits, output register
    // -----------------------------------------------------------------------
    logic [11:0] saturated_i;
    logic [11:0] saturated_q;

    assign saturated_i = (rounded_i[12] == rounded_i[11]) ? rounded_i[11:0] : {rounded_i[12], {11{rounded_i[11]}}};
    assign saturated_q = (rounded_q[12] == rounded_q[11]) ? rounded_q[11:0] : {rounded_q[12], {11{rounded_q[11]}}};

    logic [5:1] valid_pipe;
    logic [5:1] first_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            first_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[4:1], input_valid};
            first_pipe <= {first_pipe[4:1], first_sample};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_out_i     <= '0;
            sample_out_q     <= '0;
            sample_out_valid <= 1'b0;
            rotated_first    <= 1'b0;
        end else begin
            sample_out_valid <= valid_pipe[5];
            rotated_first    <= first_pipe[5];
            if (valid_pipe[5]) begin
                sample_out_i <= saturated_i;
                sample_out_q <= saturated_q;
            end
        end
    end

    // Extractor copy shares the output register
    assign rotated_i     = sample_out_i;
    assign rotated_q     = sample_out_q;
    assign rotated_valid = sample_out_valid;

endmodule
