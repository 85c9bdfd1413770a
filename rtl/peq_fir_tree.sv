// Carry-save tree of one phase

module peq_fir_tree #(
    parameter int                           WIDTH    = 21,
    parameter int                           ROWS     = 33,
    parameter int                           CUT_ROWS = 4,
    parameter int                           DROPPED  = 0,
    parameter logic [ROWS-1:0][WIDTH-1:0]   LIVE     = '1
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum_row,
    output logic [WIDTH-1:0]           carry_row
);

    // Trace which bits can be set through the same levels as the logic
    function automatic logic [ROWS-1:0][WIDTH-1:0] reduce_live(
        input logic [ROWS-1:0][WIDTH-1:0] live,
        input int                         rows_in,
        input int                         rows_out
    );
        logic [ROWS-1:0][WIDTH-1:0] current;
        logic [ROWS-1:0][WIDTH-1:0] next;
        int count;
        int groups;
        current = live;
        count = rows_in;
        while (count > rows_out) begin
            groups = count / 3;
            next = '0;
            for (int group = 0; group < groups; group++) begin
                next[2*group] = current[3*group] | current[3*group+1] | current[3*group+2];
                next[2*group+1] = ((current[3*group] & current[3*group+1]) | (current[3*group] & current[3*group+2]) | (current[3*group+1] & current[3*group+2])) << 1;
            end
            for (int row = 3 * groups; row < count; row++) begin
                next[row-groups] = current[row];
            end
            current = next;
            count = count - groups;
        end
        return current;
    endfunction

    // Trace back which input bits can reach the needed output bits
    function automatic logic [ROWS-1:0][WIDTH-1:0] reduce_needed(
        input logic [ROWS-1:0][WIDTH-1:0] needed_out,
        input int                         rows_in,
        input int                         rows_out
    );
        int counts [ROWS+1];
        int levels;
        int groups;
        logic [ROWS-1:0][WIDTH-1:0] needed;
        logic [ROWS-1:0][WIDTH-1:0] previous;
        counts[0] = rows_in;
        levels = 0;
        while (counts[levels] > rows_out) begin
            counts[levels+1] = counts[levels] - counts[levels] / 3;
            levels++;
        end
        needed = needed_out;
        for (int level = levels - 1; level >= 0; level--) begin
            groups = counts[level] / 3;
            previous = '0;
            for (int group = 0; group < groups; group++) begin
                for (int member = 0; member < 3; member++) begin
                    previous[3*group+member] = needed[2*group] | (needed[2*group+1] >> 1);
                end
            end
            for (int row = 3 * groups; row < counts[level]; row++) begin
                previous[row] = needed[row-groups];
            end
            needed = previous;
        end
        return needed;
    endfunction

    // Keep the final bits at and above DROPPED, and those below it from the
    // lowest place where both rows can be set, since only their carry is read
    function automatic logic [ROWS-1:0][WIDTH-1:0] final_needed(
        input logic [WIDTH-1:0] sum_live,
        input logic [WIDTH-1:0] carry_live
    );
        logic [ROWS-1:0][WIDTH-1:0] needed;
        logic carry_possible;
        needed = '0;
        carry_possible = 1'b0;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            carry_possible = carry_possible | (sum_live[bit_index] & carry_live[bit_index]);
            needed[0][bit_index] = sum_live[bit_index] & (carry_possible | (bit_index >= DROPPED));
            needed[1][bit_index] = carry_live[bit_index] & (carry_possible | (bit_index >= DROPPED));
        end
        return needed;
    endfunction

    localparam logic [ROWS-1:0][WIDTH-1:0] CUT_FULL = reduce_live(LIVE, ROWS, CUT_ROWS);
    localparam logic [ROWS-1:0][WIDTH-1:0] LAST_FULL = reduce_live(CUT_FULL, CUT_ROWS, 2);
    localparam logic [ROWS-1:0][WIDTH-1:0] LAST_KEEP = final_needed(LAST_FULL[0], LAST_FULL[1]);
    localparam logic [ROWS-1:0][WIDTH-1:0] CUT_KEEP = CUT_FULL & reduce_needed(LAST_KEEP, CUT_ROWS, 2);
    localparam logic [CUT_ROWS-1:0][WIDTH-1:0] CUT_LIVE = CUT_KEEP[CUT_ROWS-1:0];
    localparam logic [1:0][WIDTH-1:0] LAST_LIVE = LAST_KEEP[1:0];

    logic [ROWS-1:0][WIDTH-1:0]     first_in;
    logic [CUT_ROWS-1:0][WIDTH-1:0] first_out;
    logic [CUT_ROWS-1:0][WIDTH-1:0] cut_rows;
    logic [1:0][WIDTH-1:0]          last_out;
    logic [1:0][WIDTH-1:0]          last_rows;

    // Clear the bits that the live map calls empty
    assign first_in = rows & LIVE;

    // Compress in F2
    peq_fir_csa_levels #(
        .WIDTH(WIDTH),
        .ROWS_IN(ROWS),
        .ROWS_OUT(CUT_ROWS)
    ) u_first (
        .rows_in(first_in),
        .rows_out(first_out)
    );

    // Register only the bits that can be set and are read
    for (genvar row = 0; row < CUT_ROWS; row++) begin : cut_registers
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bits
            if (CUT_LIVE[row][bit_index]) begin : live
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        cut_rows[row][bit_index] <= 1'b0;
                    end else begin
                        cut_rows[row][bit_index] <= first_out[row][bit_index];
                    end
                end
            end else begin : empty
                assign cut_rows[row][bit_index] = 1'b0;
            end
        end
    end

    // Compress to two rows in F3
    peq_fir_csa_levels #(
        .WIDTH(WIDTH),
        .ROWS_IN(CUT_ROWS),
        .ROWS_OUT(2)
    ) u_last (
        .rows_in(cut_rows),
        .rows_out(last_out)
    );

    for (genvar row = 0; row < 2; row++) begin : last_registers
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bits
            if (LAST_LIVE[row][bit_index]) begin : live
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        last_rows[row][bit_index] <= 1'b0;
                    end else begin
                        last_rows[row][bit_index] <= last_out[row][bit_index];
                    end
                end
            end else begin : empty
                assign last_rows[row][bit_index] = 1'b0;
            end
        end
    end

    assign sum_row = last_rows[0];
    assign carry_row = last_rows[1];

endmodule
