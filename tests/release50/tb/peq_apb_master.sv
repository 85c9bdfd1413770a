// APB master for the testbench

`timescale 1ns / 1ps

module peq_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  longint      clock_cycle,

  // Requests from the bench, one at a time
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  input  logic        request_keep,
  output logic        response,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        response_aborted,
  output logic        response_timed_out,
  output logic        response_unknown,
  output longint      start_cycle,
  output longint      end_cycle,
  output logic        busy,

  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 400;

  // Drive a little after the edge, so that the design samples the old values there
  localparam real DRIVE_DELAY = 1.0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    response = 1'b0;
    response_data = '0;
    response_error = 1'b0;
    response_aborted = 1'b0;
    response_timed_out = 1'b0;
    response_unknown = 1'b0;
    start_cycle = 0;
    end_cycle = 0;
    busy = 1'b0;
    forever begin
      wait (request === 1'b1);
      busy = 1'b1;
      transfer();
      busy = 1'b0;
      response = 1'b1;
      wait (request !== 1'b1);
      response = 1'b0;
    end
  end

  // Run one transfer
  // A low presetn ends it at the next edge, as a master in reset would,
  // unless the bench asks for a master that stays out of that reset.
  task automatic transfer();
    int waited;
    response_aborted = 1'b0;
    response_timed_out = 1'b0;
    response_unknown = 1'b0;
    response_data = '0;
    response_error = 1'b0;
    waited = 0;

    // Setup phase
    @(posedge pclk);
    start_cycle = clock_cycle;
    #(DRIVE_DELAY);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_data;

    // Access phase
    @(posedge pclk);
    if (!presetn && !request_keep) begin
      response_aborted = 1'b1;
    end else begin
      #(DRIVE_DELAY);
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn && !request_keep) begin
          response_aborted = 1'b1;
          break;
        end
        if ($isunknown(pready)) begin
          response_unknown = 1'b1;
          break;
        end
        if (pready) begin
          break;
        end
        waited++;
        if (waited >= TIMEOUT_CYCLES) begin
          response_timed_out = 1'b1;
          break;
        end
      end
    end

    // Completion
    if (!response_aborted && !response_timed_out && !response_unknown) begin
      response_error = pslverr;
      response_data = prdata;
      if ($isunknown(pslverr)) response_unknown = 1'b1;
      if (!request_write && !pslverr && $isunknown(prdata)) response_unknown = 1'b1;
    end
    end_cycle = clock_cycle;
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
