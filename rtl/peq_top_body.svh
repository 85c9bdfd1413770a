// Pre-equalizer body

    // Size the feedback paths
    localparam int FB_WORD = 4 * FB_BITS;
    localparam int SUM_BITS = FB_BITS + 10;
    localparam int GAIN_BITS = FB_BITS > 12 ? 3 : 2;

    // Synchronize the resets
    logic core_rst_n;
    logic apb_rst_n;

    peq_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    peq_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // Carry APB transfers into the core
    logic        req_valid;
    logic        req_write;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic        rsp_valid;
    logic [31:0] rsp_rdata;
    logic        rsp_err;

    peq_apb_bridge u_apb_bridge (
        .pclk       (pclk),
        .apb_rst_n  (apb_rst_n),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .req_valid  (req_valid),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .rsp_valid  (rsp_valid),
        .rsp_rdata  (rsp_rdata),
        .rsp_err    (rsp_err)
    );

    // Decode registers and commands
    logic                 cont;
    logic                 hold;
    logic [GAIN_BITS-1:0] gain;
    logic [4:0]           step;
    logic [7:0]           settle;
    logic [5:0]           delay;
    logic                 trigger_command;
    logic                 search_start;
    logic                 update_command;
    logic                 load_request;
    logic                 w_write;
    logic [3:0]           w_index;
    logic [15:0]          w_data;
    logic                 window_request_tx;
    logic                 window_request_fb;
    logic [7:0]           window_addr;
    logic                 window_answer;
    logic                 window_error;
    logic                 capturing;
    logic                 swap_pending;
    logic                 capture_busy;
    logic                 swap;
    logic                 read_pair;
    logic                 read_ready;
    logic [7:0]           capture_count;
    logic                 sequencer_trigger;
    logic                 update_start;
    logic                 sequencer_start;
    logic                 update_first_read;
    logic                 coef_load;
    logic                 load_due;
    logic                 load_pending;
    logic                 update_loaded;
    logic                 updating;
    logic                 search_busy;
    logic                 search_result_valid;
    logic [5:0]           search_lag;
    logic [SUM_BITS-1:0]  search_peak;
    logic                 update_busy;
    logic                 update_engine_reading;
    logic                 shadow_valid;
    logic [8*TAPS-1:0]    shadow_coef;
    logic [16*TAPS-1:0]   weights;
    logic [8*TAPS-1:0]    active_coef;
    logic [47:0]          tx_rdata;
    logic [FB_WORD-1:0]   fb_rdata;
    logic                 fir_clip;

    peq_regs #(
        .TAPS    (TAPS),
        .FB_BITS (FB_BITS)
    ) u_regs (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .req_valid           (req_valid),
        .req_write           (req_write),
        .req_addr            (req_addr),
        .req_wdata           (req_wdata),
        .rsp_valid           (rsp_valid),
        .rsp_rdata           (rsp_rdata),
        .rsp_err             (rsp_err),
        .cont                (cont),
        .hold                (hold),
        .gain                (gain),
        .step                (step),
        .settle              (settle),
        .delay               (delay),
        .trigger_command     (trigger_command),
        .search_start        (search_start),
        .update_command      (update_command),
        .load_request        (load_request),
        .w_write             (w_write),
        .w_index             (w_index),
        .w_data              (w_data),
        .window_request_tx   (window_request_tx),
        .window_request_fb   (window_request_fb),
        .window_addr         (window_addr),
        .window_answer       (window_answer),
        .window_error        (window_error),
        .capturing           (capturing),
        .swap_pending        (swap_pending),
        .capture_busy        (capture_busy),
        .read_pair           (read_pair),
        .read_ready          (read_ready),
        .capture_count       (capture_count),
        .update_first_read   (update_first_read),
        .updating            (updating),
        .update_loaded       (update_loaded),
        .load_pending        (load_pending),
        .coef_load           (coef_load),
        .search_result_valid (search_result_valid),
        .search_lag          (search_lag),
        .search_peak         (search_peak),
        .weights             (weights),
        .active_coef         (active_coef),
        .tx_rdata            (tx_rdata),
        .fb_rdata            (fb_rdata),
        .fir_clip            (fir_clip)
    );

    // Order captures, updates and loads
    peq_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .cont              (cont),
        .settle            (settle),
        .update_command    (update_command),
        .load_request      (load_request),
        .shadow_valid      (shadow_valid),
        .swap              (swap),
        .capturing         (capturing),
        .sequencer_trigger (sequencer_trigger),
        .update_start      (update_start),
        .sequencer_start   (sequencer_start),
        .update_first_read (update_first_read),
        .coef_load         (coef_load),
        .load_due          (load_due),
        .load_pending      (load_pending),
        .update_loaded     (update_loaded),
        .updating          (updating)
    );

    // Capture into the memory pairs
    logic                    search_rd_en;
    logic [7:0]              search_rd_fb_addr;
    logic                    search_rd_tx_en;
    logic [7:0]              search_rd_tx_addr;
    logic                    search_rd_last;
    logic                    update_rd_en;
    logic [7:0]              update_rd_fb_addr;
    logic                    update_rd_tx_en;
    logic [7:0]              update_rd_tx_addr;
    logic                    update_rd_last;
    logic [1:0]              memory_write;
    logic [1:0]              tx_enable;
    logic [1:0][7:0]         tx_addr;
    logic [47:0]             tx_wdata;
    logic [1:0][47:0]        tx_memory_rdata;
    logic [1:0]              fb_enable;
    logic [1:0][7:0]         fb_addr;
    logic [FB_WORD-1:0]      fb_wdata;
    logic [1:0][FB_WORD-1:0] fb_memory_rdata;

    peq_capture #(
        .FB_BITS (FB_BITS)
    ) u_capture (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .tx_in_data        (tx_in_data),
        .tx_in_valid       (tx_in_valid),
        .fb_in_data        (fb_in_data),
        .trigger_command   (trigger_command),
        .sequencer_trigger (sequencer_trigger),
        .sequencer_start   (sequencer_start),
        .load_due          (load_due),
        .hold              (hold),
        .capturing         (capturing),
        .swap_pending      (swap_pending),
        .capture_busy      (capture_busy),
        .swap              (swap),
        .read_pair         (read_pair),
        .read_ready        (read_ready),
        .capture_count     (capture_count),
        .search_start      (search_start),
        .search_rd_en      (search_rd_en),
        .search_rd_fb_addr (search_rd_fb_addr),
        .search_rd_tx_en   (search_rd_tx_en),
        .search_rd_tx_addr (search_rd_tx_addr),
        .search_rd_last    (search_rd_last),
        .update_start      (update_start),
        .update_rd_en      (update_rd_en),
        .update_rd_fb_addr (update_rd_fb_addr),
        .update_rd_tx_en   (update_rd_tx_en),
        .update_rd_tx_addr (update_rd_tx_addr),
        .update_rd_last    (update_rd_last),
        .window_request_tx (window_request_tx),
        .window_request_fb (window_request_fb),
        .window_addr       (window_addr),
        .window_answer     (window_answer),
        .window_error      (window_error),
        .tx_rdata          (tx_rdata),
        .fb_rdata          (fb_rdata),
        .memory_write      (memory_write),
        .tx_enable         (tx_enable),
        .tx_addr           (tx_addr),
        .tx_wdata          (tx_wdata),
        .tx_memory_rdata   (tx_memory_rdata),
        .fb_enable         (fb_enable),
        .fb_addr           (fb_addr),
        .fb_wdata          (fb_wdata),
        .fb_memory_rdata   (fb_memory_rdata)
    );

    // Place the capture memories
    peq_sram_256x48 u_sram_tx0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .enable    (tx_enable[0]),
        .write     (memory_write[0]),
        .addr      (tx_addr[0]),
        .wdata     (tx_wdata),
        .rdata     (tx_memory_rdata[0])
    );

    peq_sram_fb u_sram_fb0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .enable    (fb_enable[0]),
        .write     (memory_write[0]),
        .addr      (fb_addr[0]),
        .wdata     (fb_wdata),
        .rdata     (fb_memory_rdata[0])
    );

    peq_sram_256x48 u_sram_tx1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .enable    (tx_enable[1]),
        .write     (memory_write[1]),
        .addr      (tx_addr[1]),
        .wdata     (tx_wdata),
        .rdata     (tx_memory_rdata[1])
    );

    peq_sram_fb u_sram_fb1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .enable    (fb_enable[1]),
        .write     (memory_write[1]),
        .addr      (fb_addr[1]),
        .wdata     (fb_wdata),
        .rdata     (fb_memory_rdata[1])
    );

    // Search for the loop delay
    peq_delay_est #(
        .FB_BITS (FB_BITS)
    ) u_delay_est (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (search_start),
        .busy         (search_busy),
        .result_valid (search_result_valid),
        .result_lag   (search_lag),
        .result_peak  (search_peak),
        .rd_en        (search_rd_en),
        .rd_fb_addr   (search_rd_fb_addr),
        .rd_tx_en     (search_rd_tx_en),
        .rd_tx_addr   (search_rd_tx_addr),
        .rd_last      (search_rd_last),
        .fb_rdata     (fb_rdata),
        .tx_rdata     (tx_rdata)
    );

    // Adapt the coefficients
    peq_lms #(
        .TAPS    (TAPS),
        .FB_BITS (FB_BITS)
    ) u_lms (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (update_start),
        .delay        (delay),
        .gain         (gain),
        .step         (step),
        .reading      (update_engine_reading),
        .busy         (update_busy),
        .shadow_valid (shadow_valid),
        .shadow_coef  (shadow_coef),
        .weights      (weights),
        .w_write      (w_write),
        .w_index      (w_index),
        .w_data       (w_data),
        .load_request (load_request),
        .rd_en        (update_rd_en),
        .rd_fb_addr   (update_rd_fb_addr),
        .rd_tx_en     (update_rd_tx_en),
        .rd_tx_addr   (update_rd_tx_addr),
        .rd_last      (update_rd_last),
        .fb_rdata     (fb_rdata),
        .tx_rdata     (tx_rdata)
    );

    // Filter the transmit stream
    peq_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .in_data     (tx_in_data),
        .in_valid    (tx_in_valid),
        .out_data    (tx_out_data),
        .out_valid   (tx_out_valid),
        .clip        (fir_clip),
        .shadow_coef (shadow_coef),
        .coef_load   (coef_load),
        .active_coef (active_coef)
    );

    // Carry the return path across
    peq_passthrough u_passthrough (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_data   (rp_in_data),
        .in_valid  (rp_in_valid),
        .out_data  (rp_out_data),
        .out_valid (rp_out_valid)
    );

    // Leave the scan chains to scan insertion
    assign scan_out = 9'd0;

    // Tie off the unused inputs and engine flags
    logic unused_bits;

    assign unused_bits = ^{scan_in, search_busy, update_busy, update_engine_reading};
