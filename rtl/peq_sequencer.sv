// Update sequencer and active bank load

module peq_sequencer (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       cont,
    input  logic [7:0] settle,
    input  logic       update_command,
    input  logic       load_request,
    input  logic       shadow_valid,
    input  logic       swap,
    input  logic       capturing,

    output logic       sequencer_trigger,
    output logic       update_start,
    output logic       sequencer_start,
    output logic       update_first_read,
    output logic       coef_load,
    output logic       load_due,
    output logic       load_pending,
    output logic       update_loaded,
    output logic       updating
);

    logic       cont_previous;
    logic       first_update;
    logic       settle_armed;
    logic [7:0] settle_count;
    logic       load_request_previous;
    logic       pending_update;
    logic [1:0] updates_in_flight;

    // Hold the active bank load while a capture runs
    // The shadow bank answers a load request in the next cycle, so a shadow
    // pulse right after a request is a load command and not an update result.
    logic shadow_update;
    logic load_is_update;

    assign load_due = shadow_valid | load_pending;
    assign coef_load = load_due & ~capturing;
    assign shadow_update = ~load_request_previous;
    assign load_is_update = load_pending ? pending_update : shadow_update;
    assign update_loaded = coef_load & load_is_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_request_previous <= 1'b0;
            load_pending <= 1'b0;
            pending_update <= 1'b0;
        end else begin
            load_request_previous <= load_request;
            load_pending <= load_due & capturing;
            if (shadow_valid && capturing) begin
                pending_update <= shadow_update;
            end
        end
    end

    // Start the next update at each swap in continuous mode
    assign sequencer_start = cont & swap;
    assign update_start = update_command | sequencer_start;

    // Count the updates between start and load
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            updates_in_flight <= 2'd0;
            update_first_read <= 1'b0;
        end else begin
            updates_in_flight <= updates_in_flight + {1'b0, update_start} - {1'b0, update_loaded};
            update_first_read <= update_start;
        end
    end

    assign updating = updates_in_flight != 2'd0;

    // Trigger captures in continuous mode
    // The first capture follows the mode bit, the second the first swap, and
    // every later one starts SETTLE cycles after an update has loaded. A load
    // is known only in its own cycle, so SETTLE values of 0 and 1 both start
    // the capture in the cycle after the load.
    logic settle_now;
    logic settle_expired;

    assign settle_now = update_loaded & (settle[7:1] == 7'd0);
    assign settle_expired = settle_armed & (settle_count == 8'd1);
    assign sequencer_trigger = cont & (~cont_previous | (first_update & swap) | settle_now | settle_expired);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cont_previous <= 1'b0;
            first_update <= 1'b0;
            settle_armed <= 1'b0;
            settle_count <= 8'd0;
        end else begin
            cont_previous <= cont;
            first_update <= cont & (~cont_previous | (first_update & ~swap));
            settle_armed <= cont & ((update_loaded & ~settle_now) | (settle_armed & ~settle_expired));
            if (update_loaded) begin
                settle_count <= settle - 8'd1;
            end else if (settle_armed) begin
                settle_count <= settle_count - 8'd1;
            end
        end
    end

endmodule
