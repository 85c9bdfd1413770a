// Booth encoder of the shadow bank

module peq_fir_encode #(
    parameter int TAPS = 8
) (
    input  logic [8*TAPS-1:0]          coefficients,
    output logic [TAPS-1:0][3:0]       negative,
    output logic [TAPS-1:0][3:0]       select_one,
    output logic [TAPS-1:0][3:0]       select_two,
    output logic [$clog2(TAPS+1)-1:0]  negative_count
);

    // Recode each coefficient into four digits from -2 to 2
    for (genvar tap = 0; tap < TAPS; tap++) begin : taps
        for (genvar digit = 0; digit < 4; digit++) begin : digits
            logic high;
            logic middle;
            logic low;

            assign high = coefficients[8*tap+2*digit+1];
            assign middle = coefficients[8*tap+2*digit];
            if (digit == 0) begin : first
                assign low = 1'b0;
            end else begin : later
                assign low = coefficients[8*tap+2*digit-1];
            end

            assign negative[tap][digit] = high;
            assign select_one[tap][digit] = middle ^ low;
            assign select_two[tap][digit] = high ? ~(middle | low) : (middle & low);
        end
    end

    // Count the negative coefficients, whose top-digit plus-one has no free slot in the rows
    always_comb begin
        negative_count = '0;
        for (int tap = 0; tap < TAPS; tap++) begin
            negative_count = negative_count + {{($clog2(TAPS+1)-1){1'b0}}, coefficients[8*tap+7]};
        end
    end

endmodule
