// Carry-save reduction levels

module peq_fir_csa_levels #(
    parameter int WIDTH    = 21,
    parameter int ROWS_IN  = 33,
    parameter int ROWS_OUT = 4
) (
    input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
    output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

    // Count the rows left after a number of levels
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS_IN;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    // Count the levels needed to reach ROWS_OUT
    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_after(levels) > ROWS_OUT) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();
    localparam int FINAL_ROWS = rows_after(LEVELS);

    logic [ROWS_IN-1:0][WIDTH-1:0] level_rows [LEVELS+1];

    assign level_rows[0] = rows_in;

    // Compress each group of three rows, then move the rest down
    for (genvar level = 0; level < LEVELS; level++) begin : levels
        localparam int COUNT = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : groups
            peq_fir_csa #(
                .WIDTH(WIDTH)
            ) u_csa (
                .a(level_rows[level][3*group]),
                .b(level_rows[level][3*group+1]),
                .c(level_rows[level][3*group+2]),
                .sum(level_rows[level+1][2*group]),
                .carry(level_rows[level+1][2*group+1])
            );
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : moves
            assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
        end

        for (genvar row = COUNT - GROUPS; row < ROWS_IN; row++) begin : empties
            assign level_rows[level+1][row] = '0;
        end
    end

    for (genvar row = 0; row < ROWS_OUT; row++) begin : outputs
        if (row < FINAL_ROWS) begin : used
            assign rows_out[row] = level_rows[LEVELS][row];
        end else begin : empty
            assign rows_out[row] = '0;
        end
    end

endmodule
