// ---------------------------------------------------------------------------
// ntn_sync_engine.sv : NTN Doppler pre-compensation and NSSS search top
// ---------------------------------------------------------------------------
module ntn_sync_engine #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    // hresetn also feeds the clk-side synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  logic        hresetn,
    /* verilator lint_on SYNCASYNCNET */

    input  logic [11:0] sample_in_i,
    input  logic [11:0] sample_in_q,
    input  logic        sample_in_valid,
    output logic [11:0] sample_out_i,
    output logic [11:0] sample_out_q,
    output logic        sample_out_valid,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,

    output logic        result_valid,
    output logic [31:0] result_data,
    input  logic        result_ready,

    input  logic        timer_frame_strobe,
    input  logic        timer_subframe_strobe,
    input  logic        gnss_epoch_strobe,
    input  logic [23:0] gnss_time_tag,

    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // read by the scan chains once they are stitched
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int BANKS = 8;

    assign scan_out = 8'd0;

    // =======================================================================
    // Reset and clock gates
    // =======================================================================
    // reset_n also feeds the hclk-side synchronizer
    /* verilator lint_off SYNCASYNCNET */
    logic reset_n;
    /* verilator lint_on SYNCASYNCNET */

    reset_sync clk_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reset_n)
    );

    logic             lane_clock_enable;
    logic             ramp_clock_enable;
    logic [BANKS-1:0] bank_clock_enable;
    logic             predictor_clock_enable;
    logic             extractor_clock_enable;
    logic [LANES-1:0] lane_clock;
    logic [BANKS-1:0] bank_clock;
    logic             ramp_clock;
    logic             predictor_clock;
    logic             extractor_clock;

    clock_gate ramp_gate (
        .clk       (clk),
        .enable    (ramp_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (ramp_clock)
    );

    clock_gate predictor_gate (
        .clk       (clk),
        .enable    (predictor_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (predictor_clock)
    );

    clock_gate extractor_gate (
        .clk       (clk),
        .enable    (extractor_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (extractor_clock)
    );

    // =======================================================================
    // Register port
    // =======================================================================
    logic              command_toggle;
    logic              command_start;
    logic              command_stop;
    logic              command_ack_toggle;
    logic              continuous;
    logic [14:0][31:0] staged;
    logic              commit_toggle;
    logic              commit_ack_toggle;
    logic              config_valid;
    logic              time_valid;
    logic              running;
    logic              searching;
    logic              report_toggle;
    logic [4:0]        report_flags;
    logic [2:0]        report_capture;
    logic [15:0]       report_cycles;
    logic [8:0]        report_peak_cell;
    logic [2:0]        report_peak_offset;
    logic              report_peak_ramp;
    logic [31:0]       report_peak_metric;
    logic [47:0]       report_nco_frequency;
    logic [23:0]       report_nco_rate;
    logic [23:0]       report_gnss_tag;
    logic              report_ack_toggle;

    ahb_regs #(
        .LANES (LANES)
    ) registers (
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .hsel                 (hsel),
        .haddr                (haddr),
        .htrans               (htrans),
        .hwrite               (hwrite),
        .hsize                (hsize),
        .hwdata               (hwdata),
        .hready               (hready),
        .hrdata               (hrdata),
        .hreadyout            (hreadyout),
        .hresp                (hresp),
        .irq                  (irq),
        .clk_reset_n          (reset_n),
        .config_valid         (config_valid),
        .time_valid           (time_valid),
        .running              (running),
        .searching            (searching),
        .command_toggle       (command_toggle),
        .command_start        (command_start),
        .command_stop         (command_stop),
        .command_ack_toggle   (command_ack_toggle),
        .continuous           (continuous),
        .staged               (staged),
        .commit_toggle        (commit_toggle),
        .commit_ack_toggle    (commit_ack_toggle),
        .report_toggle        (report_toggle),
        .report_flags         (report_flags),
        .report_capture       (report_capture),
        .report_cycles        (report_cycles),
        .report_peak_cell     (report_peak_cell),
        .report_peak_offset   (report_peak_offset),
        .report_peak_ramp     (report_peak_ramp),
        .report_peak_metric   (report_peak_metric),
        .report_nco_frequency (report_nco_frequency),
        .report_nco_rate      (report_nco_rate),
        .report_gnss_tag      (report_gnss_tag),
        .report_ack_toggle    (report_ack_toggle)
    );

    // =======================================================================
    // Time base and sequencer
    // =======================================================================
    logic [23:0] epoch_tag;
    logic [31:0] cycles_since_epoch;
    logic        epoch_update;

    gnss_timebase timebase (
        .clk                (clk),
        .rst_n              (reset_n),
        .gnss_epoch_strobe  (gnss_epoch_strobe),
        .gnss_time_tag      (gnss_time_tag),
        .epoch_tag          (epoch_tag),
        .cycles_since_epoch (cycles_since_epoch),
        .epoch_update       (epoch_update),
        .time_valid         (time_valid)
    );

    logic              predictor_start;
    logic              predictor_busy;
    logic              predictor_done;
    logic [47:0]       nco_frequency;
    logic [23:0]       nco_rate;
    logic              nco_load_request;
    logic [14:0][31:0] configuration;
    logic              capture_enable;
    logic              extract_done;
    logic              extract_busy;
    logic              write_select;
    logic              search_start;
    logic [2:0]        capture_index;
    logic              search_done;
    logic              pipeline_busy;
    logic              sweep_start;
    logic              sweep_busy;
    logic              peak_valid;
    logic [8:0]        peak_cell;
    logic [2:0]        peak_offset;
    logic              peak_ramp;
    logic [31:0]       peak_metric;
    logic              completion_push;
    logic [2:0]        completion_capture;
    logic [15:0]       completion_cycles;
    logic              peak_push;
    logic [8:0]        peak_push_cell;
    logic [2:0]        peak_push_offset;
    logic              peak_push_ramp;
    logic [31:0]       peak_push_metric;
    logic              overflow_event;

    capture_sequencer sequencer (
        .clk                    (clk),
        .rst_n                  (reset_n),
        .timer_frame_strobe     (timer_frame_strobe),
        .timer_subframe_strobe  (timer_subframe_strobe),
        .sample_in_valid        (sample_in_valid),
        .time_valid             (time_valid),
        .epoch_update           (epoch_update),
        .epoch_tag              (epoch_tag),
        .predictor_start        (predictor_start),
        .predictor_busy         (predictor_busy),
        .predictor_done         (predictor_done),
        .nco_frequency          (nco_frequency),
        .nco_rate               (nco_rate),
        .nco_load_request       (nco_load_request),
        .configuration          (configuration),
        .capture_enable         (capture_enable),
        .extract_done           (extract_done),
        .extract_busy           (extract_busy),
        .write_select           (write_select),
        .search_start           (search_start),
        .capture_index          (capture_index),
        .search_done            (search_done),
        .pipeline_busy          (pipeline_busy),
        .sweep_start            (sweep_start),
        .sweep_busy             (sweep_busy),
        .peak_valid             (peak_valid),
        .peak_cell              (peak_cell),
        .peak_offset            (peak_offset),
        .peak_ramp              (peak_ramp),
        .peak_metric            (peak_metric),
        .completion_push        (completion_push),
        .completion_capture     (completion_capture),
        .completion_cycles      (completion_cycles),
        .peak_push              (peak_push),
        .peak_push_cell         (peak_push_cell),
        .peak_push_offset       (peak_push_offset),
        .peak_push_ramp         (peak_push_ramp),
        .peak_push_metric       (peak_push_metric),
        .overflow_event         (overflow_event),
        .lane_clock_enable      (lane_clock_enable),
        .ramp_clock_enable      (ramp_clock_enable),
        .bank_clock_enable      (bank_clock_enable),
        .predictor_clock_enable (predictor_clock_enable),
        .extractor_clock_enable (extractor_clock_enable),
        .hresetn                (hresetn),
        .continuous             (continuous),
        .command_toggle         (command_toggle),
        .command_start          (command_start),
        .command_stop           (command_stop),
        .command_ack_toggle     (command_ack_toggle),
        .staged                 (staged),
        .commit_toggle          (commit_toggle),
        .commit_ack_toggle      (commit_ack_toggle),
        .config_valid           (config_valid),
        .running                (running),
        .searching              (searching),
        .report_toggle          (report_toggle),
        .report_flags           (report_flags),
        .report_capture         (report_capture),
        .report_cycles          (report_cycles),
        .report_peak_cell       (report_peak_cell),
        .report_peak_offset     (report_peak_offset),
        .report_peak_ramp       (report_peak_ramp),
        .report_peak_metric     (report_peak_metric),
        .report_nco_frequency   (report_nco_frequency),
        .report_nco_rate        (report_nco_rate),
        .report_gnss_tag        (report_gnss_tag),
        .report_ack_toggle      (report_ack_toggle)
    );

    result_port results (
        .clk                (clk),
        .rst_n              (reset_n),
        .completion_push    (completion_push),
        .completion_capture (completion_capture),
        .completion_cycles  (completion_cycles),
        .peak_push          (peak_push),
        .peak_cell          (peak_push_cell),
        .peak_offset        (peak_push_offset),
        .peak_ramp          (peak_push_ramp),
        .peak_metric        (peak_push_metric),
        .result_valid       (result_valid),
        .result_data        (result_data),
        .result_ready       (result_ready),
        .overflow_event     (overflow_event)
    );

    // =======================================================================
    // Doppler predictor
    // =======================================================================
    doppler_predictor predictor (
        .clk                (predictor_clock),
        .rst_n              (reset_n),
        .start              (predictor_start),
        .sat_position_x     (configuration[0]),
        .sat_position_y     (configuration[1]),
        .sat_position_z     (configuration[2]),
        .sat_velocity_x     (configuration[3]),
        .sat_velocity_y     (configuration[4]),
        .sat_velocity_z     (configuration[5]),
        .sat_acceleration_x (configuration[6]),
        .sat_acceleration_y (configuration[7]),
        .sat_acceleration_z (configuration[8]),
        .epoch_tag          (configuration[9][23:0]),
        .ue_position_x      (configuration[10]),
        .ue_position_y      (configuration[11]),
        .ue_position_z      (configuration[12]),
        .carrier            (configuration[13]),
        .gnss_tag           (epoch_tag),
        .gnss_cycles        (cycles_since_epoch),
        .done               (predictor_done),
        .busy               (predictor_busy),
        .nco_frequency      (nco_frequency),
        .nco_rate           (nco_rate)
    );

    // =======================================================================
    // Sample path
    // =======================================================================
    logic [11:0] rotated_i;
    logic [11:0] rotated_q;
    logic        rotated_valid;
    logic        rotated_first;

    precomp_rotator rotator (
        .clk              (clk),
        .rst_n            (reset_n),
        .sample_in_i      (sample_in_i),
        .sample_in_q      (sample_in_q),
        .sample_in_valid  (sample_in_valid),
        .subframe_strobe  (timer_subframe_strobe),
        .nco_load_request (nco_load_request),
        .nco_frequency    (nco_frequency),
        .nco_rate         (nco_rate),
        .sample_out_i     (sample_out_i),
        .sample_out_q     (sample_out_q),
        .sample_out_valid (sample_out_valid),
        .rotated_i        (rotated_i),
        .rotated_q        (rotated_q),
        .rotated_valid    (rotated_valid),
        .rotated_first    (rotated_first)
    );

    logic        re_write_enable;
    logic [7:0]  re_write_address;
    logic [31:0] re_write_data;

    subcarrier_extractor extractor (
        .clk              (extractor_clock),
        .rst_n            (reset_n),
        .rotated_i        (rotated_i),
        .rotated_q        (rotated_q),
        .rotated_valid    (rotated_valid),
        .rotated_first    (rotated_first),
        .capture_enable   (capture_enable),
        .re_write_enable  (re_write_enable),
        .re_write_address (re_write_address),
        .re_write_data    (re_write_data),
        .extract_done     (extract_done),
        .extract_busy     (extract_busy)
    );

    logic        re_read_enable;
    logic [7:0]  re_read_address;
    logic [31:0] re_read_data;

    re_buffer buffer (
        .clk              (clk),
        .rst_n            (reset_n),
        .write_select     (write_select),
        .re_write_enable  (re_write_enable),
        .re_write_address (re_write_address),
        .re_write_data    (re_write_data),
        .read_enable      (re_read_enable),
        .read_address     (re_read_address),
        .read_data        (re_read_data)
    );

    // =======================================================================
    // Search
    // =======================================================================
    logic               broadcast_first;
    logic               broadcast_last;
    logic        [6:0]  broadcast_index;
    logic        [6:0]  broadcast_base_root;
    logic        [1:0]  broadcast_base_row;
    logic signed [10:0] broadcast_i;
    logic signed [10:0] broadcast_q;
    logic signed [11:0] broadcast_sum;
    logic               drain_shift;
    logic               correlation_valid;
    logic        [8:0]  correlation_cell;
    logic        [1:0]  correlation_shift;

    /* verilator lint_off UNUSEDSIGNAL */
    // status only, the sequencer keeps its own search flags
    logic               search_busy;
    /* verilator lint_on UNUSEDSIGNAL */

    search_controller #(
        .LANES (LANES)
    ) controller (
        .clk                 (clk),
        .rst_n               (reset_n),
        .search_start        (search_start),
        .read_enable         (re_read_enable),
        .read_address        (re_read_address),
        .read_data           (re_read_data),
        .broadcast_first     (broadcast_first),
        .broadcast_last      (broadcast_last),
        .broadcast_index     (broadcast_index),
        .broadcast_base_root (broadcast_base_root),
        .broadcast_base_row  (broadcast_base_row),
        .broadcast_i         (broadcast_i),
        .broadcast_q         (broadcast_q),
        .broadcast_sum       (broadcast_sum),
        .drain_shift         (drain_shift),
        .correlation_valid   (correlation_valid),
        .correlation_cell    (correlation_cell),
        .correlation_shift   (correlation_shift),
        .pipeline_busy       (pipeline_busy),
        .search_done         (search_done),
        .search_busy         (search_busy)
    );

    // lane chain, the last lane takes zeros
    logic signed [LANES:0][15:0] chain_i;
    logic signed [LANES:0][15:0] chain_q;

    assign chain_i[LANES] = '0;
    assign chain_q[LANES] = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        clock_gate lane_gate (
            .clk       (clk),
            .enable    (lane_clock_enable),
            .scan_en   (scan_en),
            .gated_clk (lane_clock[lane])
        );

        correlator_lane #(
            .LANE_INDEX (lane)
        ) correlator (
            .clk                 (lane_clock[lane]),
            .rst_n               (reset_n),
            .broadcast_first     (broadcast_first),
            .broadcast_last      (broadcast_last),
            .broadcast_index     (broadcast_index),
            .broadcast_base_root (broadcast_base_root),
            .broadcast_base_row  (broadcast_base_row),
            .broadcast_i         (broadcast_i),
            .broadcast_q         (broadcast_q),
            .broadcast_sum       (broadcast_sum),
            .drain_shift         (drain_shift),
            .chain_in_i          (chain_i[lane + 1]),
            .chain_in_q          (chain_q[lane + 1]),
            .chain_out_i         (chain_i[lane]),
            .chain_out_q         (chain_q[lane])
        );
    end

    // =======================================================================
    // Ramp rotator, crossbar and banks
    // =======================================================================
    logic               update_valid;
    logic        [2:0]  update_bank;
    logic        [8:0]  update_address;
    logic               update_ramp;
    logic signed [15:0] update_i;
    logic signed [15:0] update_q;
    logic               update_first;
    logic               ramp_busy;

    ramp_rotator ramp (
        .clk               (ramp_clock),
        .rst_n             (reset_n),
        .correlation_valid (correlation_valid),
        .correlation_i     (chain_i[0]),
        .correlation_q     (chain_q[0]),
        .correlation_cell  (correlation_cell),
        .correlation_shift (correlation_shift),
        .capture_index     (capture_index),
        .ramp_rate0        (configuration[14][15:0]),
        .ramp_rate1        (configuration[14][31:16]),
        .update_valid      (update_valid),
        .update_bank       (update_bank),
        .update_address    (update_address),
        .update_ramp       (update_ramp),
        .update_i          (update_i),
        .update_q          (update_q),
        .update_first      (update_first),
        .busy              (ramp_busy)
    );

    logic [BANKS-1:0]        bank_valid;
    logic [BANKS-1:0][8:0]   bank_address;
    logic [BANKS-1:0]        bank_ramp;
    logic [BANKS-1:0][15:0]  bank_i;
    logic [BANKS-1:0][15:0]  bank_q;
    logic [BANKS-1:0]        bank_first;
    logic                    crossbar_busy;

    bank_crossbar crossbar (
        .clk            (ramp_clock),
        .rst_n          (reset_n),
        .update_valid   (update_valid),
        .update_bank    (update_bank),
        .update_address (update_address),
        .update_ramp    (update_ramp),
        .update_i       (update_i),
        .update_q       (update_q),
        .update_first   (update_first),
        .bank_valid     (bank_valid),
        .bank_address   (bank_address),
        .bank_ramp      (bank_ramp),
        .bank_i         (bank_i),
        .bank_q         (bank_q),
        .bank_first     (bank_first),
        .busy           (crossbar_busy)
    );

    logic [BANKS-1:0]       sweep_read;
    logic [8:0]             sweep_address;
    logic [BANKS-1:0][63:0] bank_sweep_data;
    logic [BANKS-1:0]       bank_sweep_valid;
    logic [BANKS-1:0]       bank_busy;

    for (genvar bank = 0; bank < BANKS; bank++) begin : banks
        clock_gate bank_gate (
            .clk       (clk),
            .enable    (bank_clock_enable[bank]),
            .scan_en   (scan_en),
            .gated_clk (bank_clock[bank])
        );

        accumulator_bank accumulator (
            .clk              (bank_clock[bank]),
            .rst_n            (reset_n),
            .update_valid     (bank_valid[bank]),
            .update_address   (bank_address[bank]),
            .update_ramp      (bank_ramp[bank]),
            .update_i         (bank_i[bank]),
            .update_q         (bank_q[bank]),
            .update_first     (bank_first[bank]),
            .sweep_read       (sweep_read[bank]),
            .sweep_address    (sweep_address),
            .sweep_data       (bank_sweep_data[bank]),
            .sweep_data_valid (bank_sweep_valid[bank]),
            .busy             (bank_busy[bank])
        );

        // an update must never reach a bank whose clock is off
        bank_clock_on : assert property (@(posedge clk) disable iff (!reset_n)
            !((bank_valid[bank] || sweep_read[bank]) && !bank_clock_enable[bank]));
    end

    assign pipeline_busy = ramp_busy | crossbar_busy | (|bank_busy);

    peak_tracker peak (
        .clk              (clk),
        .rst_n            (reset_n),
        .sweep_start      (sweep_start),
        .sweep_read       (sweep_read),
        .sweep_address    (sweep_address),
        .bank_sweep_data  (bank_sweep_data),
        .bank_sweep_valid (bank_sweep_valid),
        .peak_valid       (peak_valid),
        .peak_cell        (peak_cell),
        .peak_offset      (peak_offset),
        .peak_ramp        (peak_ramp),
        .peak_metric      (peak_metric),
        .sweep_busy       (sweep_busy)
    );

endmodule
