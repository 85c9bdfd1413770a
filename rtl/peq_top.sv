// Pre-equalizer top, 12-bit feedback

module peq_top #(
    parameter int TAPS = 8,
    localparam int FB_BITS = 12
) (
`include "peq_top_ports.svh"
);

`include "peq_top_body.svh"

endmodule
