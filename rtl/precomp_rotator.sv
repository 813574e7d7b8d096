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

    // Reset value of the phase is half a table step, so that truncating it to
    // the table address rounds phi to the nearest of 1024 steps.
    localparam logic [47:0] PHASE_RESET = 48'h0020_0000_0000;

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
    // NCO
    // -----------------------------------------------------------------------
    logic [47:0] phase;
    logic [47:0] frequency;
    logic [23:0] rate;
    logic [47:0] step_frequency;
    logic [23:0] step_rate;

    assign step_frequency = load_now ? nco_frequency : frequency;
    assign step_rate      = load_now ? nco_rate : rate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= PHASE_RESET;
            frequency <= '0;
            rate      <= '0;
        end else if (input_valid) begin
            phase     <= phase + step_frequency;
            frequency <= step_frequency + {{24{step_rate[23]}}, step_rate};
            rate      <= step_rate;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1: table lookup
    // -----------------------------------------------------------------------
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [11:0] stage1_i;
    logic signed [11:0] stage1_q;

    sine_cosine_table table_lookup (
        .clk    (clk),
        .phase  (phase[47:38]),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_i <= '0;
            stage1_q <= '0;
        end else begin
            stage1_i <= input_i;
            stage1_q <= input_q;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: partial products, table value split at bit 6
    // -----------------------------------------------------------------------
    logic signed [5:0]  cosine_high;
    logic signed [6:0]  cosine_low;
    logic signed [5:0]  sine_high;
    logic signed [6:0]  sine_low;
    logic signed [17:0] partial_ic_high;
    logic signed [17:0] partial_ic_low;
    logic signed [17:0] partial_qs_high;
    logic signed [17:0] partial_qs_low;
    logic signed [17:0] partial_is_high;
    logic signed [17:0] partial_is_low;
    logic signed [17:0] partial_qc_high;
    logic signed [17:0] partial_qc_low;

    assign cosine_high = cosine[11:6];
    assign cosine_low  = {1'b0, cosine[5:0]};
    assign sine_high   = sine[11:6];
    assign sine_low    = {1'b0, sine[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_ic_high <= '0;
            partial_ic_low  <= '0;
            partial_qs_high <= '0;
            partial_qs_low  <= '0;
            partial_is_high <= '0;
            partial_is_low  <= '0;
            partial_qc_high <= '0;
            partial_qc_low  <= '0;
        end else begin
            partial_ic_high <= 18'(stage1_i * cosine_high);
            partial_ic_low  <= 18'(stage1_i * cosine_low);
            partial_qs_high <= 18'(stage1_q * sine_high);
            partial_qs_low  <= 18'(stage1_q * sine_low);
            partial_is_high <= 18'(stage1_i * sine_high);
            partial_is_low  <= 18'(stage1_i * sine_low);
            partial_qc_high <= 18'(stage1_q * cosine_high);
            partial_qc_low  <= 18'(stage1_q * cosine_low);
        end
    end

    // -----------------------------------------------------------------------
    // Stage 3: full products
    // -----------------------------------------------------------------------
    logic signed [22:0] product_ic;
    logic signed [22:0] product_qs;
    logic signed [22:0] product_is;
    logic signed [22:0] product_qc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic <= '0;
            product_qs <= '0;
            product_is <= '0;
            product_qc <= '0;
        end else begin
            product_ic <= 23'(partial_ic_high * 64 + partial_ic_low);
            product_qs <= 23'(partial_qs_high * 64 + partial_qs_low);
            product_is <= 23'(partial_is_high * 64 + partial_is_low);
            product_qc <= 23'(partial_qc_high * 64 + partial_qc_low);
        end
    end

    // -----------------------------------------------------------------------
    // Stage 4: complex sum
    // -----------------------------------------------------------------------
    // Only bits 23:10 leave this stage, the rest feeds the rounding carry.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [23:0] sum_i;
    logic signed [23:0] sum_q;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= 24'(product_ic - product_qs);
            sum_q <= 24'(product_is + product_qc);
        end
    end

    // -----------------------------------------------------------------------
    // Stage 5: round half up to 13 bits
    // -----------------------------------------------------------------------
    logic signed [12:0] rounded_i;
    logic signed [12:0] rounded_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_i <= '0;
            rounded_q <= '0;
        end else begin
            rounded_i <= sum_i[23:11] + 13'(sum_i[10]);
            rounded_q <= sum_q[23:11] + 13'(sum_q[10]);
        end
    end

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
