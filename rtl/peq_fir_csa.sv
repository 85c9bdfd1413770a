// Carry-save adder row

module peq_fir_csa #(
    parameter int WIDTH = 21
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-2:0] majority;

    assign sum = a ^ b ^ c;

    // Drop the top carry, since the sum wraps at WIDTH bits
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign carry = {majority, 1'b0};

endmodule
