// March C- collar for one macro port
//
// While start is high the collar runs March C- on its port with solid
// backgrounds, one access a cycle, and a rising start begins it again. Each
// read is followed through the macro and the wrapper's dout_q register, and a
// mismatch sets the sticky fail flag. A collar with READ_PARTNER set drives a
// write-only port and hands its reads to the partner port's collar, which
// puts them on its own pins while it is idle.

module ircr_bist_collar #(
    parameter ADDR_BITS    = 9,
    parameter DATA_BITS    = 32,
    parameter READ_PARTNER = 0
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 start,
    output reg                  done,
    output reg                  fail,
    input  wire [DATA_BITS-1:0] dout_q,
    output reg                  bist_men,
    output reg                  bist_wen,
    output reg                  bist_ren,
    output reg  [ADDR_BITS-1:0] bist_addr,
    output reg  [DATA_BITS-1:0] bist_din,
    output wire [DATA_BITS-1:0] bist_bm,
    output wire                 partner_read,
    output wire [ADDR_BITS-1:0] partner_addr,
    input  wire                 relay_read,
    input  wire [ADDR_BITS-1:0] relay_addr
);

    localparam [2:0] WRITE_ZERO     = 3'd0;
    localparam [2:0] UP_ZERO_ONE    = 3'd1;
    localparam [2:0] UP_ONE_ZERO    = 3'd2;
    localparam [2:0] DOWN_ZERO_ONE  = 3'd3;
    localparam [2:0] DOWN_ONE_ZERO  = 3'd4;
    localparam [2:0] READ_ZERO      = 3'd5;
    localparam [ADDR_BITS-1:0] LAST_COUNT = {ADDR_BITS{1'b1}};

    reg                 start_q;
    reg                 running;
    reg [2:0]           element;
    reg                 second;
    reg [ADDR_BITS-1:0] count;

    // Current access
    wire pair_element  = (element != WRITE_ZERO) && (element != READ_ZERO);
    wire write_access  = (element == WRITE_ZERO) || (pair_element && second);
    wire descending    = (element == DOWN_ZERO_ONE) || (element == DOWN_ONE_ZERO);
    wire write_value   = (element == UP_ZERO_ONE) || (element == DOWN_ZERO_ONE);
    wire read_value    = (element == UP_ONE_ZERO) || (element == DOWN_ONE_ZERO);
    wire element_end   = (count == LAST_COUNT) && (!pair_element || second);
    wire march_end     = element_end && (element == READ_ZERO);
    wire read_access   = running && !write_access;
    wire own_read      = read_access && (READ_PARTNER == 0);

    wire [ADDR_BITS-1:0] address = descending ? ~count : count;

    // Sequencer
    always @(posedge clk) begin
        if (reset) begin
            start_q <= 1'b0;
            running <= 1'b0;
            element <= WRITE_ZERO;
            second  <= 1'b0;
            count   <= {ADDR_BITS{1'b0}};
        end else begin
            start_q <= start;
            if (!start) begin
                running <= 1'b0;
            end else if (!start_q) begin
                running <= 1'b1;
                element <= WRITE_ZERO;
                second  <= 1'b0;
                count   <= {ADDR_BITS{1'b0}};
            end else if (running) begin
                if (march_end) begin
                    running <= 1'b0;
                end else if (pair_element && !second) begin
                    second <= 1'b1;
                end else begin
                    second <= 1'b0;
                    count  <= count + 1'b1;
                    if (count == LAST_COUNT) begin
                        element <= element + 1'b1;
                    end
                end
            end
        end
    end

    // Pin registers
    always @(posedge clk) begin
        if (reset) begin
            bist_men  <= 1'b0;
            bist_wen  <= 1'b0;
            bist_ren  <= 1'b0;
            bist_addr <= {ADDR_BITS{1'b0}};
            bist_din  <= {DATA_BITS{1'b0}};
        end else if (running && start) begin
            bist_men  <= write_access || own_read;
            bist_wen  <= write_access;
            bist_ren  <= own_read;
            bist_addr <= address;
            bist_din  <= {DATA_BITS{write_value}};
        end else begin
            bist_men  <= relay_read;
            bist_wen  <= 1'b0;
            bist_ren  <= relay_read;
            bist_addr <= relay_addr;
        end
    end

    assign bist_bm = {DATA_BITS{1'b1}};

    // Reads for a write-only port. These stay combinational because the
    // partner registers them at its own pins, which keeps the read latency.
    assign partner_read = read_access && (READ_PARTNER != 0);
    assign partner_addr = address;

    // Read check pipeline, aligned with the access at the pin, the macro read and dout_q
    reg check_pin;
    reg check_macro;
    reg check_data;
    reg expect_pin;
    reg expect_macro;
    reg expect_data;
    reg final_pin;
    reg final_macro;
    reg final_data;
    reg final_compare;
    reg mismatch;

    always @(posedge clk) begin
        if (reset || !start) begin
            check_pin     <= 1'b0;
            check_macro   <= 1'b0;
            check_data    <= 1'b0;
            expect_pin    <= 1'b0;
            expect_macro  <= 1'b0;
            expect_data   <= 1'b0;
            final_pin     <= 1'b0;
            final_macro   <= 1'b0;
            final_data    <= 1'b0;
            final_compare <= 1'b0;
            mismatch      <= 1'b0;
        end else begin
            check_pin     <= read_access;
            check_macro   <= check_pin;
            check_data    <= check_macro;
            expect_pin    <= read_value;
            expect_macro  <= expect_pin;
            expect_data   <= expect_macro;
            final_pin     <= running && march_end;
            final_macro   <= final_pin;
            final_data    <= final_macro;
            final_compare <= final_data;
            mismatch      <= check_data && (dout_q != {DATA_BITS{expect_data}});
        end
    end

    // Result flags
    always @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            if (!start) begin
                done <= 1'b0;
            end else if (final_compare) begin
                done <= 1'b1;
            end

            if (start && !start_q) begin
                fail <= 1'b0;
            end else if (mismatch) begin
                fail <= 1'b1;
            end
        end
    end

endmodule
