// Engine and datapath, grouped as one unit of the floorplan

module ircr_resolver #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         clk_lanes,
    input  wire         clk_rotator,
    input  wire         core_reset,

    input  wire         run,
    input  wire         release_request,
    input  wire [31:0]  threshold,
    input  wire [15:0]  base,
    input  wire [15:0]  step,
    input  wire [2:0]   window,
    input  wire [17:0]  recip,

    output wire         busy,
    output wire         valid,
    output wire         bist_active,
    output wire         preamble_lost,
    output wire         core_reset_mark,
    output wire         run_clear,
    output wire [2:0]   result_count,
    output wire [1:0]   result_buffer,
    output wire [19:0]  cycles,
    output wire [23:0]  delays,
    output wire [127:0] magnitudes,

    input  wire         capture_full_ready,
    input  wire [1:0]   capture_full_index,
    input  wire         capture_idle,
    input  wire         capture_clock_request,
    input  wire         capture_ram_clock_request,
    output wire         capture_hold,
    output wire         capture_free_all,
    output wire         capture_take,
    output wire         capture_release,
    output wire [1:0]   capture_release_index,

    input  wire         preamble_write_pending,
    input  wire         preamble_write_held,
    input  wire         preamble_written,
    input  wire         window_idle,
    input  wire         window_preamble_clock_request,
    input  wire         window_estimate_clock_request,

    output wire         enable_capture,
    output wire         enable_lanes,
    output wire         enable_rotator,
    output wire         enable_capture_ram,
    output wire         enable_residual_ram,
    output wire         enable_estimate_ram,
    output wire         enable_preamble_ram,
    output wire         enable_bist,

    input  wire         bist_request,
    input  wire         bist_running,
    input  wire         tap_reset,
    output wire         bist_select,
    output wire         bist_grant,

    output wire [3:0]   cap_men,
    output wire [8:0]   cap_addr,
    input  wire [127:0] cap_dout,
    output wire         res_a_men,
    output wire [8:0]   res_a_addr,
    input  wire [31:0]  res_a_dout,
    output wire         res_b_men,
    output wire [8:0]   res_b_addr,
    output wire [31:0]  res_b_din,
    output wire         pre_men,
    output wire [5:0]   pre_addr,
    input  wire [63:0]  pre_dout,
    output wire [3:0]   est_men,
    output wire         est_wen,
    output wire [7:0]   est_addr,
    output wire [31:0]  est_din,
    input  wire [127:0] est_dout
);

    wire        pass_start;
    wire [1:0]  pass_kind;
    wire        pass_first;
    wire [1:0]  pass_buffer;
    wire [4:0]  pass_index;
    wire [1:0]  pass_modem;
    wire        peak_clear;
    wire [15:0] cfg_base;
    wire [15:0] cfg_step;
    wire [2:0]  cfg_window;
    wire [17:0] cfg_recip;
    wire [5:0]  est_hyp;
    wire        issue_done;
    wire        pass_done;
    wire [5:0]  peak_hyp;
    wire [31:0] peak_mag;

    // The resolving buffer is the one the passes read
    assign capture_release_index = pass_buffer;

    ircr_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk                           (clk),
        .core_reset                    (core_reset),
        .run                           (run),
        .release_request               (release_request),
        .threshold                     (threshold),
        .base                          (base),
        .step                          (step),
        .window                        (window),
        .recip                         (recip),
        .busy                          (busy),
        .valid                         (valid),
        .bist_active                   (bist_active),
        .preamble_lost                 (preamble_lost),
        .core_reset_mark               (core_reset_mark),
        .run_clear                     (run_clear),
        .result_count                  (result_count),
        .result_buffer                 (result_buffer),
        .cycles                        (cycles),
        .delays                        (delays),
        .magnitudes                    (magnitudes),
        .capture_full_ready            (capture_full_ready),
        .capture_full_index            (capture_full_index),
        .capture_idle                  (capture_idle),
        .capture_clock_request         (capture_clock_request),
        .capture_ram_clock_request     (capture_ram_clock_request),
        .capture_hold                  (capture_hold),
        .capture_free_all              (capture_free_all),
        .capture_take                  (capture_take),
        .capture_release               (capture_release),
        .preamble_write_pending        (preamble_write_pending),
        .preamble_write_held           (preamble_write_held),
        .preamble_written              (preamble_written),
        .window_idle                   (window_idle),
        .window_preamble_clock_request (window_preamble_clock_request),
        .window_estimate_clock_request (window_estimate_clock_request),
        .pass_start                    (pass_start),
        .pass_kind                     (pass_kind),
        .pass_first                    (pass_first),
        .pass_buffer                   (pass_buffer),
        .pass_index                    (pass_index),
        .pass_modem                    (pass_modem),
        .peak_clear                    (peak_clear),
        .cfg_base                      (cfg_base),
        .cfg_step                      (cfg_step),
        .cfg_window                    (cfg_window),
        .cfg_recip                     (cfg_recip),
        .est_hyp                       (est_hyp),
        .issue_done                    (issue_done),
        .pass_done                     (pass_done),
        .peak_hyp                      (peak_hyp),
        .peak_mag                      (peak_mag),
        .enable_capture                (enable_capture),
        .enable_lanes                  (enable_lanes),
        .enable_rotator                (enable_rotator),
        .enable_capture_ram            (enable_capture_ram),
        .enable_residual_ram           (enable_residual_ram),
        .enable_estimate_ram           (enable_estimate_ram),
        .enable_preamble_ram           (enable_preamble_ram),
        .enable_bist                   (enable_bist),
        .bist_request                  (bist_request),
        .bist_running                  (bist_running),
        .tap_reset                     (tap_reset),
        .bist_select                   (bist_select),
        .bist_grant                    (bist_grant)
    );

    ircr_datapath #(
        .LANES (LANES)
    ) u_datapath (
        .clk         (clk),
        .clk_lanes   (clk_lanes),
        .clk_rotator (clk_rotator),
        .core_reset  (core_reset),
        .pass_start  (pass_start),
        .pass_kind   (pass_kind),
        .pass_first  (pass_first),
        .pass_buffer (pass_buffer),
        .pass_index  (pass_index),
        .pass_modem  (pass_modem),
        .peak_clear  (peak_clear),
        .cfg_base    (cfg_base),
        .cfg_step    (cfg_step),
        .cfg_window  (cfg_window),
        .cfg_recip   (cfg_recip),
        .est_hyp     (est_hyp),
        .issue_done  (issue_done),
        .pass_done   (pass_done),
        .peak_hyp    (peak_hyp),
        .peak_mag    (peak_mag),
        .cap_men     (cap_men),
        .cap_addr    (cap_addr),
        .cap_dout    (cap_dout),
        .res_a_men   (res_a_men),
        .res_a_addr  (res_a_addr),
        .res_a_dout  (res_a_dout),
        .res_b_men   (res_b_men),
        .res_b_addr  (res_b_addr),
        .res_b_din   (res_b_din),
        .pre_men     (pre_men),
        .pre_addr    (pre_addr),
        .pre_dout    (pre_dout),
        .est_men     (est_men),
        .est_wen     (est_wen),
        .est_addr    (est_addr),
        .est_din     (est_din),
        .est_dout    (est_dout)
    );

endmodule
