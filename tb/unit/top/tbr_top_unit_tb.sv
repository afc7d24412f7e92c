// Unit testbench of the top level with slice models
`timescale 1ns / 1ps

module tbr_top_unit_tb;
  import tbr_top_unit_pkg::*;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;

  // Stretch one high phase of reg_clk by reg_clk_delay, to move it against core_clk
  real reg_clk_delay = 0.0;

  initial begin
    real stretch;
    #0.37;
    forever begin
      #2.0 reg_clk = 1'b1;
      stretch = reg_clk_delay;
      reg_clk_delay = 0.0;
      #(2.0 + stretch) reg_clk = 1'b0;
    end
  end

  // Ports
  // Unpacked, so that each stream driver owns its own variables
  logic              dec_valid [4];
  logic [3:0]        dec_ready;
  logic [127:0]      dec_data [4];
  logic [3:0]        dec_ctx [4];
  logic [7:0]        dec_cb [4];
  logic              dec_first [4];
  logic              dec_last [4];
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic        axi_wlast;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_credit;
  logic        slot_tick;
  logic [7:0]  slot_num;
  logic        csr_req;
  logic        csr_ack;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic [19:0] scan_out;

  tbr_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .dec0_valid  (dec_valid[0]),
    .dec0_ready  (dec_ready[0]),
    .dec0_data   (dec_data[0]),
    .dec0_ctx    (dec_ctx[0]),
    .dec0_cb     (dec_cb[0]),
    .dec0_first  (dec_first[0]),
    .dec0_last   (dec_last[0]),
    .dec1_valid  (dec_valid[1]),
    .dec1_ready  (dec_ready[1]),
    .dec1_data   (dec_data[1]),
    .dec1_ctx    (dec_ctx[1]),
    .dec1_cb     (dec_cb[1]),
    .dec1_first  (dec_first[1]),
    .dec1_last   (dec_last[1]),
    .dec2_valid  (dec_valid[2]),
    .dec2_ready  (dec_ready[2]),
    .dec2_data   (dec_data[2]),
    .dec2_ctx    (dec_ctx[2]),
    .dec2_cb     (dec_cb[2]),
    .dec2_first  (dec_first[2]),
    .dec2_last   (dec_last[2]),
    .dec3_valid  (dec_valid[3]),
    .dec3_ready  (dec_ready[3]),
    .dec3_data   (dec_data[3]),
    .dec3_ctx    (dec_ctx[3]),
    .dec3_cb     (dec_cb[3]),
    .dec3_first  (dec_first[3]),
    .dec3_last   (dec_last[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit),
    .slot_tick   (slot_tick),
    .slot_num    (slot_num),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata)
  );

  localparam int NC = tbr_pkg::NUM_CONTEXTS;

  // Check counters
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%0d] %s", cycle, what);
    end
  endfunction

  // Cycle count and probes of the slice verdict ports
  longint vd_cycles[4][$];
  logic [3:0] probe_vd;

  assign probe_vd = {dut.u_slice3.vd_valid, dut.u_slice2.vd_valid, dut.u_slice1.vd_valid, dut.u_slice0.vd_valid};

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 4; s++) begin
      if (probe_vd[s]) begin
        vd_cycles[s].push_back(cycle);
      end
    end
  end

  // Knobs
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int b_delay_max = 0;
  int credit_mode = 1;
  logic [31:0] error_base = 32'hFFFF_FFFF;
  logic [31:0] error_limit = 32'h0;

  // Register port
  semaphore csr_lock = new(1);

  task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_count;
    csr_lock.get(1);
    @(posedge reg_clk);
    csr_write <= write;
    csr_addr <= addr;
    csr_wdata <= wdata;
    csr_req <= 1'b1;
    wait_count = 0;
    do begin
      @(posedge reg_clk);
      wait_count++;
    end while (!csr_ack && wait_count < 2000);
    check(csr_ack == 1'b1, $sformatf("register access 0x%02x acknowledged", addr));
    rdata = csr_rdata;
    csr_req <= 1'b0;
    wait_count = 0;
    do begin
      @(posedge reg_clk);
      wait_count++;
    end while (csr_ack && wait_count < 2000);
    csr_lock.put(1);
  endtask

  task automatic csr_write32(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    csr_access(1'b1, addr, wdata, unused);
  endtask

  task automatic csr_read32(input logic [7:0] addr, output logic [31:0] rdata);
    csr_access(1'b0, addr, 32'd0, rdata);
  endtask

  // Expected queue entries, in arm order
  typedef struct {
    int          slice;
    int          ctx;
    logic [3:0]  gen;
    logic [7:0]  slot;
    logic [7:0]  qidx;
    logic [31:0] addr;
    bit          aborted;
    bit          werr;
    int          c;
    int          p;
    bit          done;
  } tb_t;

  tb_t arms[$];
  int  arm_of[4][16];

  // TB byte ranges ever armed
  logic [31:0] range_lo[$];
  logic [31:0] range_hi[$];

  function automatic logic [31:0] geom_word(input int c, input int p, input int n, input bit crc16);
    return {5'd0, crc16, 7'(n), 11'(p), 8'(c)};
  endfunction

  task automatic arm_tb(input int s, input int ctx, input logic [31:0] a, input int c, input int p, input int n,
                        input logic [7:0] slot, input bit retx, output logic [31:0] result);
    if (!retx) begin
      csr_write32(8'h01, a);
      csr_write32(8'h02, geom_word(c, p, n, 1'b0));
    end
    csr_write32(8'h03, {8'd0, slot, 7'd0, retx, 4'(ctx), 2'd0, 2'(s)});
    csr_read32(8'h03, result);
    if (result[0]) begin
      if (!retx) begin
        tb_t t;
        t.slice = s;
        t.ctx = ctx;
        t.gen = result[7:4];
        t.slot = slot;
        t.qidx = result[15:8];
        t.addr = a;
        t.aborted = 0;
        t.werr = 0;
        t.c = c;
        t.p = p;
        t.done = 0;
        arms.push_back(t);
        arm_of[s][ctx] = arms.size() - 1;
        range_lo.push_back(a);
        range_hi.push_back(a + c * p);
      end else begin
        arms[arm_of[s][ctx]].gen = result[7:4];
      end
    end
  endtask

  // Decoder streams
  typedef struct {
    int ctx;
    int cb;
    int beats;
  } cb_job_t;

  mailbox #(cb_job_t) dec_jobs[4];
  int dec_gap_pct = 0;
  int dec_pending[4];
  bit dec_flush = 0;

  for (genvar s = 0; s < 4; s++) begin : g_dec
    initial begin
      dec_valid[s] = 1'b0;
      dec_data[s] = '0;
      dec_ctx[s] = '0;
      dec_cb[s] = '0;
      dec_first[s] = 1'b0;
      dec_last[s] = 1'b0;
      dec_jobs[s] = new();
      forever begin
        cb_job_t job;
        dec_jobs[s].get(job);
        // Drive on the falling edge, sample the handshake on the rising edge
        for (int b = 0; b < job.beats && !dec_flush; b++) begin
          @(negedge core_clk);
          while (dec_gap_pct != 0 && $urandom_range(0, 99) < dec_gap_pct) begin
            dec_valid[s] = 1'b0;
            @(negedge core_clk);
          end
          dec_valid[s] = 1'b1;
          dec_data[s] = {4{$urandom}};
          dec_ctx[s] = 4'(job.ctx);
          dec_cb[s] = 8'(job.cb);
          dec_first[s] = (b == 0);
          dec_last[s] = (b == job.beats - 1);
          do begin
            @(posedge core_clk);
          end while (!dec_ready[s] && !dec_flush);
        end
        dec_pending[s]--;
        if (dec_jobs[s].num() == 0) begin
          @(negedge core_clk);
          dec_valid[s] = 1'b0;
        end
      end
    end
  end

  task automatic send_tb_beats(input int s, input int ctx, input int c, input int n);
    for (int j = 0; j < c; j++) begin
      cb_job_t job;
      job.ctx = ctx;
      job.cb = j;
      job.beats = n;
      dec_pending[s]++;
      dec_jobs[s].put(job);
    end
  endtask

  task automatic wait_decoder_idle(input int s);
    while (dec_pending[s] != 0) begin
      @(posedge core_clk);
    end
  endtask

  // Descriptor sink
  typedef struct {
    logic [63:0] data;
    longint      at;
  } desc_t;

  desc_t verdicts_seen[$];
  desc_t data_seen[$];
  int    credits_given = 0;
  int    credit_ahead = 16;
  int    credit_extra = 0;
  int    descs_seen = 0;
  int    latency_min = 1000;
  int    latency_max = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && desc_valid) begin
      desc_t d;
      d.data = desc_data;
      d.at = cycle;
      descs_seen++;
      check(descs_seen <= credits_given, "descriptor pushed with a credit");
      if (desc_data[63:62] == 2'b01) begin
        verdicts_seen.push_back(d);
      end else begin
        check(desc_data[63:62] == 2'b10, "descriptor type");
        data_seen.push_back(d);
      end
    end
  end

  initial begin
    desc_credit = 1'b0;
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        desc_credit <= 1'b0;
        credits_given = 0;
        descs_seen = 0;
      end else if (credit_mode == 1 && credits_given < descs_seen + credit_ahead) begin
        desc_credit <= 1'b1;
        credits_given++;
      end else if (credit_mode == 2 && credits_given < 400) begin
        desc_credit <= 1'b1;
        credits_given++;
      end else if (credit_mode == 0 && credit_extra != 0) begin
        desc_credit <= 1'b1;
        credits_given++;
        credit_extra--;
      end else begin
        desc_credit <= 1'b0;
      end
    end
  end

  // Check one verdict descriptor against what its slice sent
  task automatic check_verdict(input desc_t d, input bit count_latency);
    int s;
    verdict_t v;
    s = int'(d.data[61:60]);
    check(verdict_sent[s].size() != 0, $sformatf("verdict descriptor of slice %0d was sent by it", s));
    if (verdict_sent[s].size() != 0) begin
      longint sent_at;
      int latency;
      v = verdict_sent[s].pop_front();
      sent_at = vd_cycles[s].pop_front();
      check(d.data[59:56] == v.ctx && d.data[55:52] == v.gen && d.data[51:44] == v.slot && d.data[43:36] == v.resume
            && d.data[35] == v.pass && d.data[34] == v.cbfail && d.data[33:32] == 2'b00 && d.data[31:0] == v.addr,
            $sformatf("verdict descriptor fields %h", d.data));
      latency = int'(d.at - sent_at);
      if (count_latency) begin
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
  endtask

  // Check one data descriptor against the arm order
  int data_checked = 0;

  task automatic check_data_desc(input desc_t d);
    tb_t t;
    check(data_checked < arms.size(), "data descriptor has an arm");
    if (data_checked < arms.size()) begin
      t = arms[data_checked];
      check(d.data[61:60] == 2'(t.slice) && d.data[59:56] == 4'(t.ctx) && d.data[55:52] == t.gen && d.data[51:44] == t.slot
            && d.data[43:36] == t.qidx && d.data[35] == t.aborted && d.data[34] == t.werr && d.data[31:0] == t.addr,
            $sformatf("data descriptor %0d fields %h (expected slice %0d ctx %0d gen %0d qidx %0d aborted %0d werr %0d)",
                      data_checked, d.data, t.slice, t.ctx, t.gen, t.qidx, t.aborted, t.werr));
      arms[data_checked].done = 1;
    end
    data_checked++;
  endtask

  // Internal limits of the gather
  // A closed burst waits in the slice's records, on its way to the AW arbiter, or in the
  // arbiter's burst register of that slice.
  int records_peak[4];

  function automatic int records_in_use(input int s);
    int used;
    int sent;
    case (s)
      0: begin
        used = int'(dut.u_gather.g_slice[0].u_slice.rec_tail) - int'(dut.u_gather.g_slice[0].u_slice.rec_head);
        sent = int'(dut.u_gather.g_slice[0].u_slice.aw_push) + int'(dut.u_axi_write.g_slice[0].held);
      end
      1: begin
        used = int'(dut.u_gather.g_slice[1].u_slice.rec_tail) - int'(dut.u_gather.g_slice[1].u_slice.rec_head);
        sent = int'(dut.u_gather.g_slice[1].u_slice.aw_push) + int'(dut.u_axi_write.g_slice[1].held);
      end
      2: begin
        used = int'(dut.u_gather.g_slice[2].u_slice.rec_tail) - int'(dut.u_gather.g_slice[2].u_slice.rec_head);
        sent = int'(dut.u_gather.g_slice[2].u_slice.aw_push) + int'(dut.u_axi_write.g_slice[2].held);
      end
      default: begin
        used = int'(dut.u_gather.g_slice[3].u_slice.rec_tail) - int'(dut.u_gather.g_slice[3].u_slice.rec_head);
        sent = int'(dut.u_gather.g_slice[3].u_slice.aw_push) + int'(dut.u_axi_write.g_slice[3].held);
      end
    endcase
    return (used & (2 * dut.u_gather.g_slice[0].u_slice.RECORDS - 1)) + sent;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 4; s++) records_peak[s] = 0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (records_in_use(s) > records_peak[s]) records_peak[s] = records_in_use(s);
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (records_in_use(0) > dut.u_gather.g_slice[0].u_slice.RECORDS) check(0, "slice 0 burst records overflow");
      if (records_in_use(1) > dut.u_gather.g_slice[1].u_slice.RECORDS) check(0, "slice 1 burst records overflow");
      if (records_in_use(2) > dut.u_gather.g_slice[2].u_slice.RECORDS) check(0, "slice 2 burst records overflow");
      if (records_in_use(3) > dut.u_gather.g_slice[3].u_slice.RECORDS) check(0, "slice 3 burst records overflow");
      if (dut.u_gather.g_slice[0].u_slice.even_word && dut.u_gather.g_slice[0].u_slice.waiting[dut.u_gather.g_slice[0].u_slice.fill_parity] == 2'd2 && !dut.u_gather.g_slice[0].u_slice.wr_grant[dut.u_gather.g_slice[0].u_slice.fill_parity]) check(0, "slice 0 beat buffer overflow");
      if (dut.u_gather.g_slice[0].u_slice.odd_word && dut.u_gather.g_slice[0].u_slice.track_valid[dut.u_gather.g_slice[0].u_slice.next_slot[2:0]]) check(0, "slice 0 retire tracker overflow");
      if (dut.u_gather.g_slice[1].u_slice.even_word && dut.u_gather.g_slice[1].u_slice.waiting[dut.u_gather.g_slice[1].u_slice.fill_parity] == 2'd2 && !dut.u_gather.g_slice[1].u_slice.wr_grant[dut.u_gather.g_slice[1].u_slice.fill_parity]) check(0, "slice 1 beat buffer overflow");
      if (dut.u_gather.g_slice[1].u_slice.odd_word && dut.u_gather.g_slice[1].u_slice.track_valid[dut.u_gather.g_slice[1].u_slice.next_slot[2:0]]) check(0, "slice 1 retire tracker overflow");
      if (dut.u_gather.g_slice[2].u_slice.even_word && dut.u_gather.g_slice[2].u_slice.waiting[dut.u_gather.g_slice[2].u_slice.fill_parity] == 2'd2 && !dut.u_gather.g_slice[2].u_slice.wr_grant[dut.u_gather.g_slice[2].u_slice.fill_parity]) check(0, "slice 2 beat buffer overflow");
      if (dut.u_gather.g_slice[2].u_slice.odd_word && dut.u_gather.g_slice[2].u_slice.track_valid[dut.u_gather.g_slice[2].u_slice.next_slot[2:0]]) check(0, "slice 2 retire tracker overflow");
      if (dut.u_gather.g_slice[3].u_slice.even_word && dut.u_gather.g_slice[3].u_slice.waiting[dut.u_gather.g_slice[3].u_slice.fill_parity] == 2'd2 && !dut.u_gather.g_slice[3].u_slice.wr_grant[dut.u_gather.g_slice[3].u_slice.fill_parity]) check(0, "slice 3 beat buffer overflow");
      if (dut.u_gather.g_slice[3].u_slice.odd_word && dut.u_gather.g_slice[3].u_slice.track_valid[dut.u_gather.g_slice[3].u_slice.next_slot[2:0]]) check(0, "slice 3 retire tracker overflow");
    end
  end

  // Cycles in which a slice has both beat buffers of one parity full
  longint buffers_full_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (dut.u_gather.g_slice[0].u_slice.waiting[0] == 2'd2 || dut.u_gather.g_slice[0].u_slice.waiting[1] == 2'd2
          || dut.u_gather.g_slice[1].u_slice.waiting[0] == 2'd2 || dut.u_gather.g_slice[1].u_slice.waiting[1] == 2'd2
          || dut.u_gather.g_slice[2].u_slice.waiting[0] == 2'd2 || dut.u_gather.g_slice[2].u_slice.waiting[1] == 2'd2
          || dut.u_gather.g_slice[3].u_slice.waiting[0] == 2'd2 || dut.u_gather.g_slice[3].u_slice.waiting[1] == 2'd2) begin
        buffers_full_cycles++;
      end
    end
  end

  // Read bus rules at the slice ports: pairs whole, runs not interleaved
  int  run_ctx[4];
  bit  run_is_open[4];
  bit  half_open[4];
  logic [27:0] even_addr[4];
  logic [3:0] probe_rd_valid;
  logic [3:0][27:0] probe_rd_addr;
  logic [3:0][3:0] probe_rd_ctx;
  logic [3:0] probe_rd_end;

  assign probe_rd_valid = {dut.u_slice3.rd_valid, dut.u_slice2.rd_valid, dut.u_slice1.rd_valid, dut.u_slice0.rd_valid};
  assign probe_rd_addr = {dut.u_slice3.rd_addr, dut.u_slice2.rd_addr, dut.u_slice1.rd_addr, dut.u_slice0.rd_addr};
  assign probe_rd_ctx = {dut.u_slice3.rd_ctx, dut.u_slice2.rd_ctx, dut.u_slice1.rd_ctx, dut.u_slice0.rd_ctx};
  assign probe_rd_end = {dut.u_slice3.rd_end, dut.u_slice2.rd_end, dut.u_slice1.rd_end, dut.u_slice0.rd_end};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        run_is_open[s] = 0;
        half_open[s] = 0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (probe_rd_valid[s]) begin
          if (half_open[s]) begin
            if (probe_rd_addr[s] != even_addr[s] + 28'd1) check(0, $sformatf("slice %0d odd word %h follows its even word", s, probe_rd_addr[s]));
          end else begin
            if (probe_rd_addr[s][0]) check(0, $sformatf("slice %0d word %h starts a beat", s, probe_rd_addr[s]));
          end
          if (run_is_open[s] && run_ctx[s] != int'(probe_rd_ctx[s])) check(0, $sformatf("slice %0d run of context %0d not interleaved", s, run_ctx[s]));
          half_open[s] = !probe_rd_addr[s][0];
          even_addr[s] = probe_rd_addr[s];
          run_ctx[s] = int'(probe_rd_ctx[s]);
          run_is_open[s] = !(probe_rd_end[s] && probe_rd_addr[s][0]);
        end
      end
    end
  end

  // Causes of W idle cycles, for the throughput report
  longint idle_no_burst = 0;
  longint idle_read_blocked = 0;
  longint idle_no_room = 0;
  longint idle_other = 0;
  longint aw_waiting = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && cycle >= w_busy_from && cycle < w_busy_to) begin
      if (dut.u_gather.wo_valid && !dut.u_gather.first_go) begin
        if (dut.u_gather.w_credit == 0) idle_no_room++;
        else idle_read_blocked++;
      end
      if (!dut.u_gather.wo_valid) begin
        idle_no_burst++;
        if (dut.u_axi_write.pick_valid) aw_waiting++;
      end
    end
  end

  // Optional trace of the ports
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  always @(posedge core_clk) begin
    if (trace && core_rst_n) begin
      if (desc_valid) $display("[%0d] desc %h", cycle, desc_data);
      if (axi_awvalid && axi_awready) $display("[%0d] aw %h len %0d", cycle, axi_awaddr, axi_awlen);
      if (axi_bvalid && axi_bready) $display("[%0d] b %0d", cycle, axi_bresp);
      for (int s = 0; s < 4; s++) begin
        if (probe_vd[s]) $display("[%0d] vd slice %0d", cycle, s);
      end
      for (int s = 0; s < 4; s++) begin
        if (dec_valid[s] && dec_ready[s]) $display("[%0d] dec%0d ctx %0d cb %0d first %0d last %0d", cycle, s, dec_ctx[s], dec_cb[s], dec_first[s], dec_last[s]);
      end
      if (dut.u_context.comp_valid) $display("[%0d] comp slice %0d ctx %0d last %0d", cycle, dut.u_context.comp_slice, dut.u_context.comp_ctx, dut.u_context.comp_last);
      if (axi_wvalid && axi_wready) $display("[%0d] w strb %h last %0d data %h", cycle, axi_wstrb, axi_wlast, axi_wdata[31:0]);
      if (dut.u_slice3.rd_valid) $display("[%0d] rd3 %h end %0d last %0d ctx %0d strb %h data %h", cycle, dut.u_slice3.rd_addr, dut.u_slice3.rd_end, dut.u_slice3.rd_last, dut.u_slice3.rd_ctx, dut.u_slice3.rd_strb, dut.u_slice3.rd_data[31:0]);
      if (dut.u_slice0.rd_valid) $display("[%0d] rd0 %h end %0d last %0d ctx %0d strb %h", cycle, dut.u_slice0.rd_addr, dut.u_slice0.rd_end, dut.u_slice0.rd_last, dut.u_slice0.rd_ctx, dut.u_slice0.rd_strb);
      if (dut.u_slice1.rd_valid) $display("[%0d] rd1 %h end %0d last %0d ctx %0d", cycle, dut.u_slice1.rd_addr, dut.u_slice1.rd_end, dut.u_slice1.rd_last, dut.u_slice1.rd_ctx);
    end
  end

  // AXI slave with random backpressure
  typedef struct {
    logic [31:0] addr;
    int          len;
  } aw_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } w_t;

  aw_t aw_q[$];
  w_t  w_q[$];
  logic [1:0] b_resp_q[$];
  longint b_due_q[$];
  byte unsigned mem[logic [31:0]];
  int  bursts_done = 0;
  longint w_beats = 0;
  longint w_busy_from = 0;
  longint w_busy_to = 0;
  longint w_beats_window = 0;

  function automatic bit in_some_range(input logic [31:0] x);
    foreach (range_lo[i]) begin
      if (x >= range_lo[i] && x < range_hi[i]) return 1;
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
      aw_q.delete();
      w_q.delete();
      b_resp_q.delete();
      b_due_q.delete();
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_t a;
        a.addr = axi_awaddr;
        a.len = int'(axi_awlen);
        check(axi_awaddr[4:0] == 5'd0, "burst address 32-byte aligned");
        check(axi_awlen <= 8'd15, "burst of at most 16 beats");
        check((int'(axi_awaddr[8:5]) + int'(axi_awlen)) <= 15, $sformatf("burst at %h len %0d stays in its 512-byte block", axi_awaddr, axi_awlen));
        aw_q.push_back(a);
      end
      if (axi_wvalid && axi_wready) begin
        w_t w;
        w.data = axi_wdata;
        w.strb = axi_wstrb;
        w.last = axi_wlast;
        w_q.push_back(w);
        w_beats++;
        if (cycle >= w_busy_from && cycle < w_busy_to) w_beats_window++;
      end

      // Match data with addresses
      while (aw_q.size() != 0 && w_q.size() > aw_q[0].len) begin
        aw_t a;
        bit bad_resp;
        a = aw_q.pop_front();
        bad_resp = 0;
        for (int b = 0; b <= a.len; b++) begin
          w_t w;
          w = w_q.pop_front();
          check(w.last == (b == a.len), $sformatf("wlast on beat %0d of %0d", b, a.len + 1));
          for (int k = 0; k < 32; k++) begin
            if (w.strb[k]) begin
              logic [31:0] x;
              x = a.addr + b * 32 + k;
              if (!in_some_range(x) || w.data[8*k +: 8] != pattern(x)) begin
                check(0, $sformatf("byte at %h: strobed %0d, in a TB %0d, data %h expected %h", x, w.strb[k], in_some_range(x), w.data[8*k +: 8], pattern(x)));
              end
              mem[x] = w.data[8*k +: 8];
              if (x >= error_base && x < error_limit) bad_resp = 1;
            end
          end
        end
        bursts_done++;
        b_resp_q.push_back(bad_resp ? 2'b10 : 2'b00);
        b_due_q.push_back(cycle + $urandom_range(1, b_delay_max + 1));
      end

      // Responses in order
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if ((!axi_bvalid || axi_bready) && b_resp_q.size() != 0 && b_due_q[0] <= cycle) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= b_resp_q.pop_front();
        void'(b_due_q.pop_front());
      end

      axi_awready <= ($urandom_range(0, 99) < aw_ready_pct);
      axi_wready <= ($urandom_range(0, 99) < w_ready_pct);
    end
  end

  // Every byte of a finished TB is in memory
  function automatic int missing_bytes(input tb_t t);
    int missing;
    missing = 0;
    for (int i = 0; i < t.c * t.p; i++) begin
      logic [31:0] x;
      x = t.addr + i;
      if (!mem.exists(x) || mem[x] != pattern(x)) missing++;
    end
    return missing;
  endfunction

  // Reset both domains
  task automatic reset_all();
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    csr_req <= 1'b0;
    csr_write <= 1'b0;
    csr_addr <= '0;
    csr_wdata <= '0;
    slot_tick <= 1'b0;
    slot_num <= '0;
    repeat (20) @(posedge core_clk);
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  `include "tbr_top_unit_tests.svh"

  // Run one test by name
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "regs";
    end
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 16; c++) begin
        fail_transmissions[s][c] = 0;
      end
    end
    cycle = 0;
    reset_all();
    $display("TEST %s started", test);
    case (test)
      "regs":       test_regs();
      "arm":        test_arm();
      "verdict":    test_verdict();
      "burst":      test_verdict_burst();
      "traffic":    test_traffic(60, 30);
      "stalls":     test_traffic(15, 150);
      "throughput": test_throughput();
      "queue":      test_queue_full();
      "resets":     test_resets();
      "records":    test_records();
      "retx_hold":  test_retx_hold();
      "port_reset": test_port_reset();
      "queue_hold": test_queue_hold();
      "bready_reset": test_bready_reset();
      "ack_reset":  test_ack_reset();
      "beat_buffers": test_beat_buffers();
      "arm_race":   test_arm_race();
      default:      check(0, {"unknown test ", test});
    endcase
    check(model_errors == 0, "no errors inside the slice models");
    $display("TEST %s: %0d passed, %0d failed", test, passed, failed);
    if (failed == 0) begin
      $display("TEST %s PASS", test);
    end else begin
      $display("TEST %s FAIL", test);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog expired at cycle %0d", cycle);
    $display("TEST FAIL");
    $finish;
  end

endmodule
