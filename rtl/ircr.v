// Haddock-IRCR initial-ranging collision resolver
//
// Capture, resolver, register windows and register bus around the ten SRAM
// macros, with the root clock gates, the reset synchronizers, the TAP and the
// memory BIST. Every macro input comes from a register, through at most one
// 2:1 mux, and BIST select switches every macro to its collar.

module ircr #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        aclk,
    input  wire        aresetn,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    input  wire [12:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [12:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire        irq,

    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        trst_n,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam [31:0] WHOLE_WORD = 32'hFFFF_FFFF;

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Resets
    wire core_reset;
    wire bus_reset;

    ircr_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    ircr_reset_sync u_bus_reset_sync (
        .clk        (aclk),
        .reset_n_in (aresetn),
        .test_mode  (test_mode),
        .reset_out  (bus_reset)
    );

    // Root clock gates
    wire enable_capture;
    wire enable_lanes;
    wire enable_rotator;
    wire enable_capture_ram;
    wire enable_residual_ram;
    wire enable_estimate_ram;
    wire enable_preamble_ram;
    wire enable_bist;
    wire clk_capture;
    wire clk_lanes;
    wire clk_rotator;
    wire clk_capture_ram;
    wire clk_residual_ram;
    wire clk_estimate_ram;
    wire clk_preamble_ram;
    wire clk_bist;

    ircr_clock_gate u_cg_capture (
        .clk       (clk),
        .enable    (enable_capture),
        .test_mode (test_mode),
        .gated_clk (clk_capture)
    );

    ircr_clock_gate u_cg_lanes (
        .clk       (clk),
        .enable    (enable_lanes),
        .test_mode (test_mode),
        .gated_clk (clk_lanes)
    );

    ircr_clock_gate u_cg_rotator (
        .clk       (clk),
        .enable    (enable_rotator),
        .test_mode (test_mode),
        .gated_clk (clk_rotator)
    );

    ircr_clock_gate u_cg_capture_ram (
        .clk       (clk),
        .enable    (enable_capture_ram),
        .test_mode (test_mode),
        .gated_clk (clk_capture_ram)
    );

    ircr_clock_gate u_cg_residual_ram (
        .clk       (clk),
        .enable    (enable_residual_ram),
        .test_mode (test_mode),
        .gated_clk (clk_residual_ram)
    );

    ircr_clock_gate u_cg_estimate_ram (
        .clk       (clk),
        .enable    (enable_estimate_ram),
        .test_mode (test_mode),
        .gated_clk (clk_estimate_ram)
    );

    ircr_clock_gate u_cg_preamble_ram (
        .clk       (clk),
        .enable    (enable_preamble_ram),
        .test_mode (test_mode),
        .gated_clk (clk_preamble_ram)
    );

    ircr_clock_gate u_cg_bist (
        .clk       (clk),
        .enable    (enable_bist),
        .test_mode (test_mode),
        .gated_clk (clk_bist)
    );

    // Capture
    wire         capture_hold;
    wire         capture_free_all;
    wire         capture_take;
    wire         capture_release;
    wire [1:0]   capture_release_index;
    wire         capture_full_ready;
    wire [1:0]   capture_full_index;
    wire         capture_idle;
    wire         capture_clock_request;
    wire         capture_ram_clock_request;
    wire [7:0]   buffer_states;
    wire         resync;
    wire [7:0]   dropped;
    wire [3:0]   cap_men;
    wire [8:0]   cap_addr;
    wire [127:0] cap_dout;
    wire [3:0]   cap_ram_men;
    wire [3:0]   cap_ram_wen;
    wire [3:0]   cap_ram_ren;
    wire [35:0]  cap_ram_addr;
    wire [31:0]  cap_ram_din;

    ircr_capture u_capture (
        .clk               (clk),
        .clk_capture       (clk_capture),
        .core_reset        (core_reset),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (s_axis_tready),
        .hold              (capture_hold),
        .free_all          (capture_free_all),
        .take              (capture_take),
        .release_buffer    (capture_release),
        .release_index     (capture_release_index),
        .full_ready        (capture_full_ready),
        .full_index        (capture_full_index),
        .idle              (capture_idle),
        .clock_request     (capture_clock_request),
        .ram_clock_request (capture_ram_clock_request),
        .buffer_states     (buffer_states),
        .resync            (resync),
        .dropped           (dropped),
        .read_men          (cap_men),
        .read_addr         (cap_addr),
        .ram_men           (cap_ram_men),
        .ram_wen           (cap_ram_wen),
        .ram_ren           (cap_ram_ren),
        .ram_addr          (cap_ram_addr),
        .ram_din           (cap_ram_din)
    );

    // Register bus
    wire         access;
    wire         access_write;
    wire [12:2]  access_address;
    wire [31:0]  access_wdata;
    wire [3:0]   access_wstrb;
    wire         reply;
    wire         reply_error;
    wire [31:0]  reply_rdata;

    wire         preamble_write_held;

    ircr_axil u_axil (
        .aclk           (aclk),
        .bus_reset      (bus_reset),
        .s_axil_awaddr  (s_axil_awaddr[12:2]),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr[12:2]),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_wstrb   (access_wstrb),
        .reply          (reply),
        .reply_error    (reply_error),
        .reply_rdata    (reply_rdata),
        .preamble_write_held (preamble_write_held)
    );

    wire         window_request;
    wire         window_acknowledge;
    wire         window_error;
    wire [31:0]  window_rdata;
    wire         run;
    wire         release_request;
    wire [31:0]  threshold;
    wire [15:0]  base;
    wire [15:0]  step;
    wire [2:0]   window;
    wire [17:0]  recip;
    wire         core_reset_mark;
    wire         run_clear;
    wire         busy;
    wire         valid;
    wire         bist_active;
    wire         preamble_lost;
    wire [2:0]   result_count;
    wire [1:0]   result_buffer;
    wire [19:0]  cycles;
    wire [23:0]  delays;
    wire [127:0] magnitudes;

    ircr_regs #(
        .LANES (LANES)
    ) u_regs (
        .aclk               (aclk),
        .bus_reset          (bus_reset),
        .access             (access),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_wdata       (access_wdata),
        .access_wstrb       (access_wstrb),
        .reply              (reply),
        .reply_error        (reply_error),
        .reply_rdata        (reply_rdata),
        .window_request     (window_request),
        .window_acknowledge (window_acknowledge),
        .window_error       (window_error),
        .window_rdata       (window_rdata),
        .run                (run),
        .release_request    (release_request),
        .threshold          (threshold),
        .base               (base),
        .step               (step),
        .window             (window),
        .recip              (recip),
        .irq                (irq),
        .core_reset_mark    (core_reset_mark),
        .run_clear          (run_clear),
        .buffer_states      (buffer_states),
        .busy               (busy),
        .valid              (valid),
        .bist_active        (bist_active),
        .preamble_lost      (preamble_lost),
        .resync             (resync),
        .dropped            (dropped),
        .result_count       (result_count),
        .result_buffer      (result_buffer),
        .cycles             (cycles),
        .delays             (delays),
        .magnitudes         (magnitudes)
    );

    // Windows onto the preamble table and the estimate RAMs
    wire         preamble_write_pending;
    wire         preamble_written;
    wire         window_idle;
    wire         window_preamble_clock_request;
    wire         window_estimate_clock_request;
    wire         pre_men;
    wire [5:0]   pre_addr;
    wire [63:0]  pre_dout;
    wire [3:0]   est_men;
    wire         est_wen;
    wire [7:0]   est_addr;
    wire [31:0]  est_din;
    wire [127:0] est_dout;
    wire         pre_ram_men;
    wire         pre_ram_wen;
    wire         pre_ram_ren;
    wire [5:0]   pre_ram_addr;
    wire [63:0]  pre_ram_din;
    wire [63:0]  pre_ram_bm;
    wire [3:0]   est_ram_men;
    wire [3:0]   est_ram_wen;
    wire [3:0]   est_ram_ren;
    wire [31:0]  est_ram_addr;
    wire [31:0]  est_ram_din;

    ircr_window u_window (
        .clk                    (clk),
        .core_reset             (core_reset),
        .request                (window_request),
        .request_write          (access_write),
        .request_address        (access_address),
        .request_wdata          (access_wdata),
        .request_wstrb          (access_wstrb),
        .acknowledge            (window_acknowledge),
        .error                  (window_error),
        .rdata                  (window_rdata),
        .engine_busy            (busy),
        .bist_active            (bist_active),
        .preamble_write_pending (preamble_write_pending),
        .preamble_written       (preamble_written),
        .idle                   (window_idle),
        .preamble_clock_request (window_preamble_clock_request),
        .estimate_clock_request (window_estimate_clock_request),
        .dp_pre_men             (pre_men),
        .dp_pre_addr            (pre_addr),
        .dp_est_men             (est_men),
        .dp_est_wen             (est_wen),
        .dp_est_addr            (est_addr),
        .dp_est_din             (est_din),
        .pre_dout               (pre_dout),
        .est_dout               (est_dout),
        .pre_men                (pre_ram_men),
        .pre_wen                (pre_ram_wen),
        .pre_ren                (pre_ram_ren),
        .pre_addr               (pre_ram_addr),
        .pre_din                (pre_ram_din),
        .pre_bm                 (pre_ram_bm),
        .est_men                (est_ram_men),
        .est_wen                (est_ram_wen),
        .est_ren                (est_ram_ren),
        .est_addr               (est_ram_addr),
        .est_din                (est_ram_din)
    );

    // Engine and datapath
    wire         bist_request;
    wire         bist_running;
    wire         tap_reset;
    wire         bist_select;
    wire         bist_grant;
    wire         res_a_men;
    wire [8:0]   res_a_addr;
    wire [31:0]  res_a_dout;
    wire         res_b_men;
    wire [8:0]   res_b_addr;
    wire [31:0]  res_b_din;

    ircr_resolver #(
        .LANES (LANES)
    ) u_resolver (
        .clk                           (clk),
        .clk_lanes                     (clk_lanes),
        .clk_rotator                   (clk_rotator),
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
        .capture_release_index         (capture_release_index),
        .preamble_write_pending        (preamble_write_pending),
        .preamble_write_held           (preamble_write_held),
        .preamble_written              (preamble_written),
        .window_idle                   (window_idle),
        .window_preamble_clock_request (window_preamble_clock_request),
        .window_estimate_clock_request (window_estimate_clock_request),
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
        .bist_grant                    (bist_grant),
        .cap_men                       (cap_men),
        .cap_addr                      (cap_addr),
        .cap_dout                      (cap_dout),
        .res_a_men                     (res_a_men),
        .res_a_addr                    (res_a_addr),
        .res_a_dout                    (res_a_dout),
        .res_b_men                     (res_b_men),
        .res_b_addr                    (res_b_addr),
        .res_b_din                     (res_b_din),
        .pre_men                       (pre_men),
        .pre_addr                      (pre_addr),
        .pre_dout                      (pre_dout),
        .est_men                       (est_men),
        .est_wen                       (est_wen),
        .est_addr                      (est_addr),
        .est_din                       (est_din),
        .est_dout                      (est_dout)
    );

    // TAP and BIST controller
    wire        bist_start;
    wire        tap_done;
    wire        tap_running;
    wire [9:0]  tap_fail;
    wire [10:0] collar_start;
    wire [10:0] collar_done;
    wire [10:0] collar_fail;

    ircr_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bist_start   (bist_start),
        .bist_done    (tap_done),
        .bist_running (tap_running),
        .bist_fail    (tap_fail)
    );

    ircr_bist u_bist (
        .clk          (clk),
        .clk_bist     (clk_bist),
        .core_reset   (core_reset),
        .tck          (tck),
        .trst_n       (trst_n),
        .tap_reset    (tap_reset),
        .tap_start    (bist_start),
        .bist_request (bist_request),
        .bist_grant   (bist_grant),
        .bist_active  (bist_running),
        .collar_start (collar_start),
        .collar_done  (collar_done),
        .collar_fail  (collar_fail),
        .tap_done     (tap_done),
        .tap_running  (tap_running),
        .tap_fail     (tap_fail)
    );

    // Collar pins
    wire [3:0]   cap_bist_men;
    wire [3:0]   cap_bist_wen;
    wire [3:0]   cap_bist_ren;
    wire [35:0]  cap_bist_addr;
    wire [127:0] cap_bist_din;
    wire [127:0] cap_bist_bm;
    wire [3:0]   est_bist_men;
    wire [3:0]   est_bist_wen;
    wire [3:0]   est_bist_ren;
    wire [31:0]  est_bist_addr;
    wire [127:0] est_bist_din;
    wire [127:0] est_bist_bm;
    wire         res_a_bist_men;
    wire         res_a_bist_wen;
    wire         res_a_bist_ren;
    wire [8:0]   res_a_bist_addr;
    wire [31:0]  res_a_bist_din;
    wire [31:0]  res_a_bist_bm;
    wire         res_b_bist_men;
    wire         res_b_bist_wen;
    wire [8:0]   res_b_bist_addr;
    wire [31:0]  res_b_bist_din;
    wire [31:0]  res_b_bist_bm;
    wire         res_b_read;
    wire [8:0]   res_b_read_addr;
    wire         pre_bist_men;
    wire         pre_bist_wen;
    wire         pre_bist_ren;
    wire [5:0]   pre_bist_addr;
    wire [63:0]  pre_bist_din;
    wire [63:0]  pre_bist_bm;

    // Capture RAMs
    ircr_bist_collar #(
        .ADDR_BITS    (9),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_capture_ram_0 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[0]),
        .done         (collar_done[0]),
        .fail         (collar_fail[0]),
        .dout_q       (cap_dout[31:0]),
        .bist_men     (cap_bist_men[0]),
        .bist_wen     (cap_bist_wen[0]),
        .bist_ren     (cap_bist_ren[0]),
        .bist_addr    (cap_bist_addr[8:0]),
        .bist_din     (cap_bist_din[31:0]),
        .bist_bm      (cap_bist_bm[31:0]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (9'd0)
    );

    ircr_ram_512x32 u_capture_ram_0 (
        .clk       (clk_capture_ram),
        .men       (cap_ram_men[0]),
        .wen       (cap_ram_wen[0]),
        .ren       (cap_ram_ren[0]),
        .addr      (cap_ram_addr[8:0]),
        .din       (cap_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (cap_dout[31:0]),
        .bist_en   (bist_select),
        .bist_men  (cap_bist_men[0]),
        .bist_wen  (cap_bist_wen[0]),
        .bist_ren  (cap_bist_ren[0]),
        .bist_addr (cap_bist_addr[8:0]),
        .bist_din  (cap_bist_din[31:0]),
        .bist_bm   (cap_bist_bm[31:0])
    );

    ircr_bist_collar #(
        .ADDR_BITS    (9),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_capture_ram_1 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[1]),
        .done         (collar_done[1]),
        .fail         (collar_fail[1]),
        .dout_q       (cap_dout[63:32]),
        .bist_men     (cap_bist_men[1]),
        .bist_wen     (cap_bist_wen[1]),
        .bist_ren     (cap_bist_ren[1]),
        .bist_addr    (cap_bist_addr[17:9]),
        .bist_din     (cap_bist_din[63:32]),
        .bist_bm      (cap_bist_bm[63:32]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (9'd0)
    );

    ircr_ram_512x32 u_capture_ram_1 (
        .clk       (clk_capture_ram),
        .men       (cap_ram_men[1]),
        .wen       (cap_ram_wen[1]),
        .ren       (cap_ram_ren[1]),
        .addr      (cap_ram_addr[17:9]),
        .din       (cap_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (cap_dout[63:32]),
        .bist_en   (bist_select),
        .bist_men  (cap_bist_men[1]),
        .bist_wen  (cap_bist_wen[1]),
        .bist_ren  (cap_bist_ren[1]),
        .bist_addr (cap_bist_addr[17:9]),
        .bist_din  (cap_bist_din[63:32]),
        .bist_bm   (cap_bist_bm[63:32])
    );

    ircr_bist_collar #(
        .ADDR_BITS    (9),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_capture_ram_2 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[2]),
        .done         (collar_done[2]),
        .fail         (collar_fail[2]),
        .dout_q       (cap_dout[95:64]),
        .bist_men     (cap_bist_men[2]),
        .bist_wen     (cap_bist_wen[2]),
        .bist_ren     (cap_bist_ren[2]),
        .bist_addr    (cap_bist_addr[26:18]),
        .bist_din     (cap_bist_din[95:64]),
        .bist_bm      (cap_bist_bm[95:64]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (9'd0)
    );

    ircr_ram_512x32 u_capture_ram_2 (
        .clk       (clk_capture_ram),
        .men       (cap_ram_men[2]),
        .wen       (cap_ram_wen[2]),
        .ren       (cap_ram_ren[2]),
        .addr      (cap_ram_addr[26:18]),
        .din       (cap_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (cap_dout[95:64]),
        .bist_en   (bist_select),
        .bist_men  (cap_bist_men[2]),
        .bist_wen  (cap_bist_wen[2]),
        .bist_ren  (cap_bist_ren[2]),
        .bist_addr (cap_bist_addr[26:18]),
        .bist_din  (cap_bist_din[95:64]),
        .bist_bm   (cap_bist_bm[95:64])
    );

    ircr_bist_collar #(
        .ADDR_BITS    (9),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_capture_ram_3 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[3]),
        .done         (collar_done[3]),
        .fail         (collar_fail[3]),
        .dout_q       (cap_dout[127:96]),
        .bist_men     (cap_bist_men[3]),
        .bist_wen     (cap_bist_wen[3]),
        .bist_ren     (cap_bist_ren[3]),
        .bist_addr    (cap_bist_addr[35:27]),
        .bist_din     (cap_bist_din[127:96]),
        .bist_bm      (cap_bist_bm[127:96]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (9'd0)
    );

    ircr_ram_512x32 u_capture_ram_3 (
        .clk       (clk_capture_ram),
        .men       (cap_ram_men[3]),
        .wen       (cap_ram_wen[3]),
        .ren       (cap_ram_ren[3]),
        .addr      (cap_ram_addr[35:27]),
        .din       (cap_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (cap_dout[127:96]),
        .bist_en   (bist_select),
        .bist_men  (cap_bist_men[3]),
        .bist_wen  (cap_bist_wen[3]),
        .bist_ren  (cap_bist_ren[3]),
        .bist_addr (cap_bist_addr[35:27]),
        .bist_din  (cap_bist_din[127:96]),
        .bist_bm   (cap_bist_bm[127:96])
    );

    // Estimate RAMs
    ircr_bist_collar #(
        .ADDR_BITS    (8),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_estimate_ram_0 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[6]),
        .done         (collar_done[6]),
        .fail         (collar_fail[6]),
        .dout_q       (est_dout[31:0]),
        .bist_men     (est_bist_men[0]),
        .bist_wen     (est_bist_wen[0]),
        .bist_ren     (est_bist_ren[0]),
        .bist_addr    (est_bist_addr[7:0]),
        .bist_din     (est_bist_din[31:0]),
        .bist_bm      (est_bist_bm[31:0]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (8'd0)
    );

    ircr_ram_256x32 u_estimate_ram_0 (
        .clk       (clk_estimate_ram),
        .men       (est_ram_men[0]),
        .wen       (est_ram_wen[0]),
        .ren       (est_ram_ren[0]),
        .addr      (est_ram_addr[7:0]),
        .din       (est_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (est_dout[31:0]),
        .bist_en   (bist_select),
        .bist_men  (est_bist_men[0]),
        .bist_wen  (est_bist_wen[0]),
        .bist_ren  (est_bist_ren[0]),
        .bist_addr (est_bist_addr[7:0]),
        .bist_din  (est_bist_din[31:0]),
        .bist_bm   (est_bist_bm[31:0])
    );

    ircr_bist_collar #(
        .ADDR_BITS    (8),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_estimate_ram_1 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[7]),
        .done         (collar_done[7]),
        .fail         (collar_fail[7]),
        .dout_q       (est_dout[63:32]),
        .bist_men     (est_bist_men[1]),
        .bist_wen     (est_bist_wen[1]),
        .bist_ren     (est_bist_ren[1]),
        .bist_addr    (est_bist_addr[15:8]),
        .bist_din     (est_bist_din[63:32]),
        .bist_bm      (est_bist_bm[63:32]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (8'd0)
    );

    ircr_ram_256x32 u_estimate_ram_1 (
        .clk       (clk_estimate_ram),
        .men       (est_ram_men[1]),
        .wen       (est_ram_wen[1]),
        .ren       (est_ram_ren[1]),
        .addr      (est_ram_addr[15:8]),
        .din       (est_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (est_dout[63:32]),
        .bist_en   (bist_select),
        .bist_men  (est_bist_men[1]),
        .bist_wen  (est_bist_wen[1]),
        .bist_ren  (est_bist_ren[1]),
        .bist_addr (est_bist_addr[15:8]),
        .bist_din  (est_bist_din[63:32]),
        .bist_bm   (est_bist_bm[63:32])
    );

    ircr_bist_collar #(
        .ADDR_BITS    (8),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_estimate_ram_2 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[8]),
        .done         (collar_done[8]),
        .fail         (collar_fail[8]),
        .dout_q       (est_dout[95:64]),
        .bist_men     (est_bist_men[2]),
        .bist_wen     (est_bist_wen[2]),
        .bist_ren     (est_bist_ren[2]),
        .bist_addr    (est_bist_addr[23:16]),
        .bist_din     (est_bist_din[95:64]),
        .bist_bm      (est_bist_bm[95:64]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (8'd0)
    );

    ircr_ram_256x32 u_estimate_ram_2 (
        .clk       (clk_estimate_ram),
        .men       (est_ram_men[2]),
        .wen       (est_ram_wen[2]),
        .ren       (est_ram_ren[2]),
        .addr      (est_ram_addr[23:16]),
        .din       (est_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (est_dout[95:64]),
        .bist_en   (bist_select),
        .bist_men  (est_bist_men[2]),
        .bist_wen  (est_bist_wen[2]),
        .bist_ren  (est_bist_ren[2]),
        .bist_addr (est_bist_addr[23:16]),
        .bist_din  (est_bist_din[95:64]),
        .bist_bm   (est_bist_bm[95:64])
    );

    ircr_bist_collar #(
        .ADDR_BITS    (8),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_estimate_ram_3 (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[9]),
        .done         (collar_done[9]),
        .fail         (collar_fail[9]),
        .dout_q       (est_dout[127:96]),
        .bist_men     (est_bist_men[3]),
        .bist_wen     (est_bist_wen[3]),
        .bist_ren     (est_bist_ren[3]),
        .bist_addr    (est_bist_addr[31:24]),
        .bist_din     (est_bist_din[127:96]),
        .bist_bm      (est_bist_bm[127:96]),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (8'd0)
    );

    ircr_ram_256x32 u_estimate_ram_3 (
        .clk       (clk_estimate_ram),
        .men       (est_ram_men[3]),
        .wen       (est_ram_wen[3]),
        .ren       (est_ram_ren[3]),
        .addr      (est_ram_addr[31:24]),
        .din       (est_ram_din),
        .bm        (WHOLE_WORD),
        .dout_q    (est_dout[127:96]),
        .bist_en   (bist_select),
        .bist_men  (est_bist_men[3]),
        .bist_wen  (est_bist_wen[3]),
        .bist_ren  (est_bist_ren[3]),
        .bist_addr (est_bist_addr[31:24]),
        .bist_din  (est_bist_din[127:96]),
        .bist_bm   (est_bist_bm[127:96])
    );

    // Residual RAM; port B only writes, so its reads are made on port A
    ircr_bist_collar #(
        .ADDR_BITS    (9),
        .DATA_BITS    (32),
        .READ_PARTNER (0)
    ) u_collar_residual_ram_a (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[4]),
        .done         (collar_done[4]),
        .fail         (collar_fail[4]),
        .dout_q       (res_a_dout),
        .bist_men     (res_a_bist_men),
        .bist_wen     (res_a_bist_wen),
        .bist_ren     (res_a_bist_ren),
        .bist_addr    (res_a_bist_addr),
        .bist_din     (res_a_bist_din),
        .bist_bm      (res_a_bist_bm),
        .partner_read (),
        .partner_addr (),
        .relay_read   (res_b_read),
        .relay_addr   (res_b_read_addr)
    );

    ircr_bist_collar #(
        .ADDR_BITS    (9),
        .DATA_BITS    (32),
        .READ_PARTNER (1)
    ) u_collar_residual_ram_b (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[5]),
        .done         (collar_done[5]),
        .fail         (collar_fail[5]),
        .dout_q       (res_a_dout),
        .bist_men     (res_b_bist_men),
        .bist_wen     (res_b_bist_wen),
        .bist_ren     (),
        .bist_addr    (res_b_bist_addr),
        .bist_din     (res_b_bist_din),
        .bist_bm      (res_b_bist_bm),
        .partner_read (res_b_read),
        .partner_addr (res_b_read_addr),
        .relay_read   (1'b0),
        .relay_addr   (9'd0)
    );

    ircr_ram_2p_512x32 u_residual_ram (
        .clk         (clk_residual_ram),
        .a_men       (res_a_men),
        .a_wen       (1'b0),
        .a_ren       (res_a_men),
        .a_addr      (res_a_addr),
        .a_din       (32'd0),
        .a_bm        (WHOLE_WORD),
        .a_dout_q    (res_a_dout),
        .b_men       (res_b_men),
        .b_wen       (res_b_men),
        .b_addr      (res_b_addr),
        .b_din       (res_b_din),
        .b_bm        (WHOLE_WORD),
        .bist_en     (bist_select),
        .a_bist_men  (res_a_bist_men),
        .a_bist_wen  (res_a_bist_wen),
        .a_bist_ren  (res_a_bist_ren),
        .a_bist_addr (res_a_bist_addr),
        .a_bist_din  (res_a_bist_din),
        .a_bist_bm   (res_a_bist_bm),
        .b_bist_men  (res_b_bist_men),
        .b_bist_wen  (res_b_bist_wen),
        .b_bist_addr (res_b_bist_addr),
        .b_bist_din  (res_b_bist_din),
        .b_bist_bm   (res_b_bist_bm)
    );

    // Preamble table
    ircr_bist_collar #(
        .ADDR_BITS    (6),
        .DATA_BITS    (64),
        .READ_PARTNER (0)
    ) u_collar_preamble_ram (
        .clk          (clk_bist),
        .reset        (core_reset),
        .start        (collar_start[10]),
        .done         (collar_done[10]),
        .fail         (collar_fail[10]),
        .dout_q       (pre_dout),
        .bist_men     (pre_bist_men),
        .bist_wen     (pre_bist_wen),
        .bist_ren     (pre_bist_ren),
        .bist_addr    (pre_bist_addr),
        .bist_din     (pre_bist_din),
        .bist_bm      (pre_bist_bm),
        .partner_read (),
        .partner_addr (),
        .relay_read   (1'b0),
        .relay_addr   (6'd0)
    );

    ircr_ram_64x64 u_preamble_ram (
        .clk       (clk_preamble_ram),
        .men       (pre_ram_men),
        .wen       (pre_ram_wen),
        .ren       (pre_ram_ren),
        .addr      (pre_ram_addr),
        .din       (pre_ram_din),
        .bm        (pre_ram_bm),
        .dout_q    (pre_dout),
        .bist_en   (bist_select),
        .bist_men  (pre_bist_men),
        .bist_wen  (pre_bist_wen),
        .bist_ren  (pre_bist_ren),
        .bist_addr (pre_bist_addr),
        .bist_din  (pre_bist_din),
        .bist_bm   (pre_bist_bm)
    );

endmodule
