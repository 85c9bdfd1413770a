// Polyphase FIR filter

module peq_fir #(
    parameter int TAPS = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [39:0]        in_data,
    input  logic               in_valid,
    output logic [39:0]        out_data,
    output logic               out_valid,
    output logic               clip,
    input  logic [8*TAPS-1:0]  shadow_coef,
    input  logic               coef_load,
    output logic [8*TAPS-1:0]  active_coef
);

    localparam int COUNT_WIDTH = $clog2(TAPS + 1);

    logic [39:0]                     port_data;
    logic                            port_valid;
    logic [3:0][TAPS-1:0][9:0]       operand_source;
    logic [3:0][TAPS-1:0][9:0]       operand;
    logic [3:0]                      stage_valid;
    logic [TAPS-1:0][3:0]            load_negative;
    logic [TAPS-1:0][3:0]            load_select_one;
    logic [TAPS-1:0][3:0]            load_select_two;
    logic [COUNT_WIDTH-1:0]          load_count;
    logic [TAPS-1:0][3:0]            bank_negative [4];
    logic [TAPS-1:0][3:0]            bank_select_one [4];
    logic [TAPS-1:0][3:0]            bank_select_two [4];
    logic [COUNT_WIDTH-1:0]          bank_count [4];
    logic [3:0][9:0]                 phase_result;
    logic [3:0]                      phase_clipping;

    // Register the port, zeroing invalid words (F0)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_data <= '0;
            port_valid <= 1'b0;
        end else begin
            port_data <= in_valid ? in_data : '0;
            port_valid <= in_valid;
        end
    end

    // Choose the source of each operand copy x(p,k), which holds x[4m+p-k].
    // Copies with k <= p load from the port register. The others load from a
    // copy that held their sample one word earlier, so no bit drives more than
    // four copies.
    for (genvar phase = 0; phase < 4; phase++) begin : phase_copies
        for (genvar tap = 0; tap < TAPS; tap++) begin : tap_copies
            if (tap <= phase) begin : from_port
                assign operand_source[phase][tap] = port_data[10*(phase-tap) +: 10];
            end else if (tap >= 4) begin : from_same_phase
                assign operand_source[phase][tap] = operand[phase][tap-4];
            end else begin : from_newest
                assign operand_source[phase][tap] = operand[phase-tap+4][0];
            end
        end
    end

    // Load the operand copies (F1)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand <= '0;
        end else begin
            operand <= operand_source;
        end
    end

    // Carry valid alongside the word through F1 to F4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:0], port_valid};
        end
    end

    // Encode the shadow bank once for all phases
    peq_fir_encode #(
        .TAPS(TAPS)
    ) u_encode (
        .coefficients(shadow_coef),
        .negative(load_negative),
        .select_one(load_select_one),
        .select_two(load_select_two),
        .negative_count(load_count)
    );

    for (genvar phase = 0; phase < 4; phase++) begin : phases
        peq_fir_bank #(
            .TAPS(TAPS)
        ) u_bank (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .load(coef_load),
            .load_negative(load_negative),
            .load_select_one(load_select_one),
            .load_select_two(load_select_two),
            .load_count(load_count),
            .negative(bank_negative[phase]),
            .select_one(bank_select_one[phase]),
            .select_two(bank_select_two[phase]),
            .negative_count(bank_count[phase])
        );

        peq_fir_phase #(
            .TAPS(TAPS)
        ) u_phase (
            .clk(clk),
            .rst_n(rst_n),
            .operands(operand[phase]),
            .negative(bank_negative[phase]),
            .select_one(bank_select_one[phase]),
            .select_two(bank_select_two[phase]),
            .negative_count(bank_count[phase]),
            .result(phase_result[phase]),
            .clipping(phase_clipping[phase])
        );
    end

    // Flag a valid word with a saturated sample while it is rounded (F4), one
    // cycle before the word reaches the output register
    assign clip = stage_valid[2] & (|phase_clipping);

    // Register the output (F5)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
            out_valid <= 1'b0;
        end else begin
            out_data <= phase_result;
            out_valid <= stage_valid[3];
        end
    end

    // Decode the Booth digits of phase 0 back to 8-bit values
    for (genvar tap = 0; tap < TAPS; tap++) begin : active_taps
        for (genvar digit = 0; digit < 4; digit++) begin : digits
            assign active_coef[8*tap+2*digit+1] = bank_negative[0][tap][digit];
            if (digit == 0) begin : first
                assign active_coef[8*tap] = bank_select_one[0][tap][0];
            end else begin : later
                assign active_coef[8*tap+2*digit] = bank_select_one[0][tap][digit] ^ bank_negative[0][tap][digit-1];
            end
        end
    end

endmodule
