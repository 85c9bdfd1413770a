// Capture and read pair control

module peq_capture #(
    parameter int FB_BITS = 12,
    localparam int FB_WORD = 4 * FB_BITS
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic [39:0]             tx_in_data,
    input  logic                    tx_in_valid,
    input  logic [FB_WORD-1:0]      fb_in_data,

    input  logic                    trigger_command,
    input  logic                    sequencer_trigger,
    input  logic                    sequencer_start,
    input  logic                    load_due,
    input  logic                    hold,
    output logic                    capturing,
    output logic                    swap_pending,
    output logic                    capture_busy,
    output logic                    swap,
    output logic                    read_pair,
    output logic                    read_ready,
    output logic [7:0]              capture_count,

    input  logic                    search_start,
    input  logic                    search_rd_en,
    input  logic [7:0]              search_rd_fb_addr,
    input  logic                    search_rd_tx_en,
    input  logic [7:0]              search_rd_tx_addr,
    input  logic                    search_rd_last,

    input  logic                    update_start,
    input  logic                    update_rd_en,
    input  logic [7:0]              update_rd_fb_addr,
    input  logic                    update_rd_tx_en,
    input  logic [7:0]              update_rd_tx_addr,
    input  logic                    update_rd_last,

    input  logic                    window_request_tx,
    input  logic                    window_request_fb,
    input  logic [7:0]              window_addr,
    output logic                    window_answer,
    output logic                    window_error,

    output logic [47:0]             tx_rdata,
    output logic [FB_WORD-1:0]      fb_rdata,

    output logic [1:0]              memory_write,
    output logic [1:0]              tx_enable,
    output logic [1:0][7:0]         tx_addr,
    output logic [47:0]             tx_wdata,
    input  logic [1:0][47:0]        tx_memory_rdata,
    output logic [1:0]              fb_enable,
    output logic [1:0][7:0]         fb_addr,
    output logic [FB_WORD-1:0]      fb_wdata,
    input  logic [1:0][FB_WORD-1:0] fb_memory_rdata
);

    // Index 0 of every pair vector is pair A (TX0, FB0), index 1 is pair B.
    logic [1:0] write_select;
    logic [1:0] search_select;
    logic [1:0] update_select;
    logic [1:0] window_tx_select;
    logic [1:0] window_fb_select;
    logic [7:0] write_address;
    logic       capture_request;
    logic       trigger_request;
    logic       search_reading;
    logic       update_reading;

    assign capturing = |write_select;
    assign search_reading = |search_select;
    assign update_reading = |update_select;

    // Swap when the capture is complete and the read pair is free next cycle
    // A start in this cycle is left out on purpose: the sequencer starts the
    // next update in the swap cycle, and that update reads the new pair.
    logic capture_last;
    logic capture_done;
    logic pair_free;
    logic read_pair_next;

    assign capture_done = capture_last | swap_pending;
    assign pair_free = ~hold & ~(search_reading & ~search_rd_last) & ~(update_reading & ~update_rd_last);
    assign swap = capture_done & pair_free;
    assign read_pair_next = read_pair ^ swap;

    // Start a capture once the fill pair is free
    // A load that is due while the last word is written goes first, and the
    // capture then starts one cycle later. A trigger that comes while an
    // update's result drains towards its load is held until the cycle after
    // the load, so the load keeps its fixed distance from the last read.
    logic trigger_accepted;
    logic trigger_ready;
    logic draining;
    logic fill_free;
    logic capture_start;
    logic capturing_next;

    assign capture_busy = capturing | swap_pending | capture_request | trigger_request;
    assign trigger_accepted = trigger_command & ~capture_busy;
    assign trigger_ready = ~draining & ~load_due;
    assign fill_free = ~(capturing & ~capture_last) & ~(capture_done & ~swap);
    assign capture_start = (((trigger_accepted | trigger_request) & trigger_ready) | sequencer_trigger | capture_request) & fill_free & ~(load_due & capturing);
    assign capturing_next = capture_start | (capturing & ~capture_last);

    // Track the pair state
    // The last write is flagged one word ahead, to keep the address compare
    // out of the swap decision.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pair <= 1'b0;
            read_ready <= 1'b0;
            swap_pending <= 1'b0;
            capture_request <= 1'b0;
            trigger_request <= 1'b0;
            draining <= 1'b0;
            capture_count <= 8'd0;
            write_address <= 8'd0;
            capture_last <= 1'b0;
        end else begin
            read_pair <= read_pair_next;
            read_ready <= read_ready | swap;
            swap_pending <= capture_done & ~swap;
            capture_request <= (sequencer_trigger | capture_request) & ~capture_start;
            trigger_request <= (trigger_accepted | trigger_request) & ~capture_start;
            draining <= update_rd_last | (draining & ~(load_due & ~capturing));
            capture_count <= capture_count + {7'd0, swap};
            write_address <= write_address + {7'd0, capturing};
            capture_last <= capturing & (write_address == 8'd254);
        end
    end

    // Accept a window read while no engine reads the pair
    // An update that the sequencer starts in this cycle reads in the next
    // one, where the window read would go, so it refuses the read.
    logic       window_request;
    logic       window_free;
    logic       window_refused;
    logic [2:0] window_stage;

    assign window_request = window_request_tx | window_request_fb;
    assign window_free = read_ready & ~search_reading & ~update_reading & ~sequencer_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_refused <= 1'b0;
            window_stage <= 3'd0;
        end else begin
            window_refused <= window_request & ~window_free;
            window_stage <= {window_stage[1:0], window_request & window_free};
        end
    end

    assign window_answer = window_refused | window_stage[2];
    assign window_error = window_refused;

    // Register the memory selects for the next cycle
    logic [1:0] read_next;
    logic [1:0] fill_next;
    logic       search_owner_next;
    logic       update_owner_next;

    assign read_next = {read_pair_next, ~read_pair_next};
    assign fill_next = ~read_next;
    assign search_owner_next = search_start | (search_reading & ~search_rd_last);
    assign update_owner_next = update_start | (update_reading & ~update_rd_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= 2'b00;
            search_select <= 2'b00;
            update_select <= 2'b00;
            window_tx_select <= 2'b00;
            window_fb_select <= 2'b00;
        end else begin
            write_select <= {2{capturing_next}} & fill_next;
            search_select <= {2{search_owner_next}} & read_next;
            update_select <= {2{update_owner_next}} & read_next;
            window_tx_select <= {2{window_request_tx & window_free}} & read_next;
            window_fb_select <= {2{window_request_fb & window_free}} & read_next;
        end
    end

    // Register the port words while a capture runs
    logic               port_clk;
    logic [40:0]        tx_word;
    logic [FB_WORD-1:0] fb_word;

    peq_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (capturing_next),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        tx_word <= {tx_in_valid, tx_in_data & {40{tx_in_valid}}};
        fb_word <= fb_in_data;
    end

    assign tx_wdata = {7'd0, tx_word};
    assign fb_wdata = fb_word;
    assign memory_write = write_select;

    // Drive the memory pins
    logic [1:0] tx_read;
    logic [1:0] fb_read;

    for (genvar p = 0; p < 2; p++) begin : pair
        assign tx_read[p] = (search_select[p] & search_rd_tx_en) | (update_select[p] & update_rd_tx_en) | window_tx_select[p];
        assign fb_read[p] = (search_select[p] & search_rd_en) | (update_select[p] & update_rd_en) | window_fb_select[p];
        assign tx_enable[p] = write_select[p] | tx_read[p];
        assign fb_enable[p] = write_select[p] | fb_read[p];
        assign tx_addr[p] = ({8{write_select[p]}} & write_address)
                          | ({8{search_select[p]}} & search_rd_tx_addr)
                          | ({8{update_select[p]}} & update_rd_tx_addr)
                          | ({8{window_tx_select[p]}} & window_addr);
        assign fb_addr[p] = ({8{write_select[p]}} & write_address)
                          | ({8{search_select[p]}} & search_rd_fb_addr)
                          | ({8{update_select[p]}} & update_rd_fb_addr)
                          | ({8{window_fb_select[p]}} & window_addr);
    end

    // Carry the pair select down the read pipeline
    logic [1:0] tx_read_1;
    logic [1:0] tx_read_2;
    logic [1:0] fb_read_1;
    logic [1:0] fb_read_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_read_1 <= 2'b00;
            tx_read_2 <= 2'b00;
            fb_read_1 <= 2'b00;
            fb_read_2 <= 2'b00;
        end else begin
            tx_read_1 <= tx_read;
            tx_read_2 <= tx_read_1;
            fb_read_1 <= fb_read;
            fb_read_2 <= fb_read_1;
        end
    end

    // Select the read pair data
    // A slot without a read gives zeros, so a transmit read left out by the
    // engine arrives as a zero word.
    assign tx_rdata = ({48{tx_read_2[0]}} & tx_memory_rdata[0]) | ({48{tx_read_2[1]}} & tx_memory_rdata[1]);
    assign fb_rdata = ({FB_WORD{fb_read_2[0]}} & fb_memory_rdata[0]) | ({FB_WORD{fb_read_2[1]}} & fb_memory_rdata[1]);

endmodule
