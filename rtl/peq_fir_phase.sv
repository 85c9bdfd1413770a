// Filter arithmetic of one phase

module peq_fir_phase #(
    parameter int TAPS = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [TAPS-1:0][9:0]       operands,
    input  logic [TAPS-1:0][3:0]       negative,
    input  logic [TAPS-1:0][3:0]       select_one,
    input  logic [TAPS-1:0][3:0]       select_two,
    input  logic [$clog2(TAPS+1)-1:0]  negative_count,
    output logic [9:0]                 result,
    output logic                       clipping
);

    localparam int WIDTH = 21;
    localparam int COUNT_WIDTH = $clog2(TAPS + 1);
    localparam int ROWS = 4 * TAPS + 1;

    // The offset row takes back the flipped sign bits of the Booth rows
    // (2^10 + 2^12 + 2^14 + 2^16 = 87040 for each tap) and adds the rounding
    // half. It enters the tree rather than the final add, so that the cleared
    // pipeline reads as zero after a reset. Its bits 6 to 9 are zero, which
    // leaves room to OR in the count of negative top digits.
    localparam logic [WIDTH-1:0] OFFSET = WIDTH'(32 - TAPS * 87040);

    // Mark the bits that each row can set
    function automatic logic [ROWS-1:0][WIDTH-1:0] row_live();
        logic [ROWS-1:0][WIDTH-1:0] live;
        live = '0;
        for (int digit = 0; digit < 4; digit++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                live[digit*TAPS+tap] = WIDTH'(11'h7ff) << (2 * digit);
                if (digit > 0) begin
                    live[digit*TAPS+tap][2*digit-2] = 1'b1;
                end
            end
        end
        live[4*TAPS] = OFFSET | (WIDTH'((1 << COUNT_WIDTH) - 1) << 6);
        return live;
    endfunction

    localparam logic [ROWS-1:0][WIDTH-1:0] LIVE = row_live();

    logic [TAPS-1:0][3:0][10:0]  booth_rows;
    logic [ROWS-1:0][WIDTH-1:0]  rows;
    logic [WIDTH-1:0]            sum_row;
    logic [WIDTH-1:0]            carry_row;
    logic [WIDTH-1:0]            total;
    logic [14:0]                 rounded;
    logic [9:0]                  saturated;

    // Form the partial products
    for (genvar tap = 0; tap < TAPS; tap++) begin : products
        peq_fir_booth u_booth (
            .operand(operands[tap]),
            .negative(negative[tap]),
            .select_one(select_one[tap]),
            .select_two(select_two[tap]),
            .rows(booth_rows[tap])
        );
    end

    // Place digit d at bit 2d, with the plus-one of digit d-1 in the free slot at 2d-2
    for (genvar digit = 0; digit < 4; digit++) begin : digit_rows
        for (genvar tap = 0; tap < TAPS; tap++) begin : tap_rows
            if (digit == 0) begin : first
                assign rows[tap] = WIDTH'(booth_rows[tap][0]);
            end else begin : later
                assign rows[digit*TAPS+tap] = (WIDTH'(booth_rows[tap][digit]) << (2 * digit)) | (WIDTH'(negative[tap][digit-1]) << (2 * digit - 2));
            end
        end
    end

    assign rows[4*TAPS] = OFFSET | (WIDTH'(negative_count) << 6);

    // Reduce to two rows over F2 and F3
    peq_fir_tree #(
        .WIDTH(WIDTH),
        .ROWS(ROWS),
        .CUT_ROWS(4),
        .DROPPED(6),
        .LIVE(LIVE)
    ) u_tree (
        .clk(clk),
        .rst_n(rst_n),
        .rows(rows),
        .sum_row(sum_row),
        .carry_row(carry_row)
    );

    // Add, round and saturate in F4
    assign total = sum_row + carry_row;
    assign rounded = 15'(total >> 6);

    // The rounded sum lies outside -512 to 511 exactly when its top bits
    // disagree, and only then is the sample saturated.
    assign clipping = rounded[14:9] != {6{rounded[9]}};

    always_comb begin
        if (!clipping) begin
            saturated = rounded[9:0];
        end else if (rounded[14]) begin
            saturated = 10'h200;
        end else begin
            saturated = 10'h1ff;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= saturated;
        end
    end

endmodule
