// Pre-equalizer top, 14-bit feedback

module peq14_top #(
    parameter int TAPS = 8,
    localparam int FB_BITS = 14
) (
`include "peq_top_ports.svh"
);

`include "peq_top_body.svh"

endmodule
