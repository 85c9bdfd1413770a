// Radix-4 Booth rows of one product

module peq_fir_booth (
    input  logic [9:0]       operand,
    input  logic [3:0]       negative,
    input  logic [3:0]       select_one,
    input  logic [3:0]       select_two,
    output logic [3:0][10:0] rows
);

    logic [10:0] once;
    logic [10:0] twice;

    assign once = {operand[9], operand};
    assign twice = {operand, 1'b0};

    // Select the multiple, complement it for a negative digit and flip the sign bit
    for (genvar digit = 0; digit < 4; digit++) begin : digits
        logic [10:0] magnitude;
        logic [10:0] signed_row;

        assign magnitude = ({11{select_one[digit]}} & once) | ({11{select_two[digit]}} & twice);
        assign signed_row = magnitude ^ {11{negative[digit]}};
        assign rows[digit] = {~signed_row[10], signed_row[9:0]};
    end

endmodule
