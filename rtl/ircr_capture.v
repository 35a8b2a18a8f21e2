// Bin capture into the ring of four buffers
//
// The stream handshake, the bin counter and the buffer states run on the
// always-on clock, so a zone that starts in any idle cycle loses no beat. An
// accepted beat passes two always-on stages, and the capture gates are
// requested from those registers a cycle before the write registers and then
// the macros need their clock. The engine takes full buffers in ring order and
// frees them when it is done, and the read requests of the datapath share the
// macro pins with the write registers.

module ircr_capture (
    input  wire         clk,
    input  wire         clk_capture,
    input  wire         core_reset,

    input  wire [31:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,

    input  wire         hold,
    input  wire         free_all,
    input  wire         take,
    input  wire         release_buffer,
    input  wire [1:0]   release_index,
    output wire         full_ready,
    output wire [1:0]   full_index,
    output wire         idle,
    output wire         clock_request,
    output wire         ram_clock_request,

    output wire [7:0]   buffer_states,
    output wire         resync,
    output wire [7:0]   dropped,

    input  wire [3:0]   read_men,
    input  wire [8:0]   read_addr,
    output wire [3:0]   ram_men,
    output wire [3:0]   ram_wen,
    output wire [3:0]   ram_ren,
    output wire [35:0]  ram_addr,
    output wire [31:0]  ram_din
);

    localparam [1:0] FREE      = 2'd0;
    localparam [1:0] FILLING   = 2'd1;
    localparam [1:0] FULL      = 2'd2;
    localparam [1:0] RESOLVING = 2'd3;

    reg [1:0] fill_pointer;
    reg [1:0] take_pointer;
    reg [8:0] bin;
    reg       last_bin;
    reg       resync_q;
    reg [7:0] dropped_q;
    reg       ready_q;

    wire [1:0] head_state = buffer_states[2 * fill_pointer +: 2];

    // Stream handshake
    assign s_axis_tready = ready_q & ~core_reset;

    wire accept   = s_axis_tvalid & s_axis_tready;
    wire store    = accept & ~resync_q & ~hold;
    wire complete = store & s_axis_tlast & last_bin;
    wire early    = store & s_axis_tlast & ~last_bin;
    wire late     = store & ~s_axis_tlast & last_bin;
    wire keep     = store & ~early & ~late;

    wire head_open = (head_state == FREE) || (head_state == FILLING);

    // tready falls for the cycle after a zone completes, and stays low
    // until the next buffer of the ring is free.
    always @(posedge clk) begin
        if (core_reset) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= ~hold & ~complete & (resync_q | head_open);
        end
    end

    // Bin counter and ring pointers
    always @(posedge clk) begin
        if (core_reset || free_all) begin
            fill_pointer <= 2'd0;
            take_pointer <= 2'd0;
            bin          <= 9'd0;
            last_bin     <= 1'b0;
        end else begin
            if (hold || early || late || complete) begin
                bin      <= 9'd0;
                last_bin <= 1'b0;
            end else if (keep) begin
                bin      <= bin + 1'b1;
                last_bin <= (bin == 9'd510);
            end

            if (complete) begin
                fill_pointer <= fill_pointer + 1'b1;
            end

            if (take) begin
                take_pointer <= take_pointer + 1'b1;
            end
        end
    end

    // Buffer states
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : buffer
            reg [1:0] state;

            wire at_head = (fill_pointer == b);

            always @(posedge clk) begin
                if (core_reset || free_all) begin
                    state <= FREE;
                end else if (at_head && (state == FILLING) && (hold || early || late)) begin
                    state <= FREE;
                end else if (at_head && complete) begin
                    state <= FULL;
                end else if (at_head && keep) begin
                    state <= FILLING;
                end else if (take && (take_pointer == b)) begin
                    state <= RESOLVING;
                end else if (release_buffer && (release_index == b)) begin
                    state <= FREE;
                end
            end

            assign buffer_states[2 * b +: 2] = state;
        end
    endgenerate

    assign full_ready = (buffer_states[2 * take_pointer +: 2] == FULL);
    assign full_index = take_pointer;

    // Resync and dropped zones
    always @(posedge clk) begin
        if (core_reset) begin
            resync_q  <= 1'b0;
            dropped_q <= 8'd0;
        end else begin
            if (late) begin
                resync_q <= 1'b1;
            end else if (accept && s_axis_tlast) begin
                resync_q <= 1'b0;
            end

            if ((early || late) && (dropped_q != 8'hFF)) begin
                dropped_q <= dropped_q + 1'b1;
            end
        end
    end

    assign resync  = resync_q;
    assign dropped = dropped_q;

    // Input stage
    reg        beat_valid;
    reg [1:0]  beat_buffer;
    reg [8:0]  beat_bin;
    reg [31:0] beat_data;

    always @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= keep | complete;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_buffer <= fill_pointer;
            beat_bin    <= bin;
            beat_data   <= s_axis_tdata;
        end
    end

    // Second stage, which gives the capture gate its cycle to open
    reg        stage_valid;
    reg [1:0]  stage_buffer;
    reg [8:0]  stage_bin;
    reg [31:0] stage_data;

    always @(posedge clk) begin
        if (core_reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= beat_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            stage_buffer <= beat_buffer;
            stage_bin    <= beat_bin;
            stage_data   <= beat_data;
        end
    end

    // Write registers on the capture gate
    reg [3:0]  write_men;
    reg [8:0]  write_addr;
    reg [31:0] write_data;

    always @(posedge clk_capture) begin
        if (core_reset) begin
            write_men <= 4'd0;
        end else begin
            write_men <= {4{stage_valid}} & (4'd1 << stage_buffer);
        end
    end

    always @(posedge clk_capture) begin
        write_addr <= stage_bin;
        write_data <= stage_data;
    end

    // The capture gate stays open one edge past the last load to clear
    // write_men, so a later read of another buffer never repeats a write.
    assign clock_request     = beat_valid | stage_valid;
    assign ram_clock_request = stage_valid;
    assign idle              = ~beat_valid & ~stage_valid & ~(|write_men);

    // Macro pins, datapath reads first
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : pins
            assign ram_men[r]             = read_men[r] | write_men[r];
            assign ram_wen[r]             = ~read_men[r] & write_men[r];
            assign ram_ren[r]             = read_men[r];
            assign ram_addr[9 * r +: 9]   = read_men[r] ? read_addr : write_addr;
        end
    endgenerate

    assign ram_din = write_data;

endmodule
