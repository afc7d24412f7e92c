// Four-state reset bench of tbr_top

`timescale 1ns / 1ps

module fourstate_top_tb;

  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 6;
  localparam int RUN_CYCLES = 400;
  localparam int ACK_TIMEOUT = 100;

  // Clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // reg_clk runs at 4.0 ns with an odd phase against core_clk
  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Inputs at their idle values
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         dec0_valid = 1'b0;
  logic         dec0_ready;
  logic [127:0] dec0_data = '0;
  logic [3:0]   dec0_ctx = '0;
  logic [7:0]   dec0_cb = '0;
  logic         dec0_first = 1'b0;
  logic         dec0_last = 1'b0;
  logic         dec1_valid = 1'b0;
  logic         dec1_ready;
  logic [127:0] dec1_data = '0;
  logic [3:0]   dec1_ctx = '0;
  logic [7:0]   dec1_cb = '0;
  logic         dec1_first = 1'b0;
  logic         dec1_last = 1'b0;
  logic         dec2_valid = 1'b0;
  logic         dec2_ready;
  logic [127:0] dec2_data = '0;
  logic [3:0]   dec2_ctx = '0;
  logic [7:0]   dec2_cb = '0;
  logic         dec2_first = 1'b0;
  logic         dec2_last = 1'b0;
  logic         dec3_valid = 1'b0;
  logic         dec3_ready;
  logic [127:0] dec3_data = '0;
  logic [3:0]   dec3_ctx = '0;
  logic [7:0]   dec3_cb = '0;
  logic         dec3_first = 1'b0;
  logic         dec3_last = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = '0;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         desc_credit = 1'b0;
  logic         slot_tick = 1'b0;
  logic [7:0]   slot_num = '0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  tbr_top dut (.*);

  // Unknown-value checks
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  int control_samples = 0;
  int data_samples = 0;
  int unknown_count = 0;
  int error_count = 0;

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

  // Sample the core_clk outputs mid-cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      check_control("scan_out", scan_out);
      check_control("dec0_ready", dec0_ready);
      check_control("dec1_ready", dec1_ready);
      check_control("dec2_ready", dec2_ready);
      check_control("dec3_ready", dec3_ready);
      check_control("axi_awvalid", axi_awvalid);
      check_control("axi_wvalid", axi_wvalid);
      check_control("axi_wlast", axi_wlast);
      check_control("axi_bready", axi_bready);
      check_control("desc_valid", desc_valid);
      check_data("axi_awaddr", axi_awvalid, axi_awaddr);
      check_data("axi_awlen", axi_awvalid, axi_awlen);
      check_data("axi_wdata", axi_wvalid, axi_wdata);
      check_data("axi_wstrb", axi_wvalid, axi_wstrb);
      check_data("desc_data", desc_valid, desc_data);
    end
  end

  // Sample the reg_clk outputs mid-cycle
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      check_control("csr_ack", csr_ack);
      check_data("csr_rdata", csr_ack, csr_rdata);
    end
  end

  // Assert both resets, unless a plusarg leaves one of them out
  initial begin
    if ($test$plusargs("skip_core_reset"))
      $display("note: core_rst_n is never asserted (+skip_core_reset)");
    else
      core_rst_n = 1'b0;
    if ($test$plusargs("skip_reg_reset"))
      $display("note: reg_rst_n is never asserted (+skip_reg_reset)");
    else
      reg_rst_n = 1'b0;
    $display("resets asserted, inputs idle");
  end

  // Check each domain once its reset has acted
  initial begin
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(negedge reg_clk);
    reg_checking = 1'b1;
  end

  // Release the resets in step with their clocks
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RESET_CYCLES / 4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reg_rst_n released at %0.3f ns", $realtime);
  end

  // Run idle, then read the ID register so that csr_rdata is sampled once
  initial begin
    int wait_cycles;
    repeat (RESET_CYCLES + RUN_CYCLES) @(negedge core_clk);
    $display("%0d idle cycles after reset done at %0.3f ns", RUN_CYCLES, $realtime);

    @(negedge reg_clk);
    csr_addr = 8'h00;
    csr_write = 1'b0;
    csr_req = 1'b1;
    wait_cycles = 0;
    while (csr_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (csr_ack !== 1'b1) begin
      $display("ERROR: no csr_ack within %0d reg_clk cycles of a read", ACK_TIMEOUT);
      error_count++;
    end else begin
      $display("ID read returned %h after %0d reg_clk cycles", csr_rdata, wait_cycles);
    end
    csr_req = 1'b0;
    wait_cycles = 0;
    while (csr_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    repeat (4) @(negedge reg_clk);

    $display("control samples %0d, qualified data samples %0d, unknown samples %0d",
             control_samples, data_samples, unknown_count);
    if (unknown_count == 0 && error_count == 0 && control_samples > 0 && data_samples > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
