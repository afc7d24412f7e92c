// Chalumeau-TBR top-level testbench

`timescale 1ns / 1ps

module tbr_tb;

  import tbr_ref_pkg::*;

  localparam int CONTEXTS = tbr_pkg::NUM_CONTEXTS;
  localparam int SLOTS_PER_CTX = 64 / CONTEXTS;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_ARM_ADDR = 8'h01;
  localparam bit [7:0] REG_ARM_GEOM = 8'h02;
  localparam bit [7:0] REG_ARM = 8'h03;
  localparam bit [7:0] REG_ABORT = 8'h04;
  localparam bit [7:0] REG_SLOT = 8'h05;
  localparam bit [7:0] REG_CREDITS = 8'h06;
  localparam bit [7:0] REG_QUEUE = 8'h07;
  localparam bit [7:0] REG_BUSY = 8'h08;
  localparam bit [7:0] REG_SLICE = 8'h40;
  localparam bit [7:0] SLICE_DROPPED = 8'h0;
  localparam bit [7:0] SLICE_ERRORS = 8'h1;
  localparam bit [7:0] SLICE_ARMED = 8'h2;
  localparam bit [7:0] SLICE_PAGES = 8'h3;
  localparam bit [31:0] ID_VALUE = 32'h5442_5201;

  // reason codes
  localparam int REASON_BUSY = 1;
  localparam int REASON_NOT_FAILED = 2;
  localparam int REASON_QUEUE_FULL = 3;
  localparam int REASON_GEOMETRY = 4;
  localparam int REASON_CONTEXT = 5;

  // verdict latency bound with no contention
  localparam int VERDICT_LIMIT = 13;

  // clocks
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // reg_clk runs at 4.0 ns with an odd phase against core_clk
  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // ports
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic [3:0] dec_valid = '0;
  wire [3:0] dec_ready;
  logic [3:0][127:0] dec_data = '0;
  logic [3:0][3:0] dec_ctx = '0;
  logic [3:0][7:0] dec_cb = '0;
  logic [3:0] dec_first = '0;
  logic [3:0] dec_last = '0;

  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [31:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [1:0] axi_bresp = 2'b00;

  wire desc_valid;
  wire [63:0] desc_data;
  logic desc_credit = 1'b0;

  logic slot_tick = 1'b0;
  logic [7:0] slot_num = '0;

  logic csr_req = 1'b0;
  wire csr_ack;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;

  tbr_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  longint max_cycles = 60000;
  int idle_limit = 20000;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int w_stall_every = 0;
  int w_stall_length = 0;
  int b_delay_max = 0;
  int error_response_every = 0;
  int sink_depth = 32;
  int credit_delay_min = 1;
  int credit_delay_max = 1;
  int dec_gap_pct = 0;
  int dec_gap_max = 0;
  int dec_drop_pct = 0;
  int cb_gap_max = 0;
  int slot_period = 1500;
  bit scramble_idle = 0;
  bit counters_checked = 1;
  bit w_hold = 0;
  bit b_hold = 0;
  bit credit_hold = 0;
  int workload_cbs = 8;
  int warmup_cycles = 4000;
  int window_cycles = 0;

  // bench state
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  string first_error = "";
  bit finishing = 0;
  int core_reset_age = 0;
  int core_reset_age_high = 0;

  // progress lines, silent once the run has stopped
  bit stopped = 0;

  function automatic void note(string text);
    if (!stopped)
      $display("%s", text);
  endfunction

  // check failures
  function automatic void bench_error(string message);
    if (stopped)
      return;
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
    if (first_error == "")
      first_error = message;
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors, first: %s", errors, first_error);
      stopped = 1;
      $finish;
    end
  endfunction

  function automatic void bench_fail_now(string message);
    if (stopped)
      return;
    stopped = 1;
    if (first_error != "")
      $display("first error: %s", first_error);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // model of what the design holds
  tbr_block all_tbs[$];
  tbr_block live_tbs[$];
  tbr_block queue_model[$];
  tbr_txn pending_verdicts[$];
  tbr_txn txn_table[$];
  int generation_next[NUM_SLICES][16];
  int queue_next = 0;
  int exp_dropped[NUM_SLICES];
  int exp_errors[NUM_SLICES];
  bit ctx_known_idle[NUM_SLICES][16];
  tbr_block ctx_tb[NUM_SLICES][16];
  int next_ctx[NUM_SLICES];
  bit [31:0] geom_written = '1;
  bit [31:0] next_addr = 32'h1000_0000;
  int tb_count = 0;
  bit [7:0] current_slot = '0;
  bit [7:0] slot_seen = '0;

  // verdict latency over TBs that met no contention
  int latency_max = -1;
  int latency_samples = 0;
  longint last_desc_cycle = -1;
  longint last_zero_credit_cycle = -1;

  // --------------------------------------------------------------------------
  // Decoder stream drivers

  typedef struct {
    bit [127:0] data;
    bit [3:0] ctx;
    bit [7:0] cb;
    bit first;
    bit last;
    int gap;
    int txn_key;
    int cb_index;
    bit cb_end;
    bit tb_end;
    bit unarmed;
  } beat_t;

  beat_t beat_q[NUM_SLICES][$];
  beat_t current_beat[NUM_SLICES];
  bit have_beat[NUM_SLICES];
  int gap_left[NUM_SLICES];
  int held_cycles[NUM_SLICES];
  longint held_total[NUM_SLICES];
  longint beats_taken[NUM_SLICES];
  longint beat_cycles[NUM_SLICES][$];
  longint dry_cycles[NUM_SLICES][$];
  bit record_beat_cycles = 0;

  task automatic drive_streams();
    tbr_txn t;
    for (int s = 0; s < NUM_SLICES; s++) begin

      // a beat for no armed TB is taken without holding the stream
      if (dec_valid[s] && !dec_ready[s]) begin
        held_cycles[s]++;
        held_total[s]++;
      end
      if (dec_valid[s] && dec_ready[s] && current_beat[s].unarmed && held_cycles[s] > 3)
        bench_error($sformatf("beat for unarmed context %0d on stream %0d waited %0d cycles",
                              current_beat[s].ctx, s, held_cycles[s]));

      // record a transferred beat
      if (dec_valid[s] && dec_ready[s]) begin
        held_cycles[s] = 0;
        beats_taken[s]++;
        last_progress = cycle;
        if (record_beat_cycles)
          beat_cycles[s].push_back(cycle);
        if (current_beat[s].txn_key >= 0) begin
          t = txn_table[current_beat[s].txn_key];
          if (current_beat[s].cb_end)
            t.cb_done[current_beat[s].cb_index] = cycle;
          if (current_beat[s].tb_end)
            t.last_beat_cycle = cycle;
        end
        have_beat[s] = 0;
      end
      else if (dec_valid[s] && dec_drop_pct > 0 && rng_percent(dec_drop_pct)) begin
        // withdraw an offered beat, which the stream allows while ready is low
        gap_left[s] = 1;
      end

      // offer the next beat
      if (!have_beat[s] && beat_q[s].size() > 0) begin
        current_beat[s] = beat_q[s].pop_front();
        have_beat[s] = 1;
        gap_left[s] = current_beat[s].gap;
        if (dec_gap_pct > 0 && rng_percent(dec_gap_pct))
          gap_left[s] += rng_range(1, dec_gap_max);
      end
      if (record_beat_cycles && !have_beat[s])
        dry_cycles[s].push_back(cycle);
      if (have_beat[s] && gap_left[s] == 0 && core_rst_n) begin
        dec_valid[s] <= 1'b1;
        dec_data[s] <= current_beat[s].data;
        dec_ctx[s] <= current_beat[s].ctx;
        dec_cb[s] <= current_beat[s].cb;
        dec_first[s] <= current_beat[s].first;
        dec_last[s] <= current_beat[s].last;
      end
      else begin
        if (gap_left[s] > 0)
          gap_left[s]--;
        dec_valid[s] <= 1'b0;
        if (scramble_idle) begin
          dec_data[s] <= {rng_next(), rng_next(), rng_next(), rng_next()};
          dec_ctx[s] <= 4'(rng_next());
          dec_cb[s] <= 8'(rng_next());
          dec_first[s] <= 1'(rng_next());
          dec_last[s] <= 1'(rng_next());
        end
      end
    end
  endtask

  // queue beats of one CB, or of a part of it
  task automatic push_cb_part(int s, tbr_txn t, int cb, int label, int from, int to, bit closes,
                              bit last_flag, int gap_first);
    beat_t b;
    for (int k = from; k < to; k++) begin
      b.data = t.beat_data(cb, k);
      b.ctx = 4'(t.tb.ctx);
      b.cb = 8'(label);
      b.first = (k == 0);
      b.last = last_flag && closes && (k == to - 1);
      b.gap = (k == from) ? gap_first : 0;
      b.txn_key = t.key;
      b.cb_index = cb;
      b.cb_end = closes && (k == to - 1);
      b.tb_end = b.cb_end && (cb == t.tb.cbs - 1);
      b.unarmed = 0;
      beat_q[s].push_back(b);
    end
  endtask

  task automatic push_cb(int s, tbr_txn t, int cb);
    int gap;
    gap = (cb_gap_max > 0) ? rng_range(0, cb_gap_max) : 0;
    push_cb_part(s, t, cb, cb, 0, t.tb.beats, 1, 1, gap);
  endtask

  // a beat that belongs to no armed TB
  task automatic push_loose_beat(int s, int ctx, int label, bit first, bit last,
                                 bit unarmed = 1);
    beat_t b;
    b.data = {rng_next(), rng_next(), rng_next(), rng_next()};
    b.ctx = 4'(ctx);
    b.cb = 8'(label);
    b.first = first;
    b.last = last;
    b.gap = 0;
    b.txn_key = -1;
    b.cb_index = -1;
    b.cb_end = 0;
    b.tb_end = 0;
    b.unarmed = unarmed;
    beat_q[s].push_back(b);
  endtask

  // interleave the CBs of several transmissions, CB by CB
  task automatic push_interleaved(int s, tbr_txn txns[$]);
    int most;
    most = 0;
    foreach (txns[i])
      if (txns[i].tb.cbs > most)
        most = txns[i].tb.cbs;
    for (int j = 0; j < most; j++)
      foreach (txns[i])
        if (j < txns[i].tb.cbs)
          push_cb(s, txns[i], j);
  endtask

  // --------------------------------------------------------------------------
  // AXI4 write slave with a sparse byte memory

  class tbr_burst;
    bit [31:0] addr;
    int len;
    int done;
    longint due;
    bit [1:0] resp;
    tbr_block owners[$];
  endclass

  typedef struct {
    bit [255:0] data;
    bit [31:0] strb;
    bit last;
    longint cycle;
  } write_beat_t;

  tbr_burst aw_q[$];
  tbr_burst b_q[$];
  write_beat_t w_beats[$];
  bit [255:0] mem_data[int unsigned];
  bit [31:0] mem_written[int unsigned];
  bit aw_wait = 0;
  bit [31:0] aw_wait_addr;
  bit [7:0] aw_wait_len;
  bit w_wait = 0;
  bit [255:0] w_wait_data;
  bit [31:0] w_wait_strb;
  bit w_wait_last;
  int w_starved = 0;
  int b_waiting_most = 0;
  int beats_written = 0;
  int bursts_seen = 0;

  function automatic tbr_block owner_of(bit [31:0] a);
    foreach (live_tbs[i])
      if (a >= live_tbs[i].addr && a - live_tbs[i].addr < 32'(live_tbs[i].total_bytes()))
        return live_tbs[i];
    return null;
  endfunction

  // strobes, values and order of one written beat
  task automatic write_beat(tbr_burst b, bit [31:0] beat_addr, bit [255:0] data,
                            bit [31:0] strb, longint when);
    tbr_block tb;
    bit [31:0] a;
    bit [31:0] expected_strb;
    bit [7:0] value;
    int k;
    int beat_index;
    int bad_bytes;
    string first_bad;
    bit owned;

    // find the TB by the first strobed byte
    tb = null;
    for (int i = 0; i < 32 && tb == null; i++)
      if (strb[i]) begin
        a = beat_addr + 32'(i);
        tb = owner_of(a);
        if (tb == null) begin
          bench_error($sformatf("AXI write to 0x%08h, outside every live TB region", a));
          return;
        end
      end

    // strobes exactly on the TB's bytes in this beat
    expected_strb = '0;
    for (int i = 0; i < 32; i++) begin
      a = beat_addr + 32'(i);
      if (a >= tb.addr && a - tb.addr < 32'(tb.total_bytes()))
        expected_strb[i] = 1'b1;
    end
    if (strb != expected_strb)
      bench_error($sformatf("AXI beat at 0x%08h for %s has strobes 0x%08h, expected 0x%08h",
                            beat_addr, tb.describe(), strb, expected_strb));

    // each byte must come from a transmission that may write it by now
    bad_bytes = 0;
    first_bad = "";
    for (int i = 0; i < 32; i++) begin
      if (!strb[i])
        continue;
      a = beat_addr + 32'(i);
      if (!(a >= tb.addr && a - tb.addr < 32'(tb.total_bytes())))
        continue;
      k = int'(a - tb.addr);
      value = data[8*i +: 8];
      if (!tb.byte_legal(k, value, when)) begin
        if (bad_bytes == 0)
          first_bad = $sformatf("byte %0d (CB %0d offset %0d) = 0x%02h, TB value 0x%02h", k,
                                k / tb.cb_payload, k % tb.cb_payload, value, tb.payload[k]);
        bad_bytes++;
      end
      if (tb.in_last_beat(k))
        tb.last_beat_writes++;
    end
    if (bad_bytes > 0)
      bench_error($sformatf("AXI beat at 0x%08h for %s writes %0d bytes that no passed CB of its transmissions holds yet, first %s",
                            beat_addr, tb.describe(), bad_bytes, first_bad));

    // words of one context reach memory in address order
    beat_index = int'((beat_addr - {tb.addr[31:5], 5'b0}) >> 5);
    if (tb.last_write_txn == tb.txns.size() && beat_index < tb.last_write_beat)
      bench_error($sformatf("AXI beat %0d of %s written after beat %0d of the same transmission",
                            beat_index, tb.describe(), tb.last_write_beat));
    tb.last_write_beat = beat_index;
    tb.last_write_txn = tb.txns.size();

    // store
    if (!mem_data.exists(beat_addr >> 5)) begin
      mem_data[beat_addr >> 5] = '0;
      mem_written[beat_addr >> 5] = '0;
    end
    for (int i = 0; i < 32; i++)
      if (strb[i])
        mem_data[beat_addr >> 5][8*i +: 8] = data[8*i +: 8];
    mem_written[beat_addr >> 5] |= strb;

    owned = 0;
    foreach (b.owners[i])
      if (b.owners[i] == tb)
        owned = 1;
    if (!owned) begin
      b.owners.push_back(tb);
      tb.bursts_open++;
    end
  endtask

  task automatic axi_slave();
    tbr_burst b;
    bit [31:0] beat_addr;
    write_beat_t wb;
    if (!core_rst_n) begin
      axi_bvalid <= 1'b0;
      aw_wait = 0;
      w_wait = 0;
      return;
    end

    // address channel
    if (aw_wait && !(axi_awvalid && axi_awaddr == aw_wait_addr && axi_awlen == aw_wait_len))
      bench_error($sformatf("AXI address 0x%08h len %0d withdrawn or changed before awready",
                            aw_wait_addr, aw_wait_len));
    aw_wait = axi_awvalid && !axi_awready;
    aw_wait_addr = axi_awaddr;
    aw_wait_len = axi_awlen;
    if (axi_awvalid && axi_awready) begin
      last_progress = cycle;
      bursts_seen++;
      if (axi_awaddr[4:0] != 0)
        bench_error($sformatf("AXI burst address 0x%08h not 32-byte aligned", axi_awaddr));
      if (axi_awlen > 15)
        bench_error($sformatf("AXI burst at 0x%08h has %0d beats", axi_awaddr, axi_awlen + 1));
      if ({23'h0, axi_awaddr[8:0]} + 32 * (32'(axi_awlen) + 1) > 512)
        bench_error($sformatf("AXI burst at 0x%08h of %0d beats crosses a 512-byte boundary",
                              axi_awaddr, axi_awlen + 1));
      b = new;
      b.addr = axi_awaddr;
      b.len = int'(axi_awlen);
      b.done = 0;
      b.resp = 2'b00;
      aw_q.push_back(b);
    end

    // data channel
    if (w_wait && !(axi_wvalid && axi_wdata == w_wait_data && axi_wstrb == w_wait_strb &&
                    axi_wlast == w_wait_last))
      bench_error("AXI write beat withdrawn or changed before wready");
    w_wait = axi_wvalid && !axi_wready;
    w_wait_data = axi_wdata;
    w_wait_strb = axi_wstrb;
    w_wait_last = axi_wlast;
    if (axi_wvalid && axi_wready) begin
      last_progress = cycle;
      w_starved = 0;
      wb.data = axi_wdata;
      wb.strb = axi_wstrb;
      wb.last = axi_wlast;
      wb.cycle = cycle;
      w_beats.push_back(wb);
    end

    // AXI4 lets data come ahead of its address, so beats wait here for it
    while (w_beats.size() > 0 && aw_q.size() > 0) begin
      wb = w_beats.pop_front();
      b = aw_q[0];
      beat_addr = b.addr + 32'(32 * b.done);
      beats_written++;
      if (wb.last != (b.done == b.len))
        bench_error($sformatf("AXI wlast %0d on beat %0d of a %0d-beat burst at 0x%08h",
                              wb.last, b.done, b.len + 1, b.addr));
      if (wb.strb != 0)
        write_beat(b, beat_addr, wb.data, wb.strb, wb.cycle);
      b.done++;
      if (b.done > b.len) begin
        void'(aw_q.pop_front());
        b.due = cycle + ((b_delay_max > 0) ? rng_range(0, b_delay_max) : 0);
        if (error_response_every > 0)
          foreach (b.owners[i])
            if (b.owners[i].id % error_response_every == error_response_every - 1 &&
                !b.owners[i].error_response) begin
              b.resp = 2'b10;
              b.owners[i].error_response = 1;
            end
        b_q.push_back(b);
      end
    end
    if (aw_q.size() > 0 && axi_wready && !axi_wvalid) begin
      w_starved++;
      if (w_starved == 40)
        bench_error($sformatf("AXI burst at 0x%08h accepted, but its data has not followed for 40 cycles",
                              aw_q[0].addr));
    end
    else if (aw_q.size() == 0 || axi_wvalid) begin
      w_starved = 0;
    end

    // response channel
    if (axi_bvalid && axi_bready) begin
      last_progress = cycle;
      b = b_q.pop_front();
      foreach (b.owners[i]) begin
        b.owners[i].bursts_open--;
        if (b.resp != 2'b00)
          b.owners[i].write_error = 1;
      end
    end
    if (!axi_bready && core_reset_age_high >= 8)
      bench_error("axi_bready is 0 outside reset");
    if (b_q.size() > b_waiting_most)
      b_waiting_most = b_q.size();
    if (b_q.size() > 0 && b_q[0].due <= cycle && !b_hold) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= b_q[0].resp;
    end
    else begin
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'(rng_next());
    end

    // ready patterns
    if (w_hold)
      axi_wready <= 1'b0;
    else if (w_stall_every > 0 && (cycle % w_stall_every) < w_stall_length)
      axi_wready <= 1'b0;
    else
      axi_wready <= (w_ready_pct >= 100) || rng_percent(w_ready_pct);
    axi_awready <= (aw_ready_pct >= 100) || rng_percent(aw_ready_pct);
  endtask

  // memory after a data descriptor
  longint bytes_checked = 0;

  function automatic void check_memory(tbr_block tb);
    bit [31:0] a;
    int missing;
    int wrong;
    string first;
    missing = 0;
    wrong = 0;
    first = "";
    for (int k = 0; k < tb.total_bytes(); k++) begin
      a = tb.addr + 32'(k);
      if (!mem_written.exists(a >> 5) || !mem_written[a >> 5][a[4:0]]) begin
        if (missing + wrong == 0)
          first = $sformatf("byte %0d never written", k);
        missing++;
      end
      else if (mem_data[a >> 5][8*a[4:0] +: 8] != tb.payload[k]) begin
        if (missing + wrong == 0)
          first = $sformatf("byte %0d (CB %0d offset %0d) is 0x%02h, expected 0x%02h", k,
                            k / tb.cb_payload, k % tb.cb_payload, mem_data[a >> 5][8*a[4:0] +: 8],
                            tb.payload[k]);
        wrong++;
      end
    end
    if (missing + wrong > 0)
      bench_error($sformatf("memory of %s after its data descriptor: %0d bytes missing, %0d wrong, first %s",
                            tb.describe(), missing, wrong, first));
    bytes_checked += tb.total_bytes();
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor sink

  longint credit_due[$];
  int dut_credits = 0;
  int verdicts_seen = 0;
  int data_seen = 0;

  function automatic string decode_desc(bit [63:0] w);
    return $sformatf("type %0d slice %0d ctx %0d gen %0d slot %0d index %0d b35 %0d b34 %0d b33:32 %0d addr 0x%08h",
                     w[63:62], w[61:60], w[59:56], w[55:52], w[51:44], w[43:36], w[35], w[34],
                     w[33:32], w[31:0]);
  endfunction

  task automatic handle_verdict(bit [63:0] w);
    tbr_txn t;
    tbr_txn other;
    int found;
    bit [63:0] expected;
    bit [63:0] mask;
    int latency;
    found = -1;
    foreach (pending_verdicts[i])
      if (found < 0 && pending_verdicts[i].tb.slice == int'(w[61:60]) &&
          pending_verdicts[i].tb.ctx == int'(w[59:56]))
        found = i;
    if (found < 0) begin
      bench_error($sformatf("verdict descriptor with no transmission outstanding: %s",
                            decode_desc(w)));
      return;
    end
    t = pending_verdicts[found];
    pending_verdicts.delete(found);
    expected = verdict_word(t.tb.slice, t.tb.ctx, t.generation, t.tb.slot, t.exp_resume,
                            t.exp_pass, t.exp_cbfail, t.tb.addr);
    mask = '1;
    if (t.cbfail_unknown)
      mask[34] = 1'b0;
    if ((w & mask) != (expected & mask))
      bench_error($sformatf("verdict of %s transmission %0d: got %s, expected %s",
                            t.tb.describe(), t.index, decode_desc(w), decode_desc(expected)));
    if (t.last_beat_cycle < 0 || t.last_beat_cycle >= cycle) begin
      bench_error($sformatf("verdict of %s transmission %0d before its last beat",
                            t.tb.describe(), t.index));
    end
    else begin

      // verdicts leave in the order in which they were formed
      foreach (pending_verdicts[i]) begin
        other = pending_verdicts[i];
        if (other.last_beat_cycle >= 0 && !other.order_reported &&
            t.last_beat_cycle - other.last_beat_cycle > VERDICT_LIMIT + 3) begin
          other.order_reported = 1;
          bench_error($sformatf("verdict of %s (last beat at %0d) left while that of %s (last beat at %0d) is still missing",
                                t.tb.describe(), t.last_beat_cycle, other.tb.describe(),
                                other.last_beat_cycle));
        end
      end

      // latency, where nothing else was waiting and a credit was in hand
      latency = int'(cycle - t.last_beat_cycle);
      if (last_desc_cycle < t.last_beat_cycle && last_zero_credit_cycle < t.last_beat_cycle) begin
        latency_samples++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > VERDICT_LIMIT)
          bench_error($sformatf("verdict of %s came %0d cycles after its last beat without contention, limit %0d",
                                t.tb.describe(), latency, VERDICT_LIMIT));
        t.verdict_cycle = cycle;
      end
    end
    t.verdict_seen = 1;
    if (t.exp_pass)
      t.tb.passed = 1;
    note($sformatf("[%0d] verdict of %s transmission %0d: pass %0d, resume %0d, CB failed %0d, %0d cycles after its last beat",
                   cycle, t.tb.describe(), t.index, w[35], w[43:36], w[34],
                   cycle - t.last_beat_cycle));
    if (!t.exp_pass && t.tb.last_beat_writes > 0)
      bench_error($sformatf("last beat of %s written before a passing verdict", t.tb.describe()));
    verdicts_seen++;
  endtask

  task automatic handle_data(bit [63:0] w);
    tbr_block tb;
    string flags;
    bit [63:0] expected;
    int found;
    if (queue_model.size() == 0) begin
      bench_error($sformatf("data descriptor with the queue empty: %s", decode_desc(w)));
      return;
    end
    tb = queue_model[0];
    expected = data_word(tb.slice, tb.ctx, tb.generation, tb.slot, tb.queue_index, tb.aborted,
                         tb.write_error, tb.addr);
    if (w != expected) begin
      found = -1;
      foreach (queue_model[i])
        if (i > 0 && found < 0 && queue_model[i].queue_index == int'(w[43:36]) &&
            queue_model[i].slice == int'(w[61:60]) && queue_model[i].ctx == int'(w[59:56]))
          found = i;
      if (found > 0)
        bench_error($sformatf("data descriptor of %s left ahead of %s, which was armed first",
                              queue_model[found].describe(), tb.describe()));
      else
        bench_error($sformatf("data descriptor of %s: got %s, expected %s", tb.describe(),
                              decode_desc(w), decode_desc(expected)));
    end
    if (!tb.aborted) begin
      if (!tb.passed)
        bench_error($sformatf("data descriptor of %s before its passing verdict", tb.describe()));
      check_memory(tb);
    end
    else if (tb.passed)
      bench_error($sformatf("%s was aborted after its passing verdict", tb.describe()));
    if (tb.bursts_open != 0)
      bench_error($sformatf("data descriptor of %s with %0d write responses outstanding",
                            tb.describe(), tb.bursts_open));
    flags = "";
    if (w[35])
      flags = {flags, ", aborted"};
    if (w[34])
      flags = {flags, ", write error"};
    note($sformatf("[%0d] data descriptor of %s%s", cycle, tb.describe(), flags));
    tb.done = 1;
    void'(queue_model.pop_front());
    foreach (live_tbs[i])
      if (live_tbs[i] == tb) begin
        live_tbs.delete(i);
        break;
      end
    data_seen++;
  endtask

  task automatic desc_sink();
    if (!core_rst_n) begin
      desc_credit <= 1'b0;
      return;
    end
    if (desc_credit && dut_credits < 255)
      dut_credits++;
    if (dut_credits == 0)
      last_zero_credit_cycle = cycle;
    if (desc_valid) begin
      last_progress = cycle;
      if (dut_credits == 0)
        bench_error("descriptor pushed without a credit");
      else
        dut_credits--;
      if (desc_data[33:32] != 2'b00)
        bench_error($sformatf("descriptor bits 33:32 not zero: %s", decode_desc(desc_data)));
      if (desc_data[63:62] == 2'b01)
        handle_verdict(desc_data);
      else if (desc_data[63:62] == 2'b10)
        handle_data(desc_data);
      else
        bench_error($sformatf("descriptor of unknown type: %s", decode_desc(desc_data)));
      credit_due.push_back(cycle + rng_range(credit_delay_min, credit_delay_max));
      last_desc_cycle = cycle;
    end
    if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      desc_credit <= 1'b1;
      void'(credit_due.pop_front());
    end
    else begin
      desc_credit <= 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan inputs

  // toggle every scan input each cycle from a generator of its own, which leaves the traffic's
  // random stream alone; with scan_en at 0 the checks below must still pass
  logic [31:0] scan_noise = 32'h1f3a_9c45;

  always @(posedge core_clk) begin
    scan_noise <= {scan_noise[30:0], scan_noise[31] ^ scan_noise[21] ^ scan_noise[1] ^ scan_noise[0]};
    scan_in <= scan_noise[19:0];
  end

  // --------------------------------------------------------------------------
  // Slot timing, reset checks and watchdog

  always @(posedge core_clk) begin
    cycle++;

    // reset observation
    if (!core_rst_n) begin
      core_reset_age++;
      core_reset_age_high = 0;
    end
    else begin
      core_reset_age = 0;
      core_reset_age_high++;
    end
    if (core_reset_age >= 4) begin
      if (dec_ready != 0)
        bench_error($sformatf("decoder ready 0x%0h during core reset", dec_ready));
      if (axi_awvalid || axi_wvalid || axi_bready)
        bench_error("AXI valid or bready during core reset");
      if (desc_valid)
        bench_error("desc_valid during core reset");
    end

    // slot ticks
    if (slot_tick)
      slot_seen = slot_num;
    if (core_rst_n && slot_period > 0 && cycle % slot_period == 0) begin
      slot_tick <= 1'b1;
      slot_num <= current_slot + 8'd1;
      current_slot <= current_slot + 8'd1;
    end
    else begin
      slot_tick <= 1'b0;
      slot_num <= scramble_idle ? 8'(rng_next()) : slot_num;
    end

    drive_streams();
    axi_slave();
    desc_sink();

    // watchdog
    if (!finishing && cycle >= max_cycles)
      bench_fail_now($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
    if (!finishing && cycle - last_progress > idle_limit)
      bench_fail_now($sformatf("watchdog: no transfer on any port for %0d cycles", idle_limit));
  end

  // register port handshake checks
  int reg_reset_age = 0;
  int core_reset_age_reg = 0;
  int quiet_after_reset = 0;
  bit ack_before = 0;
  bit req_before = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_age++;
    else
      reg_reset_age = 0;
    if (!core_rst_n)
      core_reset_age_reg++;
    else
      core_reset_age_reg = 0;
    if (!reg_rst_n || !core_rst_n)
      quiet_after_reset = 12;
    else if (quiet_after_reset > 0)
      quiet_after_reset--;
    // The port follows reg_rst_n within two edges, and this block reads the
    // value of the edge before, so the third edge of the reset is the first
    // at which csr_ack must read 0.
    if (reg_reset_age >= 3 && csr_ack)
      bench_error("csr_ack is 1 during the reg_clk reset");
    if (core_reset_age_reg >= 4 && csr_ack)
      bench_error("csr_ack is 1 during the core_clk reset");
    if (quiet_after_reset == 0) begin
      if (csr_ack && !ack_before && !req_before)
        bench_error("csr_ack rose without a request");
      if (!csr_ack && ack_before && req_before)
        bench_error("csr_ack fell while the request was still high");
    end
    ack_before = csr_ack;
    req_before = csr_req;
  end

  // --------------------------------------------------------------------------
  // Register port requester

  bit csr_busy = 0;
  int csr_accesses = 0;

  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] wdata;
  } csr_request_t;

  csr_request_t csr_requests[$];
  bit [31:0] csr_result;
  int csr_issued = 0;
  int csr_completed = 0;

  // one access at a time, served by the process below
  task automatic csr_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    csr_request_t request;
    int ticket;
    while (csr_busy)
      @(posedge reg_clk);
    csr_busy = 1;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    csr_requests.push_back(request);
    csr_issued++;
    ticket = csr_issued;
    while (csr_completed < ticket)
      @(posedge reg_clk);
    rdata = csr_result;
    csr_busy = 0;
  endtask

  // four-phase requester
  initial begin
    csr_request_t request;
    int waited;
    forever begin
      @(posedge reg_clk);
      if (csr_requests.size() > 0 && reg_rst_n) begin
        request = csr_requests.pop_front();
        csr_write <= request.write;
        csr_addr <= request.addr;
        csr_wdata <= request.wdata;
        csr_req <= 1'b1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > 4000)
            bench_fail_now($sformatf("watchdog: no csr_ack for the access to 0x%02h", request.addr));
        end while (!csr_ack);
        csr_result = csr_rdata;
        csr_req <= 1'b0;
        if (scramble_idle) begin
          csr_addr <= 8'(rng_next());
          csr_wdata <= rng_next();
          csr_write <= 1'(rng_next());
        end
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > 4000)
            bench_fail_now($sformatf("watchdog: csr_ack stays high after the access to 0x%02h",
                                     request.addr));
        end while (csr_ack);
        csr_accesses++;
        last_progress = cycle;
        csr_completed++;
      end
    end
  end

  task automatic csr_wr(bit [7:0] addr, bit [31:0] wdata);
    bit [31:0] ignored;
    csr_access(1, addr, wdata, ignored);
  endtask

  task automatic csr_rd(bit [7:0] addr, output bit [31:0] rdata);
    csr_access(0, addr, 0, rdata);
  endtask

  task automatic expect_reg(bit [7:0] addr, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    csr_rd(addr, value);
    if ((value & mask) != (expected & mask))
      bench_error($sformatf("register 0x%02h (%s) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            addr, what, value, expected, mask));
  endtask

  // --------------------------------------------------------------------------
  // Arming, aborting and contexts

  function automatic bit [31:0] geometry_word(int cbs, int cb_payload, int beats, bit crc16);
    bit [31:0] word;
    word = '0;
    word[7:0] = cbs[7:0];
    word[18:8] = cb_payload[10:0];
    word[25:19] = beats[6:0];
    word[26] = crc16;
    return word;
  endfunction

  function automatic bit [31:0] arm_word(int slice, int ctx, bit retransmission, bit [7:0] slot);
    return {8'h00, slot, 7'h00, retransmission, ctx[3:0], 2'b00, slice[1:0]};
  endfunction

  function automatic bit [31:0] take_addr(int bytes);
    bit [31:0] addr;
    addr = next_addr + 32'(rng_range(0, 40));
    next_addr = addr + 32'(bytes) + 32'(rng_range(0, 40));

    // move on by 64 KB and 1 MB steps at random, so that upper address bits change too
    if (rng_percent(50))
      next_addr += 32'h0001_0000;
    if (rng_percent(50))
      next_addr += 32'h0010_0000;
    if (next_addr < addr)
      bench_fail_now("TB addresses ran past the end of the 32-bit space");
    return addr;
  endfunction

  function automatic tbr_block new_tb(int slice, int cbs, int cb_payload, int beats, bit crc16);
    tbr_block tb;
    bit [31:0] addr;

    // take the address first, since Verilator misorders a side-effecting constructor argument
    addr = take_addr(cbs * cb_payload);
    tb = new(tb_count, slice, -1, cbs, cb_payload, beats, crc16, addr, 8'd0);
    tb_count++;
    all_tbs.push_back(tb);
    return tb;
  endfunction

  // register a transmission that the design now expects
  function automatic void open_txn(tbr_block tb, tbr_txn t, int generation);
    t.generation = generation;
    t.key = txn_table.size();
    txn_table.push_back(t);
    pending_verdicts.push_back(t);
  endfunction

  // arm a new TB and check ARM_RESULT against the model
  task automatic arm_new(tbr_block tb, int expect_reason = 0);
    bit [31:0] result;
    bit [31:0] geom;
    bit [31:0] expected;
    bit [31:0] mask;
    tbr_txn t;
    int s;
    int c;
    s = tb.slice;
    c = tb.ctx;
    csr_wr(REG_ARM_ADDR, tb.addr);
    geom = geometry_word(tb.cbs, tb.cb_payload, tb.beats, tb.crc16);
    if (geom != geom_written) begin
      csr_wr(REG_ARM_GEOM, geom);
      geom_written = geom;
    end
    tb.slot = current_slot;
    csr_wr(REG_ARM, arm_word(s, c, 0, tb.slot));
    csr_rd(REG_ARM, result);
    if (expect_reason == 0) begin
      expected = {16'h0, 8'(queue_next), 4'(generation_next[s][c]), 3'd0, 1'b1};
      mask = '1;
    end
    else begin
      expected = {28'h0, 3'(expect_reason), 1'b0};
      mask = 32'hFFFF_000F;
    end
    if ((result & mask) != (expected & mask))
      bench_error($sformatf("ARM_RESULT 0x%08h for new %s, expected 0x%08h under mask 0x%08h",
                            result, tb.describe(), expected, mask));
    if (expect_reason != 0) begin
      note($sformatf("[%0d] arm of %s rejected as expected (reason %0d)", cycle, tb.describe(),
                     expect_reason));
      return;
    end
    tb.generation = generation_next[s][c];
    generation_next[s][c] = (generation_next[s][c] + 1) % 16;
    tb.queue_index = queue_next;
    queue_next = (queue_next + 1) % 256;
    queue_model.push_back(tb);
    live_tbs.push_back(tb);
    ctx_known_idle[s][c] = 0;
    ctx_tb[s][c] = tb;
    t = tb.new_txn();
    tb.predict(t);
    open_txn(tb, t, tb.generation);
    note($sformatf("[%0d] armed %s, generation %0d, queue index %0d, expect %s", cycle, tb.describe(),
                   tb.generation, tb.queue_index, t.exp_pass ? "pass" : "fail"));
  endtask

  // arm a retransmission of a failed TB
  task automatic arm_retransmission(tbr_block tb);
    bit [31:0] result;
    bit [31:0] expected;
    tbr_txn t;
    int s;
    int c;
    s = tb.slice;
    c = tb.ctx;
    csr_wr(REG_ARM, arm_word(s, c, 1, 8'(rng_next())));
    csr_rd(REG_ARM, result);
    expected = {16'h0, 8'(tb.queue_index), 4'(generation_next[s][c]), 3'd0, 1'b1};
    if (result != expected)
      bench_error($sformatf("ARM_RESULT 0x%08h for the retransmission of %s, expected 0x%08h",
                            result, tb.describe(), expected));
    tb.generation = generation_next[s][c];
    generation_next[s][c] = (generation_next[s][c] + 1) % 16;
    t = tb.new_txn();
    tb.predict(t);
    open_txn(tb, t, tb.generation);
    note($sformatf("[%0d] armed the retransmission of %s from CB %0d, generation %0d, expect %s", cycle,
                   tb.describe(), t.resume_in, tb.generation, t.exp_pass ? "pass" : "fail"));
  endtask

  // an arm that must be rejected, on any context
  task automatic arm_rejected(int s, int c, bit retransmission, int cbs, int cb_payload,
                              int beats, bit crc16, int reason, string what);
    bit [31:0] result;
    bit [31:0] geom;
    geom = geometry_word(cbs, cb_payload, beats, crc16);
    if (geom != geom_written) begin
      csr_wr(REG_ARM_GEOM, geom);
      geom_written = geom;
    end
    csr_wr(REG_ARM_ADDR, next_addr);
    csr_wr(REG_ARM, arm_word(s, c, retransmission, current_slot));
    csr_rd(REG_ARM, result);
    // reason -1 takes either 2 or 5, which both describe an idle context's retransmission
    if (result[0] != 1'b0 || result[31:16] != 0 ||
        (reason >= 0 && int'(result[3:1]) != reason) ||
        (reason < 0 && result[3:1] != REASON_NOT_FAILED && result[3:1] != REASON_CONTEXT))
      bench_error($sformatf("ARM_RESULT 0x%08h for %s, expected a rejection with reason %0d",
                            result, what, reason));
    else
      note($sformatf("[%0d] arm rejected as expected: %s (reason %0d)", cycle, what, result[3:1]));
  endtask

  // the data descriptor can leave before ABORT_RESULT is read, so the model moves first
  task automatic abort_tb(tbr_block tb);
    bit [31:0] result;
    tb.aborted = 1;
    tb.abort_cycle = cycle;
    for (int i = pending_verdicts.size() - 1; i >= 0; i--)
      if (pending_verdicts[i].tb == tb) begin
        pending_verdicts[i].aborted = 1;
        pending_verdicts.delete(i);
      end
    csr_wr(REG_ABORT, {24'h0, 4'(tb.ctx), 2'b00, 2'(tb.slice)});
    csr_rd(REG_ABORT, result);
    if (result != 32'h1)
      bench_error($sformatf("ABORT_RESULT 0x%08h for %s, expected 0x00000001", result,
                            tb.describe()));
    note($sformatf("[%0d] aborted %s", cycle, tb.describe()));
  endtask

  task automatic abort_rejected(int s, int c, int reason, string what);
    bit [31:0] result;
    csr_wr(REG_ABORT, {24'h0, 4'(c), 2'b00, 2'(s)});
    csr_rd(REG_ABORT, result);
    if (result[0] != 1'b0 || int'(result[3:1]) != reason || result[31:4] != 0)
      bench_error($sformatf("ABORT_RESULT 0x%08h for %s, expected a rejection with reason %0d",
                            result, what, reason));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_verdict(tbr_txn t);
    while (!t.verdict_seen)
      @(posedge core_clk);
  endtask

  // a verdict that must come without a stall; a stream held for good ends the run
  task automatic wait_verdict_within(tbr_txn t, int limit, string what);
    longint start;
    start = cycle;
    while (!t.verdict_seen && cycle - start < limit)
      @(posedge core_clk);
    if (!t.verdict_seen)
      bench_fail_now($sformatf("%s: no verdict of %s transmission %0d within %0d cycles, stream %0d held for %0d cycles at CB %0d, %0d beats left to send",
                               what, t.tb.describe(), t.index, limit, t.tb.slice,
                               held_cycles[t.tb.slice], current_beat[t.tb.slice].cb_index,
                               beat_q[t.tb.slice].size()));
  endtask

  // the model's prediction must be the one that a directed sequence was built for
  function automatic void expect_prediction(tbr_txn t, bit passed, int resume, bit cb_failed,
                                            string what);
    if (t.exp_pass != passed || t.exp_resume != resume || t.exp_cbfail != cb_failed)
      bench_error($sformatf("%s: model predicts pass %0d resume %0d CB failed %0d, sequence needs pass %0d resume %0d CB failed %0d",
                            what, t.exp_pass, t.exp_resume, t.exp_cbfail, passed, resume,
                            cb_failed));
  endfunction

  // poll PAGES of a slice until it reads a value, or report the last value read
  task automatic expect_pages(int s, bit [7:0] expected, int tries, string what);
    bit [31:0] pages;
    for (int n = 0; n < tries; n++) begin
      csr_rd(REG_SLICE + 8'(8 * s) + SLICE_PAGES, pages);
      if (pages == {24'h0, expected})
        return;
      wait_cycles(10);
    end
    bench_error($sformatf("PAGES of slice %0d %s reads 0x%08h, expected 0x%08h", s, what, pages,
                          {24'h0, expected}));
  endtask

  // poll BUSY until a context is idle
  task automatic wait_context_idle(int s, int c);
    bit [31:0] busy;
    tbr_block tb;
    tb = ctx_tb[s][c];
    if (ctx_known_idle[s][c])
      return;
    if (tb != null)
      while (!(tb.passed || tb.aborted || tb.dead))
        wait_cycles(8);
    for (int tries = 0; tries < 400; tries++) begin
      csr_rd(REG_BUSY + 8'(s), busy);
      if (!busy[c]) begin
        ctx_known_idle[s][c] = 1;
        return;
      end
      wait_cycles(12);
    end
    bench_fail_now($sformatf("slice %0d context %0d never became idle", s, c));
  endtask

  // take a context, preferring one known to be idle
  task automatic acquire_context(int s, output int c);
    for (int i = 0; i < CONTEXTS; i++) begin
      c = (next_ctx[s] + i) % CONTEXTS;
      if (ctx_known_idle[s][c]) begin
        next_ctx[s] = (c + 1) % CONTEXTS;
        ctx_known_idle[s][c] = 0;
        return;
      end
    end
    c = next_ctx[s];
    next_ctx[s] = (c + 1) % CONTEXTS;
    wait_context_idle(s, c);
    ctx_known_idle[s][c] = 0;
  endtask

  // --------------------------------------------------------------------------
  // Slice agents: arm groups of TBs, stream them, retransmit what fails

  class tbr_group;
    tbr_block tbs[$];
  endclass

  tbr_block job_q[NUM_SLICES][$];
  int agents_active = 0;
  int group_size = 1;

  // open-ended feed of the sustained measurement
  bit feed_open = 0;
  longint feed_until = -1;

  function automatic void top_up_jobs(int s);
    if (!feed_open || job_q[s].size() > 0)
      return;
    if (feed_until >= 0 && cycle >= feed_until)
      return;
    job_q[s].push_back(new_tb(s, workload_cbs, 1053, 66, 0));
  endfunction

  // Arguments reach a forked process through these, under a lock, because Verilator
  // gives every process of a fork in a loop the same copy of the fork's locals.
  bit fork_busy = 0;
  bit fork_taken = 0;
  int fork_slice;
  tbr_group fork_group;

  task automatic fork_lock();
    while (fork_busy)
      @(posedge core_clk);
    fork_busy = 1;
    fork_taken = 0;
  endtask

  task automatic fork_release();
    while (!fork_taken)
      @(posedge core_clk);
    fork_busy = 0;
  endtask

  task automatic retry_group(int s, tbr_group group);
    tbr_block live[$];
    tbr_block again[$];
    tbr_txn txns[$];
    fork_taken = 1;
    live = group.tbs;
    while (live.size() > 0) begin
      again.delete();
      foreach (live[i]) begin
        wait_verdict(live[i].txns[live[i].txns.size() - 1]);
        if (!live[i].txns[live[i].txns.size() - 1].exp_pass)
          again.push_back(live[i]);
      end
      txns.delete();
      foreach (again[i]) begin
        if (again[i].txns.size() >= 8)
          bench_fail_now($sformatf("%s still fails after 8 transmissions", again[i].describe()));
        arm_retransmission(again[i]);
        txns.push_back(again[i].txns[again[i].txns.size() - 1]);
      end
      push_interleaved(s, txns);
      live = again;
    end
    agents_active--;
  endtask

  task automatic slice_agent(int s);
    tbr_group group;
    tbr_txn txns[$];
    int c;
    fork_taken = 1;
    top_up_jobs(s);
    while (job_q[s].size() > 0) begin
      group = new;
      txns.delete();
      while (group.tbs.size() < group_size && job_q[s].size() > 0)
        group.tbs.push_back(job_q[s].pop_front());
      foreach (group.tbs[i]) begin
        acquire_context(s, c);
        group.tbs[i].ctx = c;
        arm_new(group.tbs[i]);
        txns.push_back(group.tbs[i].txns[0]);
      end
      push_interleaved(s, txns);
      agents_active++;
      fork_lock();
      fork_slice = s;
      fork_group = group;
      fork
        retry_group(fork_slice, fork_group);
      join_none
      fork_release();
      top_up_jobs(s);
    end
    agents_active--;
  endtask

  task automatic run_agents();
    for (int s = 0; s < NUM_SLICES; s++) begin
      agents_active++;
      fork_lock();
      fork_slice = s;
      fork
        slice_agent(fork_slice);
      join_none
      fork_release();
    end
    wait_cycles(1);
    while (agents_active > 0)
      wait_cycles(16);
  endtask

  // random valid geometry
  function automatic void random_tb(int s, int max_cbs, output tbr_block tb);
    int cbs;
    int cb_payload;
    int beats;
    bit crc16;
    if (rng_percent(30) || max_cbs < 2) begin
      cbs = 1;
      crc16 = rng_percent(40);
      cb_payload = rng_percent(30) ? rng_range(crc16 ? 3 : 4, 48) : rng_range(4, 1056);
    end
    else begin
      cbs = rng_range(2, max_cbs);
      crc16 = 0;
      cb_payload = rng_percent(30) ? rng_range(32, 80) : rng_range(32, 1053);
    end
    beats = (cb_payload + ((cbs > 1) ? 3 : 0) + 15) / 16;
    beats = rng_range(beats, (beats + 3 > 66) ? 66 : beats + 3);
    tb = new_tb(s, cbs, cb_payload, beats, crc16);
  endfunction

  // --------------------------------------------------------------------------
  // Resets

  task automatic model_core_reset();
    foreach (live_tbs[i])
      live_tbs[i].dead = 1;
    live_tbs.delete();
    queue_model.delete();
    foreach (pending_verdicts[i])
      pending_verdicts[i].aborted = 1;
    pending_verdicts.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      beat_q[s].delete();
      have_beat[s] = 0;
      gap_left[s] = 0;
      held_cycles[s] = 0;
      dec_valid[s] <= 1'b0;
      exp_dropped[s] = 0;
      exp_errors[s] = 0;
      next_ctx[s] = 0;
      for (int c = 0; c < 16; c++) begin
        generation_next[s][c] = 0;
        ctx_known_idle[s][c] = 1;
        ctx_tb[s][c] = null;
      end
    end
    queue_next = 0;
    geom_written = '1;
    aw_q.delete();
    b_q.delete();
    w_beats.delete();
    credit_due.delete();
    dut_credits = 0;
  endtask

  // hold core_rst_n low, then return the sink's credits
  task automatic core_reset(int length);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    model_core_reset();
    wait_cycles(length);
    core_rst_n <= 1'b0;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    for (int i = 0; i < sink_depth; i++)
      credit_due.push_back(cycle + 2);
    last_progress = cycle;
  endtask

  task automatic start_up();
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    model_core_reset();
    wait_cycles(20);
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    for (int i = 0; i < sink_depth; i++)
      credit_due.push_back(cycle + 2);
    wait_cycles(4);
  endtask

  // --------------------------------------------------------------------------
  // End of a run

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (queue_model.size() > 0 || pending_verdicts.size() > 0 || aw_q.size() > 0 ||
           b_q.size() > 0 || w_beats.size() > 0 || beat_q[0].size() > 0 || beat_q[1].size() > 0 ||
           beat_q[2].size() > 0 || beat_q[3].size() > 0 || credit_due.size() > 0) begin
      wait_cycles(16);
      if (cycle - start > limit) begin
        foreach (queue_model[i])
          if (i < 4)
            note($sformatf("  queued: %s passed %0d aborted %0d transmissions %0d", queue_model[i].describe(),
                           queue_model[i].passed, queue_model[i].aborted, queue_model[i].txns.size()));
        foreach (pending_verdicts[i])
          if (i < 4)
            note($sformatf("  verdict awaited: %s transmission %0d", pending_verdicts[i].tb.describe(),
                           pending_verdicts[i].index));
        bench_fail_now($sformatf("watchdog: design not idle %0d cycles after the last stimulus (%0d queued, %0d verdicts awaited)",
                                 limit, queue_model.size(), pending_verdicts.size()));
      end
    end
    wait_cycles(40);
  endtask

  // idle state of every register
  task automatic check_idle_registers();
    bit [7:0] addr;
    bit [31:0] expected;
    string name;
    expect_reg(REG_QUEUE, '1, 0, "QUEUE");
    expect_reg(REG_CREDITS, '1, 32'(dut_credits), "CREDITS");
    for (int n = 0; n < 6 * NUM_SLICES; n++) begin
      case (n % 6)
        0: begin addr = REG_BUSY + 8'(n / 6); expected = 0; name = "BUSY"; end
        1: begin addr = REG_SLICE + 8'(8 * (n / 6)) + SLICE_ARMED; expected = 0; name = "ARMED"; end
        2: begin addr = REG_SLICE + 8'(8 * (n / 6)) + SLICE_PAGES; expected = 32'h0F; name = "PAGES"; end
        3: begin addr = REG_SLICE + 8'(8 * (n / 6)) + SLICE_DROPPED; expected = saturated(exp_dropped[n / 6]); name = "DROPPED"; end
        4: begin addr = REG_SLICE + 8'(8 * (n / 6)) + SLICE_ERRORS; expected = saturated(exp_errors[n / 6]); name = "ERRORS"; end
        default: begin addr = REG_SLICE + 8'(8 * (n / 6)) + 8'h4; expected = 0; name = "reserved"; end
      endcase
      if (counters_checked || (n % 6 != 3 && n % 6 != 4))
        expect_reg(addr, '1, expected, $sformatf("%s of slice %0d", name, n / 6));
    end
  endtask

  function automatic bit [31:0] saturated(int count);
    return (count > 32'hFFFF) ? 32'hFFFF : 32'(count);
  endfunction

  task automatic finish_run();
    finishing = 1;
    if (latency_samples > 0)
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("[%0d] %s: %0d TBs, %0d verdicts, %0d data descriptors, %0d AXI bursts, %0d beats written, %0d register accesses",
             cycle, test_name, tb_count, verdicts_seen, data_seen, bursts_seen, beats_written,
             csr_accesses);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Runs

  // close the open-ended feed once the window after the warm-up is sure to be covered
  task automatic close_feed();
    longint first;
    for (int s = 0; s < NUM_SLICES; s++)
      while (beat_cycles[s].size() == 0)
        @(posedge core_clk);
    first = 0;
    for (int s = 0; s < NUM_SLICES; s++)
      if (beat_cycles[s][0] > first)
        first = beat_cycles[s][0];
    feed_until = first + warmup_cycles + window_cycles + 200;
    note($sformatf("[%0d] every stream has started, new TBs until cycle %0d", cycle, feed_until));
  endtask

  // sustained load: largest CBs on every stream, contexts armed ahead
  task automatic test_workload();
    tbr_block tb;
    longint window_start;
    longint window_end;
    longint window_least;
    longint lowest;
    longint count;
    longint dry;
    longint bytes_sent;
    int tbs_per_slice;
    tbs_per_slice = 12;

    // Arm one TB at a time, so that each TB's beats join the stream as soon as its own context
    // is free. A context stays busy until its readout ends, which trails the stream by about
    // two TBs, and pairs left the stream dry while a pair's second context was still busy.
    group_size = 1;
    credit_delay_min = 1;
    credit_delay_max = 2;
    record_beat_cycles = 1;
    if (workload_cbs < 2 || workload_cbs > 255)
      bench_fail_now($sformatf("+workload_cbs=%0d outside 2 to 255", workload_cbs));

    // With a window given, feed TBs until it is covered, because a fixed list sized for it
    // would leave the window short whenever the design runs faster than planned.
    if (window_cycles > 0) begin
      note($sformatf("[%0d] workload: %0d CBs per TB, warm-up %0d cycles, window of at least %0d cycles",
                     cycle, workload_cbs, warmup_cycles, window_cycles));
      feed_open = 1;
      fork
        close_feed();
      join_none
    end
    else begin
      for (int n = 0; n < tbs_per_slice; n++)
        for (int s = 0; s < NUM_SLICES; s++) begin
          tb = new_tb(s, workload_cbs, 1053, 66, 0);
          job_q[s].push_back(tb);
        end
    end
    run_agents();
    wait_quiet(20000);

    // every TB passed at its first transmission, and all its bytes were compared with memory
    bytes_sent = 0;
    foreach (all_tbs[i])
      bytes_sent += all_tbs[i].total_bytes();
    note($sformatf("[%0d] %0d TBs sent, %0d of their %0d bytes compared with memory", cycle, tb_count,
                   bytes_checked, bytes_sent));
    if (verdicts_seen != tb_count || data_seen != tb_count)
      bench_error($sformatf("%0d TBs gave %0d verdicts and %0d data descriptors", tb_count,
                            verdicts_seen, data_seen));
    if (bytes_checked != bytes_sent)
      bench_error($sformatf("%0d of %0d bytes compared with memory", bytes_checked, bytes_sent));

    // steady state: every ring has had time to fill, and no stream has run dry
    window_start = 0;
    window_end = cycle;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (beat_cycles[s][0] + warmup_cycles > window_start)
        window_start = beat_cycles[s][0] + warmup_cycles;
      if (beat_cycles[s][beat_cycles[s].size() - 1] - 200 < window_end)
        window_end = beat_cycles[s][beat_cycles[s].size() - 1] - 200;
    end
    window_least = (window_cycles > 0) ? window_cycles : 2000;
    if (window_end - window_start < window_least)
      bench_fail_now($sformatf("steady-state window %0d to %0d shorter than %0d cycles", window_start,
                               window_end, window_least));
    lowest = -1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      count = 0;
      foreach (beat_cycles[s][i])
        if (beat_cycles[s][i] >= window_start && beat_cycles[s][i] < window_end)
          count++;
      dry = 0;
      foreach (dry_cycles[s][i])
        if (dry_cycles[s][i] >= window_start && dry_cycles[s][i] < window_end)
          dry++;
      note($sformatf("[%0d] slice %0d accepted %0d beats in cycles %0d to %0d, %0.1f per 1000 cycles, with no beat to offer in %0d of them",
                     cycle, s, count, window_start, window_end,
                     real'(count) * 1000.0 / real'(window_end - window_start), dry));

      // the figure must measure the design, not a stream that the bench left empty
      if (dry * 100 > window_end - window_start)
        bench_error($sformatf("stream %0d had no beat to offer in %0d cycles of the window", s,
                              dry));
      if (lowest < 0 || count < lowest)
        lowest = count;
    end
    note($sformatf("FIGURE sustained_beats_per_kcycle %0d",
                   (lowest * 1000) / (window_end - window_start)));
    check_idle_registers();
  endtask

  // every reserved or unlisted address reads zero, also after a write of ones
  task automatic check_reserved_zero();
    bit [31:0] value;
    int addr;
    int checked;
    checked = 0;
    for (addr = 0; addr < 256; addr++) begin
      if (addr <= 8'h0B || (addr >= 8'h40 && addr < 8'h60 && addr % 8 < 4))
        continue;
      csr_rd(8'(addr), value);
      if (value != 0)
        bench_error($sformatf("reserved address 0x%02h reads 0x%08h, expected 0", addr, value));
      csr_wr(8'(addr), 32'hFFFF_FFFF);
      csr_rd(8'(addr), value);
      if (value != 0)
        bench_error($sformatf("reserved address 0x%02h reads 0x%08h after a write of ones, expected 0",
                              addr, value));
      checked++;
    end
    note($sformatf("[%0d] %0d reserved addresses read zero", cycle, checked));
  endtask

  // R5: smallest, largest single-CB and two-CB TBs, passing and with one flipped bit
  task automatic test_basic();
    tbr_block tb;
    bit [31:0] value;
    bit [31:0] slot_value;
    int c;

    // register map
    expect_reg(REG_ID, '1, ID_VALUE, "ID");
    csr_wr(REG_ID, 32'h0);
    expect_reg(REG_ID, '1, ID_VALUE, "ID after a write");
    csr_wr(REG_ARM_ADDR, 32'hA5C3_0F81);
    expect_reg(REG_ARM_ADDR, '1, 32'hA5C3_0F81, "ARM_ADDR");
    csr_wr(REG_ARM_GEOM, 32'hFFFF_FFFF);
    expect_reg(REG_ARM_GEOM, '1, 32'h07FF_FFFF, "ARM_GEOM");
    geom_written = 32'h07FF_FFFF;
    check_reserved_zero();
    csr_wr(REG_SLICE + SLICE_DROPPED, 32'hFFFF);
    check_idle_registers();
    wait_cycles(slot_period + 10);
    csr_rd(REG_SLOT, value);
    slot_value = {24'h0, slot_seen};
    if (value != slot_value && value != slot_value - 1)
      bench_error($sformatf("SLOT reads 0x%08h, last slot_num was 0x%02h", value, slot_seen));

    // passing TBs, one after another on all slices
    for (int s = 0; s < NUM_SLICES; s++) begin
      job_q[s].push_back(new_tb(s, 1, 5, 1, 1));
      job_q[s].push_back(new_tb(s, 1, 1056, 66, 0));
      job_q[s].push_back(new_tb(s, 2, 600 + 100 * s, (600 + 100 * s + 18) / 16, 0));
    end
    run_agents();

    // one flipped bit in each, then the retransmission passes
    for (int s = 0; s < NUM_SLICES; s++) begin
      tb = new_tb(s, 1, 5, 1, 1);
      tb.plan.push_back(make_error(0, ERR_FLIP, 0, rng_range(0, 39)));
      job_q[s].push_back(tb);
      tb = new_tb(s, 1, 1056, 66, 0);
      tb.plan.push_back(make_error(0, ERR_FLIP, 0, rng_range(0, 8447)));
      job_q[s].push_back(tb);
      tb = new_tb(s, 2, 1053, 66, 0);
      tb.plan.push_back(make_error(0, ERR_FLIP, (s % 2), rng_range(0, 8447)));
      job_q[s].push_back(tb);
      tb = new_tb(s, 2, 32, 3, 0);
      tb.plan.push_back(make_error(0, ERR_FLIP, 1, 260));
      job_q[s].push_back(tb);
    end

    // filler is not checked
    tb = new_tb(1, 1, 100, 8, 1);
    tb.plan.push_back(make_error(0, ERR_FILLER, 0, 77));
    job_q[1].push_back(tb);
    tb = new_tb(2, 3, 200, 15, 0);
    tb.plan.push_back(make_error(0, ERR_FILLER, 2, 11));
    job_q[2].push_back(tb);
    run_agents();
    wait_quiet(20000);
    check_idle_registers();
  endtask

  // R6, S4, the interlock and R7
  task automatic test_retransmission();
    tbr_block tb;
    bit [31:0] pages;
    tbr_block held;
    tbr_block low_fail_tbs[$];
    int c;

    // R6: two CBs, CB 0 fails and CB 1 passes
    tb = new_tb(0, 2, 1000, 63, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 0, 123));
    job_q[0].push_back(tb);

    // S4: a multiple of gCRC24B passes CRC24B, the TB CRC fails, all is rewritten
    tb = new_tb(1, 3, 700, 44, 0);
    tb.plan.push_back(make_error(0, ERR_PATTERN, 1, 999));
    job_q[1].push_back(tb);

    // S4 with a real failure after it: resume, then a TB CRC failure on stored data
    tb = new_tb(2, 4, 300, 19, 0);
    tb.plan.push_back(make_error(0, ERR_PATTERN, 0, 77));
    tb.plan.push_back(make_error(0, ERR_FLIP, 2, 1000));
    job_q[2].push_back(tb);

    // interlock: a middle CB fails
    tb = new_tb(3, 5, 500, 32, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 2, 2222));
    job_q[3].push_back(tb);

    // CB r-1 fails in the retransmission
    tb = new_tb(0, 4, 250, 16, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 2, 50));
    tb.plan.push_back(make_error(1, ERR_FLIP, 1, 60));
    job_q[0].push_back(tb);

    // a later CB fails in the retransmission
    tb = new_tb(1, 5, 333, 21, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 1, 7));
    tb.plan.push_back(make_error(1, ERR_FLIP, 3, 8));
    job_q[1].push_back(tb);

    // bit 34: a CB below r - 1 fails in the retransmission, alone, with a TB CRC failure,
    // and with a failed CB at or after r
    tb = new_tb(2, 6, 300, 19, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 3, 301));
    tb.plan.push_back(make_error(1, ERR_FLIP, 0, 302));
    low_fail_tbs.push_back(tb);
    tb = new_tb(3, 6, 300, 19, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 4, 303));
    tb.plan.push_back(make_error(1, ERR_FLIP, 1, 304));
    tb.plan.push_back(make_error(1, ERR_PATTERN, 5, 305));
    low_fail_tbs.push_back(tb);
    tb = new_tb(3, 6, 300, 19, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 3, 306));
    tb.plan.push_back(make_error(1, ERR_FLIP, 0, 307));
    tb.plan.push_back(make_error(1, ERR_FLIP, 4, 308));
    low_fail_tbs.push_back(tb);
    foreach (low_fail_tbs[i])
      job_q[low_fail_tbs[i].slice].push_back(low_fail_tbs[i]);

    // R7: more CBs than slot entries, with a failure beyond them
    for (int s = 0; s < NUM_SLICES; s++) begin
      tb = new_tb(s, 3 * SLOTS_PER_CTX + 2 + s, 40 + s, 3, 0);
      tb.plan.push_back(make_error(0, ERR_FLIP, SLOTS_PER_CTX + 5, 100 + s));
      job_q[s].push_back(tb);
    end
    tb = new_tb(2, 4 * SLOTS_PER_CTX + 1, 45, 3, 0);
    job_q[2].push_back(tb);
    group_size = 2;
    run_agents();
    expect_prediction(low_fail_tbs[0].txns[1], 1, 0, 0, "CB 0 fails below r - 1 = 2");
    expect_prediction(low_fail_tbs[1].txns[1], 0, 0, 0,
                      "CB 1 fails below r - 1 = 3, and the TB CRC fails");
    expect_prediction(low_fail_tbs[2].txns[1], 0, 4, 1, "CB 0 fails below r - 1 = 2, and CB 4 fails");

    // a kept page shows in PAGES until the retransmission is drained
    group_size = 1;
    tb = new_tb(3, 3, 400, 26, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 1, 5));
    acquire_context(3, c);
    tb.ctx = c;
    arm_new(tb);
    push_interleaved(3, '{tb.txns[0]});
    wait_verdict(tb.txns[0]);
    for (int tries = 0; tries < 100; tries++) begin
      csr_rd(REG_SLICE + 8'(8 * 3) + SLICE_PAGES, pages);
      if (pages[3:0] == 4'd14)
        break;
      wait_cycles(10);
    end
    if (pages[7:0] != 8'h1E)
      bench_error($sformatf("PAGES of slice 3 with one kept page reads 0x%08h, expected 0x0000001E",
                            pages));
    arm_retransmission(tb);
    push_interleaved(3, '{tb.txns[1]});
    wait_verdict(tb.txns[1]);
    wait_quiet(20000);
    check_idle_registers();

    // the counterexamples of the slot protocol models, with the slot table wrapping
    for (int s = 0; s < NUM_SLICES; s++) begin
      counterexample_failed_previous(s);
      wait_quiet(20000);
    end
    counterexample_rearm();
    wait_quiet(20000);
    check_idle_registers();
    tb_crc_fail_on_wrapped_entry();
    check_idle_registers();
    cb_fail_on_context_0_entry_5();
    check_idle_registers();
    kept_pages_all_contexts();
    check_idle_registers();
    for (int held = 1; held <= 2; held++)
      kept_pages_stacked(held);
    check_idle_registers();
    failed_beside_full_ring();
    check_idle_registers();
    failure_below_resume_every_context();
    check_idle_registers();
  endtask

  // CB 2 fails, and in the retransmission CB 0 fails, below r - 1, on every context of every
  // slice. That failure does not count, so every retransmission passes.
  task automatic failure_below_resume_every_context();
    tbr_block tbs[$];
    tbr_block tb;
    tbr_txn txns[$];
    string what;
    what = "CB 0 fails below r - 1 = 1";
    for (int s = 0; s < NUM_SLICES; s++) begin
      txns.delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        wait_context_idle(s, c);
        ctx_known_idle[s][c] = 0;
        tb = new_tb(s, 4, 100 + c, 7, 0);
        tb.plan.push_back(make_error(0, ERR_FLIP, 2, 40 + c));
        tb.plan.push_back(make_error(1, ERR_FLIP, 0, 50 + c));
        tb.ctx = c;
        arm_new(tb);
        expect_prediction(tb.txns[0], 0, 2, 1, "CB 2 fails");
        tbs.push_back(tb);
        txns.push_back(tb.txns[0]);
      end
      push_interleaved(s, txns);
    end
    foreach (tbs[i])
      wait_verdict_within(tbs[i].txns[0], 20000, "CB 2 fails");

    // retransmit with CB 0 broken
    for (int s = 0; s < NUM_SLICES; s++) begin
      txns.delete();
      foreach (tbs[i])
        if (tbs[i].slice == s) begin
          arm_retransmission(tbs[i]);
          expect_prediction(tbs[i].txns[1], 1, 0, 0, what);
          txns.push_back(tbs[i].txns[1]);
        end
      push_interleaved(s, txns);
    end
    foreach (tbs[i])
      wait_verdict_within(tbs[i].txns[1], 20000, what);
    wait_quiet(20000);
    note($sformatf("[%0d] %s, on every context, done", cycle, what));
  endtask

  // Retransmit the failed TB of every slice, expect each to pass, and let the traffic drain
  task automatic retransmit_to_pass(tbr_block tbs[NUM_SLICES], int limit, string what);
    for (int s = 0; s < NUM_SLICES; s++) begin
      arm_retransmission(tbs[s]);
      expect_prediction(tbs[s].txns[1], 1, 0, 0, what);
      push_interleaved(s, '{tbs[s].txns[1]});
    end
    for (int s = 0; s < NUM_SLICES; s++)
      wait_verdict_within(tbs[s].txns[1], limit, what);
    wait_quiet(20000);
  endtask

  // Every CB passes and the TB CRC fails, with the last CB on slot entry 0 of its context,
  // which is the entry that the readout starts from again after the verdict. The verdict must
  // discard that CB's pass status with its page: the CB must never be drained to CB 0's place,
  // and the full retransmission must pass. The last CB comes late, so that nothing else drains
  // at the verdict.
  task automatic tb_crc_fail_on_wrapped_entry();
    tbr_block tbs[NUM_SLICES];
    int cbs;
    int c;
    cbs = SLOTS_PER_CTX + 1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      tbs[s] = new_tb(s, cbs, 40 + s, 3, 0);
      tbs[s].plan.push_back(make_error(0, ERR_PATTERN, 1 + s, 90 + s));
      acquire_context(s, c);
      tbs[s].ctx = c;
      arm_new(tbs[s]);
      expect_prediction(tbs[s].txns[0], 0, 0, 0, "TB CRC failure with the last CB on entry 0");
      for (int j = 0; j < cbs - 1; j++)
        push_cb(s, tbs[s].txns[0], j);
      push_cb_part(s, tbs[s].txns[0], cbs - 1, cbs - 1, 0, tbs[s].beats, 1, 1, 60);
    end
    for (int s = 0; s < NUM_SLICES; s++)
      wait_verdict_within(tbs[s].txns[0], 2000, "TB CRC failure with the last CB on entry 0");
    for (int s = 0; s < NUM_SLICES; s++)
      expect_pages(s, 8'h0F, 20, "after a TB CRC failure discarded the last CB");

    // the full retransmissions pass
    retransmit_to_pass(tbs, 2000, "retransmission after a TB CRC failure");
    note($sformatf("[%0d] TB CRC failure with the last CB on slot entry 0 done", cycle));
  endtask

  // CB 5 of a TB on context 0 fails CRC24B, so that slot entry 5 of context 0, which is table
  // slot 5 on every slice, holds a complete CB whose status must stay clear. The CBs after it
  // come late, so the readout waits on that entry well before the verdict. The failed CB must
  // never be drained, and the retransmission resumes at CB 5 and must pass.
  task automatic cb_fail_on_context_0_entry_5();
    tbr_block tbs[NUM_SLICES];
    int cbs;
    int fail_cb;
    cbs = 8;
    fail_cb = 5;
    for (int s = 0; s < NUM_SLICES; s++) begin
      wait_context_idle(s, 0);
      ctx_known_idle[s][0] = 0;
      tbs[s] = new_tb(s, cbs, 300 + s, 20, 0);
      tbs[s].ctx = 0;
      tbs[s].plan.push_back(make_error(0, ERR_FLIP, fail_cb, 500 + s));
      arm_new(tbs[s]);
      expect_prediction(tbs[s].txns[0], 0, fail_cb, 1, "CB 5 fails on context 0");
      for (int j = 0; j <= fail_cb; j++)
        push_cb(s, tbs[s].txns[0], j);
      push_cb_part(s, tbs[s].txns[0], fail_cb + 1, fail_cb + 1, 0, tbs[s].beats, 1, 1, 400);
      for (int j = fail_cb + 2; j < cbs; j++)
        push_cb(s, tbs[s].txns[0], j);
    end
    for (int s = 0; s < NUM_SLICES; s++)
      wait_verdict_within(tbs[s].txns[0], 4000, "CB 5 fails on context 0");

    // the retransmissions resume at CB 5 and pass
    retransmit_to_pass(tbs, 4000, "retransmission from CB 5 on context 0");
    note($sformatf("[%0d] CB 5 failure on context 0 done", cycle));
  endtask

  // With the W channel held, a base TB and the passed CBs ahead of a failed one take all but
  // one page. The CBs after the failure come once it is known, so they take no page, and the
  // verdict must leave the passed CBs to drain. The TB has one CB more than its slot entries.
  task automatic failed_beside_full_ring();
    tbr_block base[NUM_SLICES];
    tbr_block tb[NUM_SLICES];
    bit [31:0] pages;
    int fail_cb;
    int c;
    w_hold = 1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      base[s] = new_tb(s, 8, 1053, 66, 0);
      acquire_context(s, c);
      base[s].ctx = c;
      arm_new(base[s]);
      push_interleaved(s, '{base[s].txns[0]});
    end
    for (int s = 0; s < NUM_SLICES; s++)
      while (base[s].txns[0].cb_done[7] < 0)
        wait_cycles(4);
    wait_cycles(30);
    for (int s = 0; s < NUM_SLICES; s++) begin
      csr_rd(REG_SLICE + 8'(8 * s) + SLICE_PAGES, pages);
      fail_cb = int'(pages[3:0]) - 2;
      if (pages[7:4] != 0 || fail_cb < 2 || fail_cb >= SLOTS_PER_CTX) begin
        bench_error($sformatf("PAGES of slice %0d reads 0x%08h with an 8-CB TB held by the W channel",
                              s, pages));
        fail_cb = 2;
      end
      tb[s] = new_tb(s, SLOTS_PER_CTX + 1, 32 + s, 3, 0);
      tb[s].plan.push_back(make_error(0, ERR_FLIP, fail_cb, 70 + s));
      acquire_context(s, c);
      tb[s].ctx = c;
      arm_new(tb[s]);
      expect_prediction(tb[s].txns[0], 0, fail_cb, 1, "failed TB beside a full ring");
      for (int j = 0; j <= fail_cb; j++)
        push_cb(s, tb[s].txns[0], j);
      push_cb_part(s, tb[s].txns[0], fail_cb + 1, fail_cb + 1, 0, 3, 1, 1, 40);
      for (int j = fail_cb + 2; j < tb[s].cbs; j++)
        push_cb(s, tb[s].txns[0], j);
    end
    for (int s = 0; s < NUM_SLICES; s++)
      wait_verdict_within(tb[s].txns[0], 4000, "failed TB beside a full ring");
    for (int s = 0; s < NUM_SLICES; s++)
      expect_pages(s, 8'h11, 20, "with one page left beside a held TB and a failed one");
    w_hold = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      arm_retransmission(tb[s]);
      push_interleaved(s, '{tb[s].txns[1]});
    end
    wait_quiet(20000);
    note($sformatf("[%0d] failed TBs beside a full ring done", cycle));
  endtask

  // With the W channel held, a TB that passes holds the lowest pages, and the other contexts
  // then stack up a passed CB 0 and a kept CB 1 each. The CB 2 that follows a failed CB 1
  // lands one page higher each time, and the verdict must free whatever it was given. How
  // much of the base TB's first CB the gather takes before it stops is not specified, so
  // PAGES is read once the base TB has passed.
  task automatic kept_pages_stacked(int held);
    tbr_block base[NUM_SLICES];
    tbr_block stack[$];
    tbr_block tb;
    bit [31:0] pages;
    int base_free[NUM_SLICES];
    int layers;
    int c;
    layers = CONTEXTS - 1;
    w_hold = 1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      base[s] = new_tb(s, held, 1053, 66, 0);
      acquire_context(s, c);
      base[s].ctx = c;
      arm_new(base[s]);
      push_interleaved(s, '{base[s].txns[0]});
    end
    for (int s = 0; s < NUM_SLICES; s++)
      wait_verdict_within(base[s].txns[0], 4000, "stacked kept pages");
    wait_cycles(100);
    for (int s = 0; s < NUM_SLICES; s++) begin
      csr_rd(REG_SLICE + 8'(8 * s) + SLICE_PAGES, pages);
      base_free[s] = int'(pages[3:0]);
      if (pages[31:4] != 0 || base_free[s] < 2 * layers + 1 || base_free[s] > 15 - held + 1)
        bench_error($sformatf("PAGES of slice %0d reads 0x%08h with a passed %0d-CB TB held by the W channel",
                              s, pages, held));
    end
    for (int n = 0; n < layers; n++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        tb = new_tb(s, 3, 40 + n, 3, 0);
        tb.plan.push_back(make_error(0, ERR_FLIP, 1, 60 + n));
        acquire_context(s, c);
        tb.ctx = c;
        arm_new(tb);
        push_interleaved(s, '{tb.txns[0]});
        stack.push_back(tb);
      end
      foreach (stack[i])
        wait_verdict_within(stack[i].txns[0], 4000, "stacked kept pages");
    end
    for (int s = 0; s < NUM_SLICES; s++)
      expect_pages(s, {4'(layers), 4'(base_free[s] - 2 * layers)}, 20,
                   $sformatf("with %0d pages held and %0d kept pages stacked on them", held, layers));

    // let everything drain, and pass the failed TBs
    w_hold = 0;
    foreach (stack[i]) begin
      arm_retransmission(stack[i]);
      push_interleaved(stack[i].slice, '{stack[i].txns[1]});
    end
    wait_quiet(20000);
    note($sformatf("[%0d] kept pages stacked on %0d held pages done", cycle, held));
  endtask

  // every context of every slice keeps a page, then fails CB r - 1 ahead of a late CB r, which
  // leaves all the kept pages in place until the verdicts
  task automatic kept_pages_all_contexts();
    tbr_block tbs[$];
    tbr_block tb;
    int c;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < CONTEXTS; n++) begin
        tb = new_tb(s, 3, 32 + n, 3, 0);
        tb.plan.push_back(make_error(0, ERR_FLIP, 1, 40 + n));
        tb.plan.push_back(make_error(1, ERR_FLIP, 0, 50 + n));
        acquire_context(s, c);
        tb.ctx = c;
        arm_new(tb);
        tbs.push_back(tb);
      end
    foreach (tbs[i])
      push_interleaved(tbs[i].slice, '{tbs[i].txns[0]});
    foreach (tbs[i])
      wait_verdict_within(tbs[i].txns[0], 4000, "kept pages");
    for (int s = 0; s < NUM_SLICES; s++)
      expect_pages(s, {4'(CONTEXTS), 4'(15 - CONTEXTS)}, 100, "with a kept page in every context");

    // CB 0 fails, CB 1 comes late and is not written, CB 2 is held back
    foreach (tbs[i]) begin
      arm_retransmission(tbs[i]);
      expect_prediction(tbs[i].txns[1], 0, 0, 1, "kept pages, CB 0 failing before a late CB 1");
    end
    foreach (tbs[i]) begin
      push_cb(tbs[i].slice, tbs[i].txns[1], 0);
      push_cb_part(tbs[i].slice, tbs[i].txns[1], 1, 1, 0, 3, 1, 1, 20);
    end
    foreach (tbs[i])
      while (tbs[i].txns[1].cb_done[1] < 0)
        wait_cycles(2);
    wait_cycles(20);
    for (int s = 0; s < NUM_SLICES; s++)
      expect_pages(s, {4'(CONTEXTS), 4'(15 - CONTEXTS)}, 1,
                   "with CB 1 of every context behind a failed CB 0, before the verdicts");
    foreach (tbs[i])
      push_cb(tbs[i].slice, tbs[i].txns[1], 2);
    foreach (tbs[i])
      wait_verdict_within(tbs[i].txns[1], 4000, "kept pages");
    for (int s = 0; s < NUM_SLICES; s++)
      expect_pages(s, 8'h0F, 20, "after verdicts that freed every kept page");

    // the full retransmissions pass
    foreach (tbs[i]) begin
      arm_retransmission(tbs[i]);
      push_interleaved(tbs[i].slice, '{tbs[i].txns[2]});
    end
    wait_quiet(20000);
    note($sformatf("[%0d] kept pages of all %0d contexts per slice done", cycle, CONTEXTS));
  endtask

  // CB r - 1 fails in a retransmission, once with CB r following at once and once with CB r
  // arriving after the failure is known, which leaves the kept page to the verdict
  task automatic counterexample_failed_previous(int s);
    tbr_block tb;
    tbr_txn t;
    longint held_before;
    int cbs;
    int c;
    cbs = SLOTS_PER_CTX + 2;
    tb = new_tb(s, cbs, 200, 13, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 1, 401));
    tb.plan.push_back(make_error(1, ERR_FLIP, 0, 402));
    tb.plan.push_back(make_error(2, ERR_FLIP, 1, 403));
    tb.plan.push_back(make_error(3, ERR_FLIP, 0, 404));
    acquire_context(s, c);
    tb.ctx = c;
    arm_new(tb);
    expect_prediction(tb.txns[0], 0, 1, 1, "counterexample 2, first transmission");
    push_interleaved(s, '{tb.txns[0]});
    wait_verdict_within(tb.txns[0], 8 * cbs * tb.beats + 500, "counterexample 2");
    expect_pages(s, 8'h1E, 100, "with CB 1's page kept and CB 0 drained");

    // CB 0 fails, and CB 1 follows at once on its kept page
    arm_retransmission(tb);
    expect_prediction(tb.txns[1], 0, 0, 1, "counterexample 2, retransmission with CB 0 failing");
    held_before = held_total[s];
    push_interleaved(s, '{tb.txns[1]});
    wait_verdict_within(tb.txns[1], 8 * cbs * tb.beats + 500, "counterexample 2");
    if (held_total[s] - held_before > 2 * cbs + 2)
      bench_error($sformatf("counterexample 2: stream %0d held for %0d cycles in a transmission that writes nothing, expected at most %0d",
                            s, held_total[s] - held_before, 2 * cbs + 2));
    note($sformatf("[%0d] counterexample 2: stream %0d held for %0d cycles in the retransmission", cycle,
                   s, held_total[s] - held_before));
    expect_pages(s, 8'h0F, 20, "after a fail verdict with resume index 0");

    // fail CB 1 again, then let CB 1 come well after CB 0's failure
    arm_retransmission(tb);
    expect_prediction(tb.txns[2], 0, 1, 1, "counterexample 2, CB 1 failing again");
    push_interleaved(s, '{tb.txns[2]});
    wait_verdict_within(tb.txns[2], 8 * cbs * tb.beats + 500, "counterexample 2");
    expect_pages(s, 8'h1E, 100, "with CB 1's page kept again");
    arm_retransmission(tb);
    t = tb.txns[3];
    expect_prediction(t, 0, 0, 1, "counterexample 2, CB 0 failing before a late CB 1");
    push_cb(s, t, 0);
    push_cb_part(s, t, 1, 1, 0, tb.beats, 1, 1, 40);
    push_cb(s, t, 2);
    while (t.cb_done[2] < 0)
      wait_cycles(1);
    wait_cycles(20);

    // nothing is written, so the kept page stays kept until the verdict
    expect_pages(s, 8'h1E, 1, "after CB 1 came behind a failed CB 0, before the verdict");
    for (int j = 3; j < cbs; j++)
      push_cb(s, t, j);
    wait_verdict_within(t, 8 * cbs * tb.beats + 500, "counterexample 2");
    expect_pages(s, 8'h0F, 20, "after the verdict freed the kept page");

    // the next retransmission writes the whole TB again
    arm_retransmission(tb);
    expect_prediction(tb.txns[4], 1, 0, 0, "counterexample 2, full retransmission");
    push_interleaved(s, '{tb.txns[4]});
    wait_verdict_within(tb.txns[4], 8 * cbs * tb.beats + 500, "counterexample 2");
    note($sformatf("[%0d] counterexample 2 on slice %0d done", cycle, s));
  endtask

  // a re-arm while passed CBs of the failed transmission are still in the slice, then CB 0
  // fails below r - 1
  task automatic counterexample_rearm();
    tbr_block tb;
    bit [31:0] pages;
    longint start;
    int cbs;
    int c;
    cbs = SLOTS_PER_CTX + 2;
    tb = new_tb(0, cbs, 1053, 66, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 1, 501));
    tb.plan.push_back(make_error(1, ERR_FLIP, 2, 502));
    tb.plan.push_back(make_error(2, ERR_FLIP, 0, 503));
    acquire_context(0, c);
    tb.ctx = c;

    // staging fills with CB 0, so nothing after it leaves the slice
    w_hold = 1;
    arm_new(tb);
    expect_prediction(tb.txns[0], 0, 1, 1, "counterexample 1, first transmission");
    push_interleaved(0, '{tb.txns[0]});
    wait_verdict_within(tb.txns[0], 4 * cbs * tb.beats, "counterexample 1");
    arm_retransmission(tb);
    expect_prediction(tb.txns[1], 0, 2, 1, "counterexample 1, CB 2 failing");
    push_interleaved(0, '{tb.txns[1]});
    wait_verdict_within(tb.txns[1], 4 * cbs * tb.beats, "counterexample 1");

    // CB 1's page is still in use and CB 2's is kept; CB 0's may have left
    csr_rd(REG_SLICE + SLICE_PAGES, pages);
    if (pages[31:8] != 0 || pages[7:4] != 4'd1 || (pages[3:0] != 4'd12 && pages[3:0] != 4'd13))
      bench_error($sformatf("counterexample 1: PAGES of slice 0 reads 0x%08h before the re-arm, expected 0x0000001C or 0x0000001D",
                            pages));

    // re-arm at once; CB 0 fails, CB 1 passes
    arm_retransmission(tb);
    expect_prediction(tb.txns[2], 1, 0, 0, "counterexample 1, CB 0 failing below r - 1");
    push_interleaved(0, '{tb.txns[2]});
    while (tb.txns[2].cb_done[1] < 0)
      wait_cycles(1);
    start = cycle;
    while (held_cycles[0] < 200 && cycle - start < 3000 && !tb.txns[2].verdict_seen)
      wait_cycles(1);
    note($sformatf("[%0d] counterexample 1: W channel released, stream 0 %s", cycle,
                   held_cycles[0] >= 200 ?
                   $sformatf("held at CB %0d", current_beat[0].cb_index) : "not held"));
    w_hold = 0;
    wait_verdict_within(tb.txns[2], 4 * cbs * tb.beats, "counterexample 1");
    note($sformatf("[%0d] counterexample 1 done", cycle));
  endtask

  // R1 and S1: a short TB's verdict does not wait for a long head, and a failed head blocks
  // only data descriptors, up to a full queue
  task automatic test_verdict_latency();
    tbr_block head;
    tbr_block short_tb;
    tbr_block failed_head;
    tbr_block tb;
    bit [31:0] value;
    int c;
    int armed_behind;
    int payload_bytes;

    // long head on slice 0, short TB on slice 1 that ends long before it
    head = new_tb(0, 8, 1053, 66, 0);
    head.ctx = 0;
    arm_new(head);
    short_tb = new_tb(1, 1, 100, 7, 0);
    short_tb.ctx = 0;
    arm_new(short_tb);
    push_interleaved(0, '{head.txns[0]});
    wait_cycles(100);
    push_interleaved(1, '{short_tb.txns[0]});
    wait_verdict(short_tb.txns[0]);
    if (head.txns[0].verdict_seen)
      bench_error("the head TB finished before the short TB; the run does not test R1");
    if (short_tb.txns[0].verdict_cycle < 0)
      bench_error("the short TB met contention; its latency was not measured");
    else
      note($sformatf("[%0d] short TB verdict %0d cycles after its last beat, head still streaming",
                     cycle, short_tb.txns[0].verdict_cycle - short_tb.txns[0].last_beat_cycle));
    wait_verdict(head.txns[0]);
    wait_quiet(20000);

    // failed head, while other contexts keep being armed and drained until the queue is full
    failed_head = new_tb(0, 4, 800, 51, 0);
    failed_head.plan.push_back(make_error(0, ERR_FLIP, 1, 4321));
    acquire_context(0, c);
    failed_head.ctx = c;
    arm_new(failed_head);
    push_interleaved(0, '{failed_head.txns[0]});
    wait_verdict(failed_head.txns[0]);
    armed_behind = 255;
    for (int n = 0; n < armed_behind - 1; n++) begin
      payload_bytes = rng_range(4, 16);
      tb = new_tb(1 + n % 3, 1, payload_bytes, 1, rng_percent(50));
      job_q[tb.slice].push_back(tb);
    end
    tb = new_tb(0, 2, 64, 5, 0);
    job_q[0].push_back(tb);
    run_agents();
    wait_cycles(200);
    if (data_seen != 2)
      bench_error($sformatf("%0d data descriptors left while the failed head waits", data_seen - 2));
    expect_reg(REG_QUEUE, '1, 32'(armed_behind + 1), "QUEUE behind a failed head");

    // one more new TB is refused while the queue is full
    wait_context_idle(1, 0);
    tb = new_tb(1, 1, 20, 2, 0);
    tb.ctx = 0;
    arm_new(tb, REASON_QUEUE_FULL);
    all_tbs.pop_back();
    arm_retransmission(failed_head);
    push_interleaved(0, '{failed_head.txns[1]});
    wait_quiet(20000);
    check_idle_registers();
  endtask

  // R3 and S2: W channel stalled for long stretches, AW and B delayed, error responses
  task automatic test_axi_stall();
    tbr_block tb;
    w_stall_every = 700;
    w_stall_length = 450;
    w_ready_pct = 60;
    aw_ready_pct = 50;
    b_delay_max = 60;
    error_response_every = 5;
    group_size = 2;
    for (int n = 0; n < 3; n++)
      for (int s = 0; s < NUM_SLICES; s++) begin
        random_tb(s, 5, tb);
        if (rng_percent(25))
          tb.plan.push_back(make_error(0, ERR_FLIP, rng_range(0, tb.cbs - 1), rng_range(0, 9999)));
        job_q[s].push_back(tb);
      end
    for (int s = 0; s < NUM_SLICES; s++) begin
      job_q[s].push_back(new_tb(s, 6, 1053, 66, 0));
      job_q[s].push_back(new_tb(s, 2 * SLOTS_PER_CTX + 4, 200, 13, 0));
    end
    run_agents();
    wait_quiet(40000);
    check_idle_registers();

    // every write response held back for a long stretch while all slices stream
    w_stall_every = 0;
    w_ready_pct = 100;
    aw_ready_pct = 100;
    b_delay_max = 0;
    b_waiting_most = 0;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 2; n++)
        job_q[s].push_back(new_tb(s, 5, 1053, 66, 0));
    b_hold = 1;
    fork
      begin
        wait_cycles(4000);
        note($sformatf("[%0d] write responses released, %0d bursts were waiting", cycle,
                       b_q.size()));
        b_hold = 0;
      end
    join_none
    run_agents();
    wait_quiet(40000);
    note($sformatf("[%0d] at most %0d bursts awaited a write response", cycle, b_waiting_most));
    check_idle_registers();
  endtask

  // R8, S3 and arm rejections
  task automatic test_abort();
    tbr_block victim;
    tbr_block failed;
    tbr_block waiting;
    tbr_block tb;
    bit [31:0] value;
    int c;
    counters_checked = 0;
    w_stall_every = 400;
    w_stall_length = 250;
    aw_ready_pct = 70;
    b_delay_max = 20;

    // rejections: context number, geometry
    arm_rejected(0, CONTEXTS, 0, 1, 100, 7, 0, REASON_CONTEXT, "context NUM_CONTEXTS");
    arm_rejected(1, 15, 0, 1, 100, 7, 0, REASON_CONTEXT, "context 15");
    arm_rejected(2, 0, 0, 0, 100, 7, 0, REASON_GEOMETRY, "C = 0");
    arm_rejected(2, 0, 0, 1, 0, 7, 0, REASON_GEOMETRY, "P = 0");
    arm_rejected(2, 0, 0, 1, 1057, 67, 0, REASON_GEOMETRY, "P = 1057");
    arm_rejected(2, 0, 0, 1, 2047, 66, 0, REASON_GEOMETRY, "P = 2047");
    arm_rejected(2, 0, 0, 1, 10, 0, 0, REASON_GEOMETRY, "N = 0");
    arm_rejected(2, 0, 0, 1, 10, 67, 0, REASON_GEOMETRY, "N = 67");
    arm_rejected(2, 0, 0, 1, 10, 127, 0, REASON_GEOMETRY, "N = 127");
    arm_rejected(2, 0, 0, 2, 31, 3, 0, REASON_GEOMETRY, "C = 2 with P = 31");
    arm_rejected(2, 0, 0, 2, 1054, 66, 0, REASON_GEOMETRY, "C = 2 with 16N < P + 3");
    arm_rejected(2, 0, 0, 3, 45, 2, 0, REASON_GEOMETRY, "C = 3, P = 45, N = 2");
    arm_rejected(2, 0, 0, 1, 1056, 65, 0, REASON_GEOMETRY, "C = 1 with 16N < P");
    arm_rejected(3, 2, 1, 1, 100, 7, 0, -1, "retransmission of an idle context");
    abort_rejected(0, 3, REASON_CONTEXT, "abort of an idle context");
    abort_rejected(0, CONTEXTS, REASON_CONTEXT, "abort of context NUM_CONTEXTS");

    // boundary geometries are accepted; busy and not-failed rejections on an active TB
    waiting = new_tb(1, 2, 32, 3, 0);
    waiting.ctx = 1;
    arm_new(waiting);
    tb = new_tb(1, 1, 1056, 66, 0);
    tb.ctx = 1;
    arm_new(tb, REASON_BUSY);
    all_tbs.pop_back();
    arm_rejected(1, 1, 1, 1, 100, 7, 0, REASON_NOT_FAILED, "retransmission of an active TB");
    tb = new_tb(1, 2, 1053, 66, 0);
    tb.ctx = 2;
    arm_new(tb);
    tb = new_tb(1, 1, 1056, 66, 0);
    tb.ctx = 3;
    arm_new(tb);
    for (int c2 = 1; c2 <= 3; c2++)
      push_interleaved(1, '{ctx_tb[1][c2].txns[0]});

    // abort in mid-data: three and a half CBs in, then the rest is sent anyway
    victim = new_tb(0, 6, 500, 32, 0);
    victim.ctx = 0;
    arm_new(victim);
    for (int j = 0; j < 3; j++)
      push_cb(0, victim.txns[0], j);
    push_cb_part(0, victim.txns[0], 3, 3, 0, 16, 0, 0, 0);
    while (beat_q[0].size() > 0 || have_beat[0])
      wait_cycles(1);
    wait_cycles(30);
    abort_tb(victim);
    push_cb_part(0, victim.txns[0], 3, 3, 16, 32, 1, 1, 0);
    for (int j = 4; j < 6; j++)
      push_cb(0, victim.txns[0], j);

    // other slices keep streaming meanwhile
    for (int s = 2; s < NUM_SLICES; s++)
      for (int n = 0; n < 3; n++)
        job_q[s].push_back(new_tb(s, 3, 400, 26, 0));
    run_agents();

    // the aborted context returns to idle and takes a new TB
    wait_context_idle(0, 0);
    tb = new_tb(0, 2, 300, 19, 0);
    tb.ctx = 0;
    arm_new(tb);
    if (tb.generation != 1)
      bench_error($sformatf("generation %0d after abort, expected 1", tb.generation));
    push_interleaved(0, '{tb.txns[0]});

    // abort of a failed TB with a kept page
    failed = new_tb(2, 3, 600, 38, 0);
    failed.plan.push_back(make_error(0, ERR_FLIP, 1, 99));
    failed.ctx = 5;
    arm_new(failed);
    push_interleaved(2, '{failed.txns[0]});
    wait_verdict(failed.txns[0]);
    arm_rejected(2, 5, 0, 1, 100, 7, 0, REASON_BUSY, "new TB on a failed context");
    abort_tb(failed);
    wait_context_idle(2, 5);
    abort_rejected(2, 5, REASON_CONTEXT, "abort of a context made idle by abort");
    wait_quiet(30000);

    // two aborts of one slice that wait together for staging space
    abort_pairs_held();

    // abort of a passed TB whose data the W channel holds back
    w_hold = 1;
    tb = new_tb(3, 3, 500, 32, 0);
    acquire_context(3, c);
    tb.ctx = c;
    arm_new(tb);
    push_interleaved(3, '{tb.txns[0]});
    wait_verdict(tb.txns[0]);
    wait_cycles(20);
    abort_rejected_passed(tb);
    csr_rd(REG_BUSY + 8'd3, value);
    if (!value[c])
      bench_error($sformatf("BUSY3 reads 0x%08h with context %0d passed and its data held back",
                            value, c));
    w_hold = 0;
    wait_quiet(30000);

    // aborts beside failed TBs that keep good CBs, on both halves of the contexts
    abort_beside_failed(1, '{2, 3}, '{0, 1});
    abort_beside_failed(1, '{0, 1}, '{2, 3, 4, 5});
    abort_beside_failed(2, '{4, 5}, '{1, 2, 3});
    wait_quiet(30000);
    check_idle_registers();

    // an abort beside a context that holds every slot entry of its own
    for (int live = 0; live < CONTEXTS; live++)
      abort_beside_full_context(live);
    check_idle_registers();

    // aborts that land while the readout works through a long run of short CBs
    abort_while_draining();
    check_idle_registers();
  endtask

  // The readout falls behind a stream of short CBs and works through them one lookup and run
  // after another, so each abort meets it at some step of that sequence. The second round
  // moves the aborts against the streams.
  task automatic abort_while_draining();
    tbr_block tbs[NUM_SLICES];
    int c;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        tbs[s] = new_tb(s, 12 * SLOTS_PER_CTX, 32, 3, 0);
        acquire_context(s, c);
        tbs[s].ctx = c;
        arm_new(tbs[s]);
        push_interleaved(s, '{tbs[s].txns[0]});
      end
      wait_cycles(20 + 13 * round);
      for (int s = 0; s < NUM_SLICES; s++)
        abort_tb(tbs[s]);
      for (int s = 0; s < NUM_SLICES; s++)
        wait_context_idle(s, tbs[s].ctx);
      wait_quiet(20000);
    end
    note($sformatf("[%0d] aborts in mid-readout done", cycle));
  endtask

  // With the W channel held, every slice holds a TB in every slot entry of one context while
  // another context is aborted with two CBs written. The held TB must then drain whole.
  task automatic abort_beside_full_context(int live_ctx);
    tbr_block base[NUM_SLICES];
    tbr_block full[NUM_SLICES];
    tbr_block victim[NUM_SLICES];
    int base_ctx;
    int victim_ctx;
    base_ctx = (live_ctx + 1) % CONTEXTS;
    victim_ctx = (live_ctx + 2) % CONTEXTS;
    w_hold = 1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      wait_context_idle(s, base_ctx);
      wait_context_idle(s, live_ctx);
      wait_context_idle(s, victim_ctx);
      base[s] = new_tb(s, 2, 1053, 66, 0);
      base[s].ctx = base_ctx;
      arm_new(base[s]);
      full[s] = new_tb(s, SLOTS_PER_CTX, 32 + s, 3, 0);
      full[s].ctx = live_ctx;
      arm_new(full[s]);
      victim[s] = new_tb(s, 3, 60, 5, 0);
      victim[s].ctx = victim_ctx;
      arm_new(victim[s]);
      push_interleaved(s, '{base[s].txns[0]});
      push_interleaved(s, '{full[s].txns[0]});
      push_cb(s, victim[s].txns[0], 0);
      push_cb(s, victim[s].txns[0], 1);
    end
    for (int s = 0; s < NUM_SLICES; s++)
      while (victim[s].txns[0].cb_done[1] < 0)
        wait_cycles(4);
    wait_cycles(20);
    for (int s = 0; s < NUM_SLICES; s++)
      abort_tb(victim[s]);
    wait_cycles(40);
    w_hold = 0;
    for (int s = 0; s < NUM_SLICES; s++)
      wait_context_idle(s, victim_ctx);
    wait_quiet(20000);
    note($sformatf("[%0d] abort beside context %0d holding all %0d slot entries done", cycle,
                   live_ctx, SLOTS_PER_CTX));
  endtask

  // Failed TBs stay live on some contexts while others are aborted in mid-TB. The failed TBs
  // must then pass on retransmission, interleaved, and the aborted contexts must take TBs long
  // enough to reuse every slot of theirs.
  task automatic abort_beside_failed(int s, int live_ctx[$], int victim_ctx[$]);
    tbr_block live[$];
    tbr_block victims[$];
    tbr_block fresh[$];
    tbr_block tb;
    tbr_txn txns[$];
    foreach (live_ctx[i])
      wait_context_idle(s, live_ctx[i]);
    foreach (victim_ctx[i])
      wait_context_idle(s, victim_ctx[i]);

    // arm failing TBs with two good CBs ahead of a bad one
    foreach (live_ctx[i]) begin
      tb = new_tb(s, 5, 200 + 40 * i, (218 + 40 * i) / 16, 0);
      tb.plan.push_back(make_error(0, ERR_FLIP, 2, 11 + i));
      tb.ctx = live_ctx[i];
      arm_new(tb);
      live.push_back(tb);
      txns.push_back(tb.txns[0]);
    end
    push_interleaved(s, txns);
    foreach (live[i]) begin
      wait_verdict_within(live[i].txns[0], 20000, "failed TB beside aborts");
      expect_prediction(live[i].txns[0], 0, 2, 1, "failed TB beside aborts");
    end

    // send part of each victim, then abort them all
    foreach (victim_ctx[i]) begin
      tb = new_tb(s, 3, 150, 10, 0);
      tb.ctx = victim_ctx[i];
      arm_new(tb);
      victims.push_back(tb);
    end
    foreach (victims[i])
      push_cb(s, victims[i].txns[0], 0);
    tb = victims[victims.size() - 1];
    push_cb_part(s, tb.txns[0], 1, 1, 0, 5, 0, 0, 0);
    while (beat_q[s].size() > 0 || have_beat[s])
      wait_cycles(1);
    wait_cycles(20);

    // abort the last victim inside its open CB, then close the CB
    abort_tb(tb);
    push_cb_part(s, tb.txns[0], 1, 1, 5, 10, 1, 1, 0);

    // retransmit the failed TBs, interleaved, and abort the victims while they stream
    txns.delete();
    foreach (live[i]) begin
      arm_retransmission(live[i]);
      txns.push_back(live[i].txns[1]);
    end
    push_interleaved(s, txns);
    wait_cycles(30);
    foreach (victims[i])
      if (!victims[i].aborted)
        abort_tb(victims[i]);
    foreach (victim_ctx[i])
      wait_context_idle(s, victim_ctx[i]);
    foreach (live[i]) begin
      wait_verdict_within(live[i].txns[1], 20000, "retransmission beside aborts");
      expect_prediction(live[i].txns[1], 1, 0, 0, "retransmission beside aborts");
    end

    // reuse every slot of the aborted contexts
    txns.delete();
    foreach (victim_ctx[i]) begin
      tb = new_tb(s, tbr_pkg::SLOTS_PER_CTX + 2, 90, 6, 0);
      tb.ctx = victim_ctx[i];
      arm_new(tb);
      fresh.push_back(tb);
      txns.push_back(tb.txns[0]);
    end
    push_interleaved(s, txns);
    foreach (fresh[i])
      wait_verdict_within(fresh[i].txns[0], 40000, "TB after abort");
    note($sformatf("[%0d] slice %0d: %0d aborts beside %0d failed TBs done", cycle, s,
                   victims.size(), live.size()));
  endtask

  // on every slice two TBs drain into a full staging share, both are aborted, and only then
  // does the W channel move again
  task automatic abort_pairs_held();
    tbr_block pair[$];
    tbr_block tb;
    longint start;
    int c;
    w_hold = 1;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 2; n++) begin
        tb = new_tb(s, 4, 1053, 66, 0);
        acquire_context(s, c);
        tb.ctx = c;
        arm_new(tb);
        pair.push_back(tb);
      end
    for (int s = 0; s < NUM_SLICES; s++)
      for (int j = 0; j < 2; j++)
        for (int n = 0; n < 2; n++)
          push_cb(s, pair[2 * s + n].txns[0], j);
    foreach (pair[i])
      while (pair[i].txns[0].cb_done[1] < 0)
        wait_cycles(4);
    wait_cycles(200);
    foreach (pair[i])
      abort_tb(pair[i]);
    for (int s = 0; s < NUM_SLICES; s++)
      for (int j = 2; j < 4; j++)
        for (int n = 0; n < 2; n++)
          push_cb(s, pair[2 * s + n].txns[0], j);
    wait_cycles(100);
    w_hold = 0;
    start = cycle;
    foreach (pair[i])
      while (!pair[i].done) begin
        wait_cycles(8);
        if (cycle - start > 20000)
          bench_fail_now($sformatf("no data descriptor of aborted %s within 20000 cycles of the W channel's release",
                                   pair[i].describe()));
      end
    note($sformatf("[%0d] %0d aborts that met a full staging share done", cycle, pair.size()));
  endtask

  // the contract gives no reason code for a passed TB, so either busy reason is taken
  task automatic abort_rejected_passed(tbr_block tb);
    bit [31:0] result;
    csr_wr(REG_ABORT, {24'h0, 4'(tb.ctx), 2'b00, 2'(tb.slice)});
    csr_rd(REG_ABORT, result);
    if (result[0] != 1'b0 || result[31:4] != 0 ||
        (result[3:1] != REASON_BUSY && result[3:1] != REASON_NOT_FAILED))
      bench_error($sformatf("ABORT_RESULT 0x%08h for passed %s, expected a rejection with reason 1 or 2",
                            result, tb.describe()));
    else
      note($sformatf("[%0d] abort of passed %s rejected (reason %0d)", cycle, tb.describe(),
                     result[3:1]));
  endtask

  // R12: bursts of one-beat TBs at full rate, and long TBs of three-beat CBs
  task automatic test_short_cbs();
    tbr_block tb;
    tbr_txn txns[$];
    int c;
    for (int round = 0; round < 3; round++) begin
      txns.delete();
      for (int s = 0; s < NUM_SLICES; s++)
        for (int n = 0; n < CONTEXTS; n++) begin
          tb = new_tb(s, 1, (round == 0) ? 16 : rng_range(3, 16), 1, (round == 0) ? 0 : 1);
          if (round == 2 && n == 3)
            tb.plan.push_back(make_error(0, ERR_FLIP, 0, 9));
          acquire_context(s, c);
          tb.ctx = c;
          arm_new(tb);
          txns.push_back(tb.txns[0]);
        end

      // every stream at once, one beat a TB
      foreach (txns[i])
        push_cb_part(txns[i].tb.slice, txns[i], 0, 0, 0, 1, 1, 1, 0);
      wait_quiet_verdicts();
      for (int s = 0; s < NUM_SLICES; s++)
        for (int i = 0; i < CONTEXTS; i++)
          if (ctx_tb[s][i] != null && !ctx_tb[s][i].txns[ctx_tb[s][i].txns.size() - 1].exp_pass) begin
            arm_retransmission(ctx_tb[s][i]);
            push_interleaved(s, '{ctx_tb[s][i].txns[ctx_tb[s][i].txns.size() - 1]});
          end
    end

    // every context at a different CB index, with a pause after each first beat
    staggered_contexts();

    // three-beat CBs back to back on all streams
    group_size = 2;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < 2; n++)
        job_q[s].push_back(new_tb(s, 24, 32 + 4 * n + s, 3, 0));
    run_agents();
    wait_quiet(20000);
    check_idle_registers();
  endtask

  // CBs of all contexts of a slice in a staircase, so that each first beat follows a beat of
  // another context that is one CB further on; every context wraps its slot entries
  task automatic staggered_contexts();
    tbr_block tb;
    tbr_txn txns[NUM_SLICES][$];
    int cbs;
    int j;
    int c;
    cbs = SLOTS_PER_CTX + 2;
    for (int s = 0; s < NUM_SLICES; s++)
      for (int n = 0; n < CONTEXTS; n++) begin
        tb = new_tb(s, cbs, 32 + n, 3, 0);
        acquire_context(s, c);
        tb.ctx = c;
        arm_new(tb);
        txns[s].push_back(tb.txns[0]);
      end
    for (int s = 0; s < NUM_SLICES; s++)
      for (int step = 0; step < CONTEXTS + cbs - 1; step++)
        for (int n = 0; n < CONTEXTS; n++) begin
          j = step - n;
          if (j < 0 || j >= cbs)
            continue;
          push_cb_part(s, txns[s][n], j, j, 0, 1, 0, 0, 0);
          push_cb_part(s, txns[s][n], j, j, 1, 3, 1, 1, 3);
        end
    wait_quiet_verdicts();
    note($sformatf("[%0d] staircase of %0d contexts per slice done", cycle, CONTEXTS));
  endtask

  task automatic wait_quiet_verdicts();
    while (pending_verdicts.size() > 0)
      wait_cycles(8);
  endtask

  // descriptor backpressure: few credits returned late
  task automatic test_credits();
    tbr_block tb;
    credit_delay_min = 30;
    credit_delay_max = 90;
    group_size = 2;
    for (int n = 0; n < 4; n++)
      for (int s = 0; s < NUM_SLICES; s++) begin
        random_tb(s, 4, tb);
        if (rng_percent(30))
          tb.plan.push_back(make_error(0, ERR_FLIP, rng_range(0, tb.cbs - 1), rng_range(0, 9999)));
        job_q[s].push_back(tb);
      end
    run_agents();
    wait_quiet(30000);
    check_idle_registers();
    retransmission_waits_for_credit();
    credits_saturate();
    check_idle_registers();
  endtask

  // a retransmission arm is refused while the verdict of the failed TB waits for a credit
  task automatic retransmission_waits_for_credit();
    tbr_block spender;
    tbr_block tb;
    int c;

    // spend every credit on a passing TB, then hold the returns
    credit_hold = 1;
    spender = new_tb(3, 1, 100, 7, 0);
    acquire_context(3, c);
    spender.ctx = c;
    arm_new(spender);
    push_interleaved(3, '{spender.txns[0]});
    while (!spender.done)
      wait_cycles(4);
    if (dut_credits != 0)
      bench_error($sformatf("%0d credits left in the design after the spending TB, expected 0",
                            dut_credits));
    expect_reg(REG_CREDITS, '1, 0, "CREDITS with every credit spent");

    // the failed TB's verdict is formed but cannot leave
    tb = new_tb(2, 3, 200, 13, 0);
    tb.plan.push_back(make_error(0, ERR_FLIP, 1, 601));
    acquire_context(2, c);
    tb.ctx = c;
    arm_new(tb);
    push_interleaved(2, '{tb.txns[0]});
    while (tb.txns[0].last_beat_cycle < 0)
      wait_cycles(1);
    wait_cycles(4 * VERDICT_LIMIT);
    if (tb.txns[0].verdict_seen)
      bench_error("verdict pushed with no credit in hand");
    arm_rejected(2, c, 1, tb.cbs, tb.cb_payload, tb.beats, 0, REASON_BUSY,
                 "retransmission while the verdict waits for a credit");

    // once the verdict has left, the same arm is accepted
    credit_hold = 0;
    wait_verdict(tb.txns[0]);
    arm_retransmission(tb);
    push_interleaved(2, '{tb.txns[1]});
    wait_quiet(20000);
  endtask

  // layer 2 returns far more credits than the count holds
  task automatic credits_saturate();
    tbr_block tb;
    int c;
    for (int i = 0; i < 300; i++)
      credit_due.push_back(cycle + 2);
    wait_quiet(20000);
    expect_reg(REG_CREDITS, '1, 255, "CREDITS after 300 returned credits");

    // descriptors still take one credit each from the saturated count
    credit_hold = 1;
    tb = new_tb(0, 2, 100, 7, 0);
    acquire_context(0, c);
    tb.ctx = c;
    arm_new(tb);
    push_interleaved(0, '{tb.txns[0]});
    while (!tb.done)
      wait_cycles(1);
    expect_reg(REG_CREDITS, '1, 253, "CREDITS after two descriptors from 255");
    credit_hold = 0;
    wait_quiet(20000);
  endtask

  // unarmed beats and protocol errors, counted in DROPPED and ERRORS
  task automatic test_errors();
    tbr_block tb;
    tbr_block other;
    tbr_txn t;
    int c;

    // beats for an idle context and for context numbers past NUM_CONTEXTS
    for (int k = 0; k < 4; k++)
      push_loose_beat(0, 5, 0, k == 0, k == 3);
    exp_dropped[0] += 4;
    for (int ctx = CONTEXTS; ctx < 16; ctx++) begin
      push_loose_beat(1, ctx, 0, 1, 1);
      exp_dropped[1]++;
    end

    // a CB after the TB has received all its CBs
    tb = new_tb(2, 1, 40, 3, 0);
    tb.ctx = 2;
    arm_new(tb);
    push_interleaved(2, '{tb.txns[0]});
    for (int k = 0; k < 3; k++)
      push_loose_beat(2, 2, 1, k == 0, k == 2);
    exp_dropped[2] += 3;

    // CB index that skips one
    tb = new_tb(0, 4, 64, 5, 0);
    tb.plan.push_back(make_error(0, ERR_PROTOCOL, 1, 0));
    tb.ctx = 1;
    arm_new(tb);
    t = tb.txns[0];
    push_cb(0, t, 0);
    push_cb_part(0, t, 1, 2, 0, 5, 1, 1, 0);
    push_cb(0, t, 2);
    push_cb(0, t, 3);
    exp_errors[0]++;

    // last flag on the fifth of seven beats
    tb = new_tb(1, 2, 100, 7, 0);
    tb.plan.push_back(make_error(0, ERR_PROTOCOL, 0, 0));
    tb.ctx = 1;
    arm_new(tb);
    t = tb.txns[0];
    push_cb_part(1, t, 0, 0, 0, 5, 1, 1, 0);
    push_cb(1, t, 1);
    exp_errors[1]++;

    // a beat without first while no CB is open
    tb = new_tb(2, 2, 90, 6, 0);
    tb.ctx = 3;
    arm_new(tb);
    push_loose_beat(2, 3, 0, 0, 0, 0);
    exp_errors[2]++;
    push_interleaved(2, '{tb.txns[0]});

    // first beat while another CB is open
    tb = new_tb(3, 2, 80, 6, 0);
    tb.plan.push_back(make_error(0, ERR_PROTOCOL, 0, 0));
    tb.ctx = 1;
    arm_new(tb);
    t = tb.txns[0];
    push_cb_part(3, t, 0, 0, 0, 3, 1, 0, 0);
    push_cb(3, t, 1);
    exp_errors[3]++;

    // a beat of another context inside an open CB
    other = new_tb(3, 1, 30, 2, 0);
    other.ctx = 4;
    arm_new(other);
    tb = new_tb(3, 1, 60, 4, 0);
    tb.ctx = 2;
    arm_new(tb);
    t = tb.txns[0];
    push_cb_part(3, t, 0, 0, 0, 2, 0, 0, 0);
    push_loose_beat(3, 4, 0, 0, 0, 0);
    exp_errors[3]++;
    push_cb_part(3, t, 0, 0, 2, 4, 1, 1, 0);
    push_interleaved(3, '{other.txns[0]});

    // a CB cut off in its filler, after its checked bytes, still fails; the cutting beat
    // carries zeros, which leave a CRC unchanged
    for (int s = 0; s < NUM_SLICES; s++) begin
      tb = new_tb(s, 3, 60, 8, 0);
      tb.clear_bytes(2 * 60, 16);
      tb.plan.push_back(make_error(0, ERR_PROTOCOL, 1, 0));
      acquire_context(s, c);
      tb.ctx = c;
      arm_new(tb);
      t = tb.txns[0];
      if (t.exp_pass || t.exp_resume != 1)
        bench_error("CB cut off in its filler: the model does not predict a fail with resume index 1");
      push_cb(s, t, 0);
      push_cb_part(s, t, 1, 1, 0, 5, 1, 0, 0);
      push_cb(s, t, 2);
      exp_errors[s]++;
    end

    retransmit_failed();
    wait_quiet(20000);
    check_idle_registers();
    beat_after_single_beat_tb();
    wait_quiet(20000);
    check_idle_registers();

    // CBs of wrong length, on every context of slice 0 and once on the other slices
    broken_lengths();
    retransmit_failed();
    wait_quiet(20000);
    check_idle_registers();
    counters_saturate();
    check_idle_registers();
  endtask

  // A TB of one single-beat CB, and right behind it a first beat for the same context, on every
  // context of every slice. The TB has all its CBs, so that beat is dropped, also in the cycle
  // after the CB's start, in which the slice has not yet counted that start.
  task automatic beat_after_single_beat_tb();
    tbr_block tbs[NUM_SLICES][CONTEXTS];
    for (int s = 0; s < NUM_SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++) begin
        wait_context_idle(s, c);
        ctx_known_idle[s][c] = 0;
        tbs[s][c] = new_tb(s, 1, 12, 1, 1);
        tbs[s][c].ctx = c;
        arm_new(tbs[s][c]);
      end

    // send each pair to quiet streams, so that both beats reach the slice back to back
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        push_interleaved(s, '{tbs[s][c].txns[0]});
        push_loose_beat(s, c, 0, 1, 1);
        exp_dropped[s]++;
      end
      for (int s = 0; s < NUM_SLICES; s++)
        while (beat_q[s].size() > 0 || have_beat[s])
          wait_cycles(1);
      wait_cycles(30);
    end
    for (int s = 0; s < NUM_SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++)
        wait_verdict_within(tbs[s][c].txns[0], 2000, "single-beat TB with a first beat behind it");
    note($sformatf("[%0d] first beats right behind a single-beat TB dropped", cycle));
  endtask

  // DROPPED on slice 1 and ERRORS on slice 0 run past 0xFFFF at one beat a cycle, the
  // errors from beats without first of an armed context; that TB then passes
  task automatic counters_saturate();
    tbr_block tb;
    int c;
    tb = new_tb(0, 2, 32, 3, 0);
    acquire_context(0, c);
    tb.ctx = c;
    arm_new(tb);
    for (int k = 0; k < 32'h10000 + 3; k++) begin
      push_loose_beat(0, c, 0, 0, 0, 0);
      push_loose_beat(1, 15, 0, 1, 1);
    end
    exp_errors[0] += 32'h10000 + 3;
    exp_dropped[1] += 32'h10000 + 3;
    push_interleaved(0, '{tb.txns[0]});
    while (beat_q[0].size() > 0 || beat_q[1].size() > 0)
      wait_cycles(64);
    wait_quiet(20000);
    note($sformatf("[%0d] DROPPED and ERRORS driven past their saturation", cycle));
  endtask

  // the failed TBs are retransmitted cleanly
  task automatic retransmit_failed();
    tbr_block tb;
    wait_quiet_verdicts();
    foreach (all_tbs[i]) begin
      tb = all_tbs[i];
      if (!tb.aborted && !tb.txns[tb.txns.size() - 1].exp_pass) begin
        arm_retransmission(tb);
        push_interleaved(tb.slice, '{tb.txns[tb.txns.size() - 1]});
      end
    end
  endtask

  // A CB cut off by the next CB's first beat right after its second beat, a CB whose first
  // beat carries last, and a CB that runs on past its N-th beat. Each TB starts on an idle
  // stream, so that its beats reach the slice back to back.
  task automatic broken_lengths();
    tbr_block tb;
    tbr_txn t;
    int s;
    int kind;
    int c;
    for (int n = 0; n < CONTEXTS + 3; n++) begin
      s = (n < CONTEXTS) ? 0 : n - CONTEXTS + 1;
      kind = (n < CONTEXTS) ? 0 : n - CONTEXTS + 1;
      tb = new_tb(s, 3, 40, 4, 0);
      tb.plan.push_back(make_error(0, ERR_PROTOCOL, 0, 0));
      acquire_context(s, c);
      tb.ctx = c;
      arm_new(tb);
      t = tb.txns[0];
      case (kind)
        0: push_cb_part(s, t, 0, 0, 0, 2, 1, 0, 12);
        1: push_cb_part(s, t, 0, 0, 0, 1, 1, 1, 12);
        default: begin
          push_cb_part(s, t, 0, 0, 0, 4, 1, 0, 12);
          push_loose_beat(s, c, 0, 0, kind == 2, 0);
          if (kind > 2)
            push_loose_beat(s, c, 0, 0, 1, 0);
        end
      endcase
      push_cb(s, t, 1);
      push_cb(s, t, 2);
      exp_errors[s]++;
    end
  endtask

  // traffic that a reset can interrupt: several TBs per slice streaming
  task automatic start_traffic(int per_slice);
    tbr_block tb;
    tbr_txn txns[$];
    int c;
    for (int s = 0; s < NUM_SLICES; s++) begin
      txns.delete();
      for (int n = 0; n < per_slice; n++) begin
        random_tb(s, 6, tb);
        acquire_context(s, c);
        tb.ctx = c;
        arm_new(tb);
        txns.push_back(tb.txns[0]);
      end
      push_interleaved(s, txns);
    end
  endtask

  task automatic pass_one_tb_per_slice();
    for (int s = 0; s < NUM_SLICES; s++)
      job_q[s].push_back(new_tb(s, 2, 500, 32, 0));
    run_agents();
    wait_quiet(20000);
  endtask

  // core_rst_n alone in mid-traffic
  task automatic test_core_reset();
    bit [31:0] value;
    longint release_cycle;

    // counters that the reset must clear
    for (int k = 0; k < 3; k++)
      push_loose_beat(0, 15, 0, 1, 1);
    exp_dropped[0] += 3;
    wait_cycles(20);
    expect_reg(REG_SLICE + SLICE_DROPPED, '1, 3, "DROPPED before the core reset");
    start_traffic(2);
    wait_cycles(900);
    note($sformatf("[%0d] core reset in mid-traffic: %0d verdicts and %0d beats written so far", cycle,
                   verdicts_seen, beats_written));
    core_reset(24);
    release_cycle = cycle;

    // access in the first reg_clk cycle after the reset
    csr_rd(REG_ID, value);
    if (value != ID_VALUE)
      bench_error($sformatf("ID read right after the core reset gives 0x%08h", value));
    check_idle_registers();
    pass_one_tb_per_slice();

    // a read in flight while the reset is asserted returns zero, acknowledged after it
    start_traffic(1);
    wait_cycles(600);
    fork
      core_reset(40);
      begin
        repeat (3) @(posedge reg_clk);
        csr_rd(REG_ID, value);
        if (value != 0)
          bench_error($sformatf("ID read in flight during the core reset gives 0x%08h, expected 0",
                                value));
        if (!core_rst_n)
          bench_error("register read acknowledged during the core reset");
      end
    join
    check_idle_registers();
    pass_one_tb_per_slice();
    check_idle_registers();
  endtask

  // reg_rst_n alone in mid-traffic
  task automatic test_reg_reset();
    bit [31:0] value;
    tbr_block keep[$];
    int waited;

    // counters that the reset must keep
    for (int k = 0; k < 3; k++)
      push_loose_beat(1, 14, 0, 1, 1);
    exp_dropped[1] += 3;
    start_traffic(2);
    foreach (live_tbs[i])
      keep.push_back(live_tbs[i]);
    wait_cycles(300);

    // a write in flight when the reset comes
    @(posedge reg_clk);
    csr_busy = 1;
    csr_write <= 1'b1;
    csr_addr <= REG_ARM_ADDR;
    csr_wdata <= 32'h1234_5678;
    csr_req <= 1'b1;
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    csr_req <= 1'b0;
    repeat (6) @(posedge reg_clk);
    note($sformatf("[%0d] reg_clk reset in mid-traffic", cycle));

    // access in the first cycle after the reset, driven here to get that cycle
    reg_rst_n <= 1'b1;
    csr_write <= 1'b0;
    csr_addr <= REG_ID;
    csr_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 200)
        bench_fail_now("no csr_ack within 200 reg_clk cycles for the ID read raised in the first cycle after the reg_clk reset");
    end while (!csr_ack);
    value = csr_rdata;
    csr_req <= 1'b0;
    do
      @(posedge reg_clk);
    while (csr_ack);
    csr_busy = 0;
    if (value != ID_VALUE)
      bench_error($sformatf("ID read in the first cycle after the reg_clk reset gives 0x%08h",
                            value));

    // the core domain went on: the TBs streaming pass, and the arm state is intact
    foreach (keep[i])
      wait_verdict(keep[i].txns[0]);
    pass_one_tb_per_slice();
    wait_quiet(20000);
    check_idle_registers();
  endtask

  // mixed random traffic
  task automatic test_random();
    tbr_block tb;
    int kind;
    note($sformatf("[%0d] random settings: awready %0d%%, wready %0d%%, B delay up to %0d, %0d credits, credit delay up to %0d, groups of %0d",
                   cycle, aw_ready_pct, w_ready_pct, b_delay_max, sink_depth, credit_delay_max,
                   group_size));
    for (int n = 0; n < 8; n++)
      for (int s = 0; s < NUM_SLICES; s++) begin
        random_tb(s, 6, tb);
        kind = rng_range(0, 9);
        if (kind < 2)
          tb.plan.push_back(make_error(0, ERR_FLIP, rng_range(0, tb.cbs - 1), rng_range(0, 99999)));
        else if (kind == 2 && tb.cbs > 1 && tb.cb_payload > 8)
          tb.plan.push_back(make_error(0, ERR_PATTERN, rng_range(0, tb.cbs - 1), rng_range(0, 99999)));
        else if (kind == 3)
          tb.plan.push_back(make_error(0, ERR_FILLER, rng_range(0, tb.cbs - 1), rng_range(0, 99999)));
        if (rng_percent(20))
          tb.plan.push_back(make_error(1, ERR_FLIP, rng_range(0, tb.cbs - 1), rng_range(0, 99999)));
        job_q[s].push_back(tb);
      end
    run_agents();
    wait_quiet(30000);
    check_idle_registers();
  endtask

  // --------------------------------------------------------------------------
  // Main

  initial begin
    int model_errors;
    int unsigned mixed_seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("workload_cbs=%d", workload_cbs));
    void'($value$plusargs("warmup_cycles=%d", warmup_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    mixed_seed = seed;
    for (int i = 0; i < test_name.len(); i++)
      mixed_seed = mixed_seed * 31 + int'(test_name[i]);
    rng_seed(mixed_seed);
    note($sformatf("[0] run %s, seed %0d, core_clk %0.3f ns, %0d contexts per slice", test_name, seed,
                   core_period, CONTEXTS));
    model_errors = self_test();
    if (model_errors > 0)
      bench_fail_now($sformatf("reference model self-test: %0d errors", model_errors));
    for (int s = 0; s < NUM_SLICES; s++) begin
      have_beat[s] = 0;
      gap_left[s] = 0;
      held_cycles[s] = 0;
      held_total[s] = 0;
      beats_taken[s] = 0;
    end

    // settings that the start-up needs
    case (test_name)
      "workload": max_cycles = (window_cycles > 0) ? warmup_cycles + window_cycles + 60000 : 40000;
      "latency": max_cycles = 100000;
      "retransmission": max_cycles = 90000;
      "credits": sink_depth = 2;
      "errors": max_cycles = 120000;
      "random": begin
        aw_ready_pct = rng_range(40, 100);
        w_ready_pct = rng_range(40, 100);
        b_delay_max = rng_range(0, 30);
        sink_depth = rng_range(2, 40);
        credit_delay_min = 1;
        credit_delay_max = rng_range(1, 40);
        dec_gap_pct = rng_range(0, 20);
        dec_gap_max = 6;
        dec_drop_pct = 10;
        cb_gap_max = rng_range(0, 10);
        scramble_idle = 1;
        group_size = rng_range(1, 3);
        error_response_every = 7;
      end
      default: max_cycles = 60000;
    endcase
    start_up();
    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "retransmission": test_retransmission();
      "latency": test_verdict_latency();
      "axi_stall": test_axi_stall();
      "abort": test_abort();
      "short": test_short_cbs();
      "credits": test_credits();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "random": test_random();
      default: bench_fail_now($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
