// AXI write responses
module tbr_axi_resp (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       b_push,
  input  logic [1:0] b_slice,
  input  logic [3:0] b_ctx,
  input  logic       b_last,
  output logic       b_full,
  input  logic       axi_bvalid,
  output logic       axi_bready,
  input  logic [1:0] axi_bresp,
  output logic       comp_valid,
  output logic [1:0] comp_slice,
  output logic [3:0] comp_ctx,
  output logic       comp_err,
  output logic       comp_last
);

  localparam int DEPTH = 16;
  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][6:0] burst;
  logic [PW:0]           wptr;
  logic [PW:0]           rptr;
  logic                  empty;
  logic                  response;
  logic                  b_valid_q;
  logic [1:0]            b_resp_q;

  // Register the response channel at the port, since the response registers sit far from the
  // AXI pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp_q <= axi_bresp;
  end

  assign empty = (wptr == rptr);
  assign b_full = (wptr[PW-1:0] == rptr[PW-1:0]) && (wptr[PW] != rptr[PW]);
  assign response = b_valid_q && !empty;

  // Bursts in address order, one response each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr <= '0;
      rptr <= '0;
    end else begin
      if (b_push) begin
        wptr <= wptr + 1'b1;
      end
      if (response) begin
        rptr <= rptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      burst[wptr[PW-1:0]] <= {b_slice, b_ctx, b_last};
    end
  end

  // Ready except in reset
  // Drive the ready from the registered reset itself, so that it falls in the first cycle in
  // which this logic is in reset. A flop cleared by that reset would stay 1 for one more cycle.
  assign axi_bready = rst_n;

  // Response of each burst to its context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_valid <= 1'b0;
    end else begin
      comp_valid <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (response) begin
      {comp_slice, comp_ctx, comp_last} <= burst[rptr[PW-1:0]];
      comp_err <= (b_resp_q != 2'b00);
    end
  end

endmodule
