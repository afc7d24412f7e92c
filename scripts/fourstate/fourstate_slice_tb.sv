// Four-state reset bench of tbr_slice

`timescale 1ns / 1ps

module fourstate_slice_tb;

  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 6;
  localparam int RUN_CYCLES = 400;
  localparam logic [3:0] PROBE_REGISTER = 4'd8;

  // Clock
  logic core_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Inputs at their idle values
  logic         core_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [127:0] dec_data = '0;
  logic [3:0]   dec_ctx = '0;
  logic [7:0]   dec_cb = '0;
  logic         dec_first = 1'b0;
  logic         dec_last = 1'b0;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic [15:0]  rd_strb;
  logic [27:0]  rd_addr;
  logic [3:0]   rd_ctx;
  logic         rd_end;
  logic         rd_last;
  logic [1:0]   rd_credit = '0;
  logic [7:0]   rd_fill = '0;
  logic         vd_valid;
  logic [3:0]   vd_ctx;
  logic [3:0]   vd_gen;
  logic         vd_pass;
  logic         vd_cbfail;
  logic [7:0]   vd_resume;
  logic [7:0]   vd_slot;
  logic [31:0]  vd_addr;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;

  tbr_slice dut (.*);

  // Track configuration reads, whose data comes two cycles later
  logic [1:0] read_stage = '0;

  always @(posedge core_clk) begin
    read_stage <= {read_stage[0], cfg_valid && !cfg_write};
  end

  // Unknown-value checks
  bit checking = 1'b0;
  int control_samples = 0;
  int data_samples = 0;
  int unknown_count = 0;

  task automatic check_control(input string name, input logic [255:0] value);
    control_samples++;
    if (^value === 1'bx) begin
      unknown_count++;
      $display("ERROR: %0.3f ns: control output %s is X or Z", $realtime, name);
    end
  endtask

  task automatic check_data(input string name, input logic valid, input logic [255:0] value);
    if (valid === 1'b1) begin
      data_samples++;
      if (^value === 1'bx) begin
        unknown_count++;
        $display("ERROR: %0.3f ns: data output %s is X or Z while its valid is 1", $realtime, name);
      end
    end
  endtask

  // Sample the outputs mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      check_control("scan_out", scan_out);
      check_control("dec_ready", dec_ready);
      check_control("rd_valid", rd_valid);
      check_control("rd_end", rd_end);
      check_control("rd_last", rd_last);
      check_control("vd_valid", vd_valid);
      check_data("rd_data", rd_valid, rd_data);
      check_data("rd_strb", rd_valid, rd_strb);
      check_data("rd_addr", rd_valid, rd_addr);
      check_data("rd_ctx", rd_valid, rd_ctx);
      check_data("vd_ctx", vd_valid, vd_ctx);
      check_data("vd_gen", vd_valid, vd_gen);
      check_data("vd_pass", vd_valid, vd_pass);
      check_data("vd_cbfail", vd_valid, vd_cbfail);
      check_data("vd_resume", vd_valid, vd_resume);
      check_data("vd_slot", vd_valid, vd_slot);
      check_data("vd_addr", vd_valid, vd_addr);
      check_data("cfg_rdata", read_stage[1], cfg_rdata);
    end
  end

  // Assert the reset, unless a plusarg leaves it out
  initial begin
    if ($test$plusargs("skip_core_reset"))
      $display("note: core_rst_n is never asserted (+skip_core_reset)");
    else
      core_rst_n = 1'b0;
    $display("reset asserted, inputs idle");
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    checking = 1'b1;
  end

  // Release, run idle, then read one slice register so that cfg_rdata is sampled once
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(negedge core_clk);
    $display("%0d idle cycles after reset done at %0.3f ns", RUN_CYCLES, $realtime);

    cfg_addr = PROBE_REGISTER;
    cfg_valid = 1'b1;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    @(negedge core_clk);
    $display("register %0d read returned %h", PROBE_REGISTER, cfg_rdata);
    repeat (4) @(negedge core_clk);

    $display("control samples %0d, qualified data samples %0d, unknown samples %0d",
             control_samples, data_samples, unknown_count);
    if (unknown_count == 0 && control_samples > 0 && data_samples > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
