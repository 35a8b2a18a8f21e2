// IEEE 1149.1 test access port
//
// The standard 16-state controller runs on tck and is reset by trst_n or by
// five tck edges with tms high. The 4-bit instruction selects IDCODE, the
// BIST start bit (BIST_CTRL), the BIST status word (BIST_STATUS) or the
// bypass bit, which BYPASS (4'hF) and every unused code select. Instructions
// and the start bit update on the falling edge in their Update state, and tdo
// is launched on the falling edge.

module ircr_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output reg        tdo,
    output reg        bist_start,
    input  wire       bist_done,
    input  wire       bist_running,
    input  wire [9:0] bist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam [3:0] RUN_TEST_IDLE    = 4'h1;
    localparam [3:0] SELECT_DR        = 4'h2;
    localparam [3:0] CAPTURE_DR       = 4'h3;
    localparam [3:0] SHIFT_DR         = 4'h4;
    localparam [3:0] EXIT1_DR         = 4'h5;
    localparam [3:0] PAUSE_DR         = 4'h6;
    localparam [3:0] EXIT2_DR         = 4'h7;
    localparam [3:0] UPDATE_DR        = 4'h8;
    localparam [3:0] SELECT_IR        = 4'h9;
    localparam [3:0] CAPTURE_IR       = 4'hA;
    localparam [3:0] SHIFT_IR         = 4'hB;
    localparam [3:0] EXIT1_IR         = 4'hC;
    localparam [3:0] PAUSE_IR         = 4'hD;
    localparam [3:0] EXIT2_IR         = 4'hE;
    localparam [3:0] UPDATE_IR        = 4'hF;

    localparam [3:0] IDCODE      = 4'h1;
    localparam [3:0] BIST_CTRL   = 4'h8;
    localparam [3:0] BIST_STATUS = 4'h9;

    // Version 1, part 0x1C2D, manufacturer field left at zero for the chip
    localparam [31:0] IDCODE_VALUE = 32'h11C2_D001;

    reg [3:0]  state;
    reg [3:0]  next_state;
    reg [3:0]  instruction;
    reg [3:0]  ir_shift;
    reg [31:0] dr_shift;

    // State machine
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction shift
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Instruction and start bit update
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
            bist_start  <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
            bist_start  <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
            bist_start <= dr_shift[0];
        end
    end

    // Data registers, all sharing one shift register that shifts out at bit 0
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:      dr_shift <= IDCODE_VALUE;
                BIST_CTRL:   dr_shift <= {31'd0, bist_start};
                BIST_STATUS: dr_shift <= {20'd0, bist_fail, bist_done, bist_running};
                default:     dr_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:      dr_shift       <= {tdi, dr_shift[31:1]};
                BIST_STATUS: dr_shift[11:0] <= {tdi, dr_shift[11:1]};
                default:     dr_shift[0]    <= tdi;
            endcase
        end
    end

    // Test data out
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
