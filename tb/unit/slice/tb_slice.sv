// Slice unit testbench

`timescale 1ns / 1ps

module tb_slice;
  import tbr_pkg::*;

  localparam int S = SLOTS_PER_CTX;
  localparam logic [23:0] POLY24A = 24'h864CFB;
  localparam logic [23:0] POLY24B = 24'h800063;
  localparam logic [23:0] POLY16 = 24'h001021;

  // The top adds four cycles to the 13 allowed from the last beat to desc_valid
  localparam int TOP_CYCLES = 4;
  localparam int VERDICT_LIMIT = 13 - TOP_CYCLES;

  // Credit cycles let through before the stacked kept pages
  localparam int STACK_EXTRA [6] = '{0, 3, 8, 20, 40, 80};

  // Transport block as the decoder sends it
  class transport_block;
    int          ctx;
    int unsigned address;
    int          cbs;
    int          bytes;
    int          beats;
    bit          crc16;
    int          slot;
    int          gen;
    byte unsigned payload [];
    byte unsigned raw [][];

    function new(int context_number, int unsigned start, int cb_count, int cb_bytes, int cb_beats,
                 bit short_crc, int slot_number);
      // Place the TB at a random byte offset within its 32-byte beat
      ctx = context_number % NUM_CONTEXTS;
      address = start + ($urandom % 32);
      cbs = cb_count;
      bytes = cb_bytes;
      beats = cb_beats;
      crc16 = short_crc;
      slot = slot_number;
      gen = 0;
    endfunction
  endclass

  typedef struct {
    int          cycle;
    logic [3:0]  ctx;
    logic [3:0]  gen;
    logic        pass;
    logic        cbfail;
    logic [7:0]  resume;
    logic [7:0]  slot;
    logic [31:0] addr;
  } verdict_t;

  // Ports
  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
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

  logic         core_clk;

  assign core_clk = clk;

  tbr_slice dut (.*);

  always #0.5 clk = ~clk;

  // Bench state
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          errors = 0;
  int          seed = 1;
  byte unsigned memory [longint unsigned];
  int unsigned range_low [16];
  int unsigned range_high [16];
  int          closes [16];
  int          last_beat_cycle [16];
  int          generation [16];
  verdict_t    verdicts [$];
  int          credit_pending = 0;
  int          outstanding = 0;
  bit          credit_hold = 1'b0;
  bit          odd_expected = 1'b0;
  logic [27:0] pair_addr;
  logic [3:0]  pair_ctx;
  longint unsigned last_addr [16];
  int          ready_low_cycles = 0;
  int          beats_taken = 0;
  int          reset_beats = 0;
  int          max_latency = 0;
  int          verdict_cycles [$];
  string       only;
  bit          trace = 1'b0;

  function automatic void error(string text);
    $display("  error at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Serial CRC, MSB of each byte first, zero start
  function automatic logic [23:0] crc_of(byte unsigned data [], int start, int length, logic [23:0] poly, int width);
    logic [23:0] state;
    logic feedback;
    state = '0;
    for (int i = start; i < start + length; i++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = state[width-1] ^ data[i][b];
        state = (state << 1) & ((24'h1 << width) - 24'h1);
        if (feedback) begin
          state = state ^ poly;
        end
      end
    end
    return state;
  endfunction

  // Build the payload with its TB CRC and each code block's raw beats
  function automatic void build(transport_block t, bit bad_tb_crc);
    int total;
    int parity;
    logic [23:0] crc;
    total = t.cbs * t.bytes;
    parity = t.crc16 ? 2 : 3;
    t.payload = new[total];
    for (int i = 0; i < total - parity; i++) begin
      t.payload[i] = 8'($urandom);
    end
    crc = crc_of(t.payload, 0, total - parity, t.crc16 ? POLY16 : POLY24A, t.crc16 ? 16 : 24);
    for (int i = 0; i < parity; i++) begin
      t.payload[total - parity + i] = 8'(crc >> (8 * (parity - 1 - i)));
    end
    if (bad_tb_crc) begin
      t.payload[total - 1] = t.payload[total - 1] ^ 8'h01;
    end
    t.raw = new[t.cbs];
    for (int j = 0; j < t.cbs; j++) begin
      t.raw[j] = new[16 * t.beats];
      foreach (t.raw[j][i]) begin
        t.raw[j][i] = 8'($urandom);
      end
      for (int i = 0; i < t.bytes; i++) begin
        t.raw[j][i] = t.payload[j * t.bytes + i];
      end
      if (t.cbs > 1) begin
        crc = crc_of(t.raw[j], 0, t.bytes, POLY24B, 24);
        t.raw[j][t.bytes] = crc[23:16];
        t.raw[j][t.bytes + 1] = crc[15:8];
        t.raw[j][t.bytes + 2] = crc[7:0];
      end
    end
  endfunction

  // Corrupt one payload byte of a code block after its CRC24B
  function automatic void corrupt(transport_block t, int j);
    t.raw[j][t.bytes / 2] = t.raw[j][t.bytes / 2] ^ 8'h10;
  endfunction

  // Clock counter and monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dec_valid && dec_ready && dec_last && dec_first) begin
      last_beat_cycle[dec_ctx] <= cycle;
    end else if (dec_valid && dec_ready && dec_last) begin
      last_beat_cycle[dec_ctx] <= cycle;
    end
    if (dec_valid && !dec_ready) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
    if (dec_valid && dec_ready) begin
      beats_taken <= beats_taken + 1;
    end
    if (dec_valid && dec_ready && !dut.rst_n) begin
      reset_beats <= reset_beats + 1;
    end
  end

  always @(posedge clk) begin
    if (vd_valid) begin
      verdict_cycles.push_back(cycle);
      verdicts.push_back('{cycle: cycle, ctx: vd_ctx, gen: vd_gen, pass: vd_pass, cbfail: vd_cbfail,
                           resume: vd_resume, slot: vd_slot, addr: vd_addr});
    end
  end

  // Check the readout words and apply them to memory
  always @(posedge clk) begin
    if (rd_valid) begin
      outstanding = outstanding + 1;
      credit_pending = credit_pending + 1;
      if (outstanding > 64) begin
        error($sformatf("readout word without credit (%0d outstanding)", outstanding));
      end
      if (!rd_addr[0]) begin
        if (odd_expected) begin
          error("even word closed_before the odd word of the last beat");
        end
        if (rd_end || rd_last) begin
          error("rd_end or rd_last on an even word");
        end
        odd_expected = 1'b1;
        pair_addr = rd_addr;
        pair_ctx = rd_ctx;
      end else begin
        if (!odd_expected || rd_addr != pair_addr + 28'd1 || rd_ctx != pair_ctx) begin
          error("odd word not paired with its even word");
        end
        odd_expected = 1'b0;
      end
      for (int k = 0; k < 16; k++) begin
        if (rd_strb[k]) begin
          longint unsigned byte_addr;
          byte_addr = {rd_addr, 4'b0000} + longint'(k);
          if (byte_addr < range_low[rd_ctx] || byte_addr >= range_high[rd_ctx]) begin
            error($sformatf("context %0d wrote byte 0x%0h outside its TB", rd_ctx, byte_addr));
          end
          memory[byte_addr] = rd_data[8*k +: 8];
        end
      end
      if (rd_strb != 16'h0000) begin
        if ({rd_addr, 4'b0000} == (range_low[rd_ctx] & ~32'hF)) begin
          last_addr[rd_ctx] = 0;
        end
        if ({rd_addr, 4'b0000} < last_addr[rd_ctx]) begin
          error($sformatf("context %0d words out of address order", rd_ctx));
        end
        last_addr[rd_ctx] = {rd_addr, 4'b0000};
      end
      if (rd_last) begin
        closes[rd_ctx] = closes[rd_ctx] + 1;
      end
      if (trace) begin
        $display("  rd %0d ctx %0d addr %h strb %h end %0d last %0d data %h", cycle, rd_ctx, {rd_addr, 4'h0}, rd_strb, rd_end, rd_last, rd_data);
      end
    end
  end

  // Return credits with a random delay
  always @(negedge clk) begin
    int give;
    give = 0;
    if (!credit_hold && credit_pending > 0 && ($urandom % 4) != 0) begin
      give = 1 + int'($urandom % 3);
      if (give > credit_pending) begin
        give = credit_pending;
      end
    end
    credit_pending = credit_pending - give;
    outstanding = outstanding - give;
    rd_credit <= 2'(give);
  end

  // Configuration bus
  task automatic cfg_put(logic [3:0] addr, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic cfg_get(logic [3:0] addr, output logic [31:0] data);
    repeat (4) @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = addr;
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    data = cfg_rdata;
  endtask

  task automatic arm(transport_block t);
    generation[t.ctx] = (generation[t.ctx] + 1) % 16;
    t.gen = generation[t.ctx];
    range_low[t.ctx] = t.address;
    range_high[t.ctx] = t.address + t.cbs * t.bytes;
    last_addr[t.ctx] = 0;
    cfg_put(4'd0, t.address);
    cfg_put(4'd1, {5'd0, t.crc16, 7'(t.beats), 11'(t.bytes), 8'(t.cbs)});
    cfg_put(4'd2, {12'd0, 8'(t.slot), 4'(t.gen), 4'(t.ctx), 2'd0, 2'd1});
    repeat (2) @(negedge clk);
  endtask

  task automatic rearm(transport_block t);
    generation[t.ctx] = (generation[t.ctx] + 1) % 16;
    t.gen = generation[t.ctx];
    last_addr[t.ctx] = 0;
    cfg_put(4'd2, {12'd0, 8'(t.slot), 4'(t.gen), 4'(t.ctx), 2'd0, 2'd2});
    repeat (2) @(negedge clk);
  endtask

  task automatic abort(int ctx);
    cfg_put(4'd2, {24'd0, 4'(ctx), 2'd0, 2'd3});
  endtask

  // Decoder stream
  task automatic beat(int ctx, int cb, bit first, bit last, logic [127:0] data, int gap);
    repeat (gap) begin
      @(negedge clk);
      dec_valid = 1'b0;
    end
    @(negedge clk);
    dec_valid = 1'b1;
    dec_ctx = 4'(ctx);
    dec_cb = 8'(cb);
    dec_first = first;
    dec_last = last;
    dec_data = data;
    while (!dec_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.1;
    dec_valid = 1'b0;
  endtask

  function automatic logic [127:0] beat_data(transport_block t, int j, int b);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = t.raw[j][16 * b + k];
    end
    return data;
  endfunction

  task automatic send_cb(transport_block t, int j, int gap_max = 0, int index = -1, int stop_after = -1,
                         bit ends = 1'b1);
    int count;
    count = (stop_after >= 0) ? stop_after : t.beats;
    for (int b = 0; b < count; b++) begin
      beat(t.ctx, (index >= 0) ? index : j, b == 0, ends && b == count - 1, beat_data(t, j, b),
           (gap_max > 0) ? int'($urandom % (gap_max + 1)) : 0);
    end
  endtask

  task automatic send_tb(transport_block t, int gap_max = 0);
    for (int j = 0; j < t.cbs; j++) begin
      send_cb(t, j, gap_max);
    end
  endtask

  // Wait for a verdict of one context
  task automatic take_verdict(int ctx, output verdict_t v, output bit found);
    int limit;
    found = 1'b0;
    limit = cycle + 2000;
    while (!found && cycle < limit) begin
      for (int i = 0; i < verdicts.size(); i++) begin
        if (verdicts[i].ctx == 4'(ctx)) begin
          v = verdicts[i];
          verdicts.delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        @(negedge clk);
      end
    end
    if (!found) begin
      error($sformatf("no verdict for context %0d", ctx));
    end
  endtask

  // Check whether another verdict left close enough to hold this one up at the top
  function automatic bit contended(int last_beat, int verdict_cycle);
    foreach (verdict_cycles[i]) begin
      if (verdict_cycles[i] > last_beat - TOP_CYCLES && verdict_cycles[i] < verdict_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_verdict(transport_block t, bit pass, bit cbfail, int resume);
    verdict_t v;
    bit found;
    int latency;
    take_verdict(t.ctx, v, found);
    if (found) begin
      latency = v.cycle - last_beat_cycle[t.ctx];
      if (!contended(last_beat_cycle[t.ctx], v.cycle)) begin
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > VERDICT_LIMIT) begin
          error($sformatf("verdict %0d cycles after the last beat without contention, limit %0d",
                          latency, VERDICT_LIMIT));
        end
      end
      $display("  verdict ctx %0d gen %0d pass %0d cbfail %0d resume %0d, %0d cycles after the last beat",
               v.ctx, v.gen, v.pass, v.cbfail, v.resume, latency);
      if (v.pass != pass || v.cbfail != cbfail || v.resume != 8'(resume)) begin
        error($sformatf("verdict pass %0d cbfail %0d resume %0d, expected %0d %0d %0d",
                        v.pass, v.cbfail, v.resume, pass, cbfail, resume));
      end
      if (v.gen != 4'(t.gen) || v.slot != 8'(t.slot) || v.addr != t.address) begin
        error("verdict generation, slot or address wrong");
      end
    end
  endtask

  // Wait for the TB's last readout beat and compare memory
  task automatic expect_memory(transport_block t, int closes_before);
    int limit;
    int wrong;
    limit = cycle + 20000;
    while (closes[t.ctx] == closes_before && cycle < limit) begin
      @(negedge clk);
    end
    if (closes[t.ctx] == closes_before) begin
      error($sformatf("context %0d never finished its readout", t.ctx));
      return;
    end
    wrong = 0;
    for (int i = 0; i < t.cbs * t.bytes; i++) begin
      longint unsigned byte_addr;
      byte_addr = longint'(t.address) + longint'(i);
      if (!memory.exists(byte_addr) || memory[byte_addr] != t.payload[i]) begin
        if (wrong < 4) begin
          error($sformatf("context %0d memory byte %0d wrong: %h, expected %h", t.ctx, i,
                          memory.exists(byte_addr) ? memory[byte_addr] : 8'hxx, t.payload[i]));
        end
        wrong++;
      end
    end
    if (wrong == 0) begin
      $display("  memory of context %0d holds its %0d bytes", t.ctx, t.cbs * t.bytes);
    end
  endtask

  task automatic expect_register(logic [3:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    cfg_get(addr, data);
    if (data != value) begin
      error($sformatf("%s reads 0x%0h, expected 0x%0h", name, data, value));
    end
  endtask

  task automatic clear_memory(transport_block t);
    for (int i = 0; i < t.cbs * t.bytes; i++) begin
      memory.delete(longint'(t.address) + longint'(i));
    end
  endtask

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic settle();
    repeat (200) @(negedge clk);
  endtask

  // Tests
  // Send a TB that must pass, and check its verdict and memory
  task automatic pass_tb(transport_block t);
    int closed_before;
    build(t, 1'b0);
    arm(t);
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
  endtask

  task automatic test_single();
    transport_block t;
    int closed_before;
    $display("test single: three code blocks, CRC24A");
    t = new(0, 32'h1000_0000, 3, 200, 13, 1'b0, 17);
    build(t, 1'b0);
    arm(t);
    expect_register(4'd10, 32'h0000_0001, "ARMED");
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    expect_register(4'd10, 32'h0000_0000, "ARMED");
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("single");
  endtask

  task automatic test_single_cb();
    transport_block t;
    transport_block u;
    $display("test single code block: CRC16 and the largest CB");
    t = new(1, 32'h2000_0000, 1, 40, 3, 1'b1, 3);
    pass_tb(t);
    u = new(2, 32'h2100_0000, 1, 1056, 66, 1'b0, 4);
    pass_tb(u);
    settle();
    finish_test("single code block");
  endtask

  task automatic test_interleaved();
    transport_block t [3];
    int closed_before [3];
    int next [3];
    int left;
    $display("test interleaved: three contexts, CBs interleaved, random gaps");
    t[0] = new(3, 32'h3000_0000, 5, 32, 3, 1'b0, 5);
    t[1] = new(4, 32'h3100_0000, 4, 1053, 66, 1'b0, 6);
    t[2] = new(5, 32'h3200_0000, 6, 77, 5, 1'b1, 7);
    foreach (t[i]) begin
      build(t[i], 1'b0);
      arm(t[i]);
      closed_before[i] = closes[t[i].ctx];
      next[i] = 0;
    end
    left = 15;
    while (left > 0) begin
      int i;
      i = int'($urandom % 3);
      if (next[i] < t[i].cbs) begin
        send_cb(t[i], next[i], 2);
        next[i]++;
        left--;
      end
    end
    foreach (t[i]) begin
      expect_verdict(t[i], 1'b1, 1'b0, 0);
    end
    foreach (t[i]) begin
      expect_memory(t[i], closed_before[i]);
    end
    settle();
    finish_test("interleaved");
  endtask

  task automatic test_long();
    transport_block t;
    int closed_before;
    $display("test long: %0d code blocks against %0d slot entries, credits held", 3 * S + 4, S);
    t = new(6, 32'h4000_0000, 3 * S + 4, 120, 8, 1'b0, 9);
    build(t, 1'b0);
    arm(t);
    closed_before = closes[t.ctx];
    credit_hold = 1'b1;
    fork
      send_tb(t);
      begin
        repeat (400) @(negedge clk);
        credit_hold = 1'b0;
      end
    join
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    finish_test("long");
  endtask

  task automatic test_retransmission();
    transport_block t;
    int closed_before;
    $display("test retransmission: CB 3 fails, then CB 0 fails below the resume index and the TB passes");
    t = new(7, 32'h5000_0000, 6, 300, 19, 1'b0, 11);
    build(t, 1'b0);
    corrupt(t, 3);
    arm(t);
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b1, 3);
    settle();
    expect_register(4'd11, 32'h0000_001E, "PAGES");
    build_again(t);
    corrupt(t, 0);
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("retransmission");
  endtask

  // Restore the corrupted code blocks with the same payload
  task automatic build_again(transport_block t);
    logic [23:0] crc;
    for (int j = 0; j < t.cbs; j++) begin
      for (int i = 0; i < t.bytes; i++) begin
        t.raw[j][i] = t.payload[j * t.bytes + i];
      end
      if (t.cbs > 1) begin
        crc = crc_of(t.raw[j], 0, t.bytes, POLY24B, 24);
        t.raw[j][t.bytes] = crc[23:16];
        t.raw[j][t.bytes + 1] = crc[15:8];
        t.raw[j][t.bytes + 2] = crc[7:0];
      end
    end
  endtask

  task automatic test_resume_rules();
    transport_block t;
    int closed_before;
    $display("test resume rules: CB 0 fails, then CB r-1 fails, then a TB CRC failure");
    t = new(0, 32'h6000_0000, 4, 100, 7, 1'b0, 21);
    build(t, 1'b0);
    corrupt(t, 0);
    arm(t);
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b1, 0);
    build_again(t);
    corrupt(t, 2);
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b1, 2);
    build_again(t);
    corrupt(t, 1);
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b1, 0);
    build_again(t);
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    t = new(1, 32'h6100_0000, 3, 64, 5, 1'b0, 22);
    build(t, 1'b1);
    arm(t);
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b0, 0);
    t.payload[t.cbs * t.bytes - 1] = t.payload[t.cbs * t.bytes - 1] ^ 8'h01;
    build_again(t);
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("resume rules");
  endtask

  task automatic test_abort();
    transport_block t;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int closed_before;
    int verdicts_before;
    $display("test abort: two of five CBs, abort, the rest dropped");
    t = new(2, 32'h7000_0000, 5, 150, 10, 1'b0, 30);
    build(t, 1'b0);
    arm(t);
    closed_before = closes[t.ctx];
    cfg_get(4'd8, dropped_before);
    send_cb(t, 0);
    send_cb(t, 1, 0, -1, 4, 1'b0);
    repeat (4) @(negedge clk);
    abort(t.ctx);
    verdicts_before = verdicts.size();
    for (int j = 1; j < t.cbs; j++) begin
      send_cb(t, j);
    end
    settle();
    if (closes[t.ctx] != closed_before + 1) begin
      error($sformatf("abort gave %0d closing beats", closes[t.ctx] - closed_before));
    end
    if (verdicts.size() != verdicts_before) begin
      error("a verdict was pushed for the aborted TB");
    end
    cfg_get(4'd8, dropped_after);
    if (dropped_after - dropped_before != 32'(4 * t.beats)) begin
      error($sformatf("DROPPED grew by %0d, expected %0d", dropped_after - dropped_before, 4 * t.beats));
    end
    expect_register(4'd10, 32'h0000_0000, "ARMED");
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("abort");
  endtask

  task automatic test_unarmed();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int low_before;
    $display("test unarmed: beats for idle and absent contexts");
    cfg_get(4'd8, dropped_before);
    low_before = ready_low_cycles;
    for (int i = 0; i < 40; i++) begin
      beat((i % 2 == 0) ? 3 : NUM_CONTEXTS + (i % 4), i, i % 3 == 0, i % 3 == 2, {4{$urandom}}, 0);
    end
    cfg_get(4'd8, dropped_after);
    if (dropped_after - dropped_before != 32'd40) begin
      error($sformatf("DROPPED grew by %0d, expected 40", dropped_after - dropped_before));
    end
    if (ready_low_cycles != low_before) begin
      error("dec_ready went low for dropped beats");
    end
    finish_test("unarmed");
  endtask

  task automatic test_protocol();
    transport_block t;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int closed_before;
    $display("test protocol errors: stray beat, wrong index, short CB");
    cfg_get(4'd9, errors_before);
    t = new(4, 32'h8000_0000, 4, 90, 6, 1'b0, 40);
    build(t, 1'b0);
    arm(t);
    closed_before = closes[t.ctx];
    beat(t.ctx, 0, 1'b0, 1'b0, '0, 0);
    send_cb(t, 0);
    send_cb(t, 1, 0, 7);
    send_cb(t, 2, 0, -1, 3);
    send_cb(t, 3);
    expect_verdict(t, 1'b0, 1'b1, 1);
    cfg_get(4'd9, errors_after);
    if (errors_after - errors_before != 32'd3) begin
      error($sformatf("ERRORS grew by %0d, expected 3", errors_after - errors_before));
    end
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    finish_test("protocol errors");
  endtask

  task automatic test_short_tbs();
    transport_block t [NUM_CONTEXTS];
    int closed_before [NUM_CONTEXTS];
    $display("test short TBs: one beat each, back to back");
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      t[c] = new(c, 32'h9000_0000 + 32'(c) * 32'h100, 1, 1 + int'($urandom % 16), 1, 1'b1, c);
      if (t[c].bytes < 3) begin
        t[c].bytes = 3;
      end
      build(t[c], 1'b0);
      arm(t[c]);
      closed_before[c] = closes[c];
    end
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      send_tb(t[c]);
    end
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      expect_verdict(t[c], 1'b1, 1'b0, 0);
    end
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      expect_memory(t[c], closed_before[c]);
    end
    settle();
    finish_test("short TBs");
  endtask

  task automatic test_broken_cbs();
    transport_block t;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int closed_before;
    $display("test broken CBs: a CB cut by the next, a CB that runs long, an idle context's beat between");
    cfg_get(4'd9, errors_before);
    cfg_get(4'd8, dropped_before);
    t = new(5, 32'hA000_0000, 4, 100, 7, 1'b0, 50);
    build(t, 1'b0);
    arm(t);
    closed_before = closes[t.ctx];
    send_cb(t, 0);
    send_cb(t, 1, 0, -1, 3, 1'b0);
    beat((t.ctx + 1) % NUM_CONTEXTS, 0, 1'b0, 1'b0, '0, 0);
    send_cb(t, 2);
    for (int b = 0; b < t.beats + 2; b++) begin
      beat(t.ctx, 3, b == 0, b == t.beats + 1, (b < t.beats) ? beat_data(t, 3, b) : {4{$urandom}}, 0);
    end
    expect_verdict(t, 1'b0, 1'b1, 1);
    cfg_get(4'd9, errors_after);
    cfg_get(4'd8, dropped_after);
    if (errors_after - errors_before != 32'd2 || dropped_after - dropped_before != 32'd1) begin
      error($sformatf("ERRORS grew by %0d and DROPPED by %0d, expected 2 and 1", errors_after - errors_before,
                      dropped_after - dropped_before));
    end
    rearm(t);
    send_tb(t, 1);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("broken CBs");
  endtask

  task automatic test_small_cbs();
    transport_block t;
    int closed_before;
    $display("test small CBs: 3-beat CBs back to back, CB 2 and CB 5 fail, then CB 5 alone");
    t = new(6, 32'hB000_0000, 8, 32, 3, 1'b0, 60);
    build(t, 1'b0);
    corrupt(t, 2);
    corrupt(t, 5);
    arm(t);
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b1, 2);
    build_again(t);
    corrupt(t, 5);
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b1, 5);
    build_again(t);
    rearm(t);
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    expect_memory(t, closed_before);
    settle();
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("small CBs");
  endtask

  task automatic test_abort_failed();
    transport_block t;
    int closed_before;
    $display("test abort of a failed TB: the kept page is freed and the context closes");
    t = new(3, 32'hC000_0000, 4, 200, 13, 1'b0, 70);
    build(t, 1'b0);
    corrupt(t, 2);
    arm(t);
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b0, 1'b1, 2);
    settle();
    expect_register(4'd11, 32'h0000_001E, "PAGES");
    abort(t.ctx);
    settle();
    if (closes[t.ctx] != closed_before + 1) begin
      error($sformatf("abort gave %0d closing beats", closes[t.ctx] - closed_before));
    end
    expect_register(4'd10, 32'h0000_0000, "ARMED");
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("abort of a failed TB");
  endtask

  // Check the cleared registers, then run one TB through the slice
  task automatic run_after_reset(input int ctx, input logic [31:0] addr, input int seed);
    transport_block t;
    expect_register(4'd9, 32'h0000_0000, "ERRORS");
    expect_register(4'd10, 32'h0000_0000, "ARMED");
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    foreach (generation[i]) begin
      generation[i] = 0;
    end
    t = new(ctx, addr, 6, 500, 32, 1'b0, seed);
    pass_tb(t);
    settle();
  endtask

  task automatic test_reset();
    transport_block t;
    $display("test reset: core_rst_n in mid-traffic, then a TB from the first cycle after it");
    t = new(4, 32'hD000_0000, 6, 500, 32, 1'b0, 80);
    build(t, 1'b0);
    arm(t);
    credit_hold = 1'b1;
    fork
      send_tb(t);
      begin
        repeat (150) @(negedge clk);
        core_rst_n = 1'b0;
      end
    join_any
    disable fork;
    dec_valid = 1'b0;
    repeat (3) @(negedge clk);
    if (dec_ready) begin
      error("dec_ready is 1 in reset");
    end
    credit_hold = 1'b0;
    credit_pending = 0;
    outstanding = 0;
    odd_expected = 1'b0;
    verdicts.delete();
    @(negedge clk);
    core_rst_n = 1'b1;
    expect_register(4'd8, 32'h0000_0000, "DROPPED");
    run_after_reset(4, 32'hD100_0000, 81);
    finish_test("reset");
  endtask

  // Hold core_rst_n low for 8 cycles while the stream offers a beat in every cycle. Cycle 1
  // follows the edge that samples the change, and the slice's reset register is asserted in it.
  task automatic test_reset_ready();
    transport_block t;
    int taken_from;
    int reset_beats_before;
    logic [31:0] dropped;
    $display("test reset_ready: dec_ready in each cycle of a core reset in mid-traffic");
    t = new(2, 32'hD200_0000, 6, 500, 32, 1'b0, 82);
    build(t, 1'b0);
    arm(t);
    credit_hold = 1'b1;
    reset_beats_before = reset_beats;
    taken_from = 0;
    fork
      send_tb(t);
      begin
        repeat (100) @(negedge clk);
        if (!dut.rst_n || !dec_ready) begin
          error("cycle 0: the reset register or dec_ready is not 1");
        end
        core_rst_n = 1'b0;
        for (int i = 1; i <= 8; i++) begin
          @(negedge clk);
          if (i == 1) begin
            taken_from = beats_taken;
          end
          if (dut.rst_n) begin
            error($sformatf("cycle %0d: the slice's reset register is not asserted", i));
          end
          if (dec_ready) begin
            error($sformatf("cycle %0d of the reset: dec_ready is 1", i));
          end
          if (i == 8) begin
            core_rst_n = 1'b1;
          end
        end
        @(negedge clk);
        if (!dut.rst_n) begin
          error("first cycle after the reset: the slice's reset register is still asserted");
        end
        if (!dec_ready) begin
          error("first cycle after the reset: dec_ready is 0");
        end
        credit_hold = 1'b0;
        credit_pending = 0;
        outstanding = 0;
        odd_expected = 1'b0;
        verdicts.delete();
      end
    join
    dec_valid = 1'b0;
    repeat (20) @(negedge clk);

    // Count every beat handed over from cycle 1 on
    if (reset_beats != reset_beats_before) begin
      error($sformatf("%0d beats handed over while the slice's reset register was asserted", reset_beats - reset_beats_before));
    end
    cfg_get(4'd8, dropped);
    if (dropped != 32'(beats_taken - taken_from)) begin
      error($sformatf("DROPPED reads %0d after the reset, but %0d beats were handed over from cycle 1 on", dropped, beats_taken - taken_from));
    end
    $display("  %0d beats handed over from cycle 1 on, DROPPED %0d", beats_taken - taken_from, dropped);
    run_after_reset(2, 32'hD300_0000, 83);
    finish_test("reset_ready");
  endtask

  // Measure the input rate of back-to-back TBs of four contexts
  task automatic rate_run(int bytes, int beats, int cbs, output int cycles, output int sent);
    transport_block t [4];
    int closed_before [4];
    int start;
    for (int i = 0; i < 4; i++) begin
      t[i] = new(i, 32'hE000_0000 + 32'h0100_0000 * 32'(i), cbs, bytes, beats, 1'b0, 90 + i);
      build(t[i], 1'b0);
      arm(t[i]);
      closed_before[i] = closes[t[i].ctx];
    end
    start = cycle;
    for (int j = 0; j < cbs; j++) begin
      for (int i = 0; i < 4; i++) begin
        send_cb(t[i], j);
      end
    end
    cycles = cycle - start;
    sent = 4 * cbs * beats;
    for (int i = 0; i < 4; i++) begin
      expect_verdict(t[i], 1'b1, 1'b0, 0);
    end
    for (int i = 0; i < 4; i++) begin
      expect_memory(t[i], closed_before[i]);
    end
    settle();
  endtask

  // A short TB straight behind other contexts' CBs, which leave the packer a backlog
  task automatic test_latency();
    transport_block others [3];
    transport_block short_tb;
    int others_closed [3];
    int short_closed;
    int count;
    int bytes;
    int beats;
    bit after_last;
    $display("test latency: short TBs behind other contexts' CBs, limit %0d cycles", VERDICT_LIMIT);
    for (int round = 0; round < 80; round++) begin
      count = 1 + int'($urandom % 3);
      after_last = round % 4 == 3;
      for (int i = 0; i < count; i++) begin
        bytes = 32 + int'($urandom % 1022);
        beats = (bytes + 3 + 15) / 16 + int'($urandom % 2);
        if (beats > 66) begin
          beats = 66;
        end
        others[i] = new(i, 32'hB000_0000 + 32'h10_0000 * 32'(i) + 32'h1000 * 32'(round), 2, bytes, beats,
                        1'b0, round);
        build(others[i], 1'b0);
        arm(others[i]);
        others_closed[i] = closes[i];
      end
      bytes = 3 + int'($urandom % 30);
      short_tb = new(3 + int'($urandom % (NUM_CONTEXTS - 3)), 32'hC000_0000 + 32'h100 * 32'(round), 1,
                     bytes, (bytes + 15) / 16, $urandom % 2 == 1, round);
      build(short_tb, 1'b0);
      arm(short_tb);
      short_closed = closes[short_tb.ctx];
      for (int i = 0; i < count; i++) begin
        send_cb(others[i], 0);
        if (after_last) begin
          send_cb(others[i], 1);
        end
      end
      send_tb(short_tb);
      if (!after_last) begin
        for (int i = 0; i < count; i++) begin
          send_cb(others[i], 1);
        end
      end
      expect_verdict(short_tb, 1'b1, 1'b0, 0);
      for (int i = 0; i < count; i++) begin
        expect_verdict(others[i], 1'b1, 1'b0, 0);
      end
      expect_memory(short_tb, short_closed);
      for (int i = 0; i < count; i++) begin
        expect_memory(others[i], others_closed[i]);
      end
    end
    // Sweep the size and offset of a 19-beat CB ahead of a 9-byte TB that starts at byte 24
    for (int sweep = 0; sweep < 64; sweep++) begin
      others[0] = new(0, 32'hD000_0000 + 32'h1000 * 32'(sweep), 2, 262 + sweep % 32, 19, 1'b0, sweep);
      others[0].address = 32'hD000_0000 + 32'h1000 * 32'(sweep) + 32'(sweep * 7 % 32);
      short_tb = new(3, 32'hE000_0000 + 32'h100 * 32'(sweep), 1, 9, 1, 1'b1, sweep);
      short_tb.address = 32'hE000_0000 + 32'h100 * 32'(sweep) + 32'd24;
      build(others[0], 1'b0);
      build(short_tb, 1'b0);
      arm(others[0]);
      arm(short_tb);
      others_closed[0] = closes[others[0].ctx];
      short_closed = closes[short_tb.ctx];
      send_cb(others[0], 0);
      send_tb(short_tb);
      send_cb(others[0], 1);
      expect_verdict(short_tb, 1'b1, 1'b0, 0);
      expect_verdict(others[0], 1'b1, 1'b0, 0);
      expect_memory(short_tb, short_closed);
      expect_memory(others[0], others_closed[0]);
    end
    settle();
    finish_test("latency");
  endtask

  task automatic test_rate();
    int cycles;
    int sent;
    $display("test rate: four contexts back to back, large and small CBs");
    rate_run(1000, 63, 6, cycles, sent);
    $display("  %0d beats of 1000-byte CBs in %0d cycles", sent, cycles);
    if (2 * sent < cycles) begin
      error("the stream took less than one beat every two cycles");
    end
    rate_run(40, 3, 12, cycles, sent);
    $display("  %0d beats of 40-byte CBs in %0d cycles", sent, cycles);
    finish_test("rate");
  endtask

  task automatic test_abort_late();
    transport_block t;
    int closed_before;
    int other_before;
    $display("test late abort: an abort after a passing verdict and one of an idle context are ignored");
    t = new(2, 32'hF000_0000, 3, 400, 26, 1'b0, 100);
    build(t, 1'b0);
    arm(t);
    closed_before = closes[t.ctx];
    send_tb(t);
    expect_verdict(t, 1'b1, 1'b0, 0);
    abort(t.ctx);
    expect_memory(t, closed_before);
    other_before = closes[(t.ctx + 3) % NUM_CONTEXTS];
    abort((t.ctx + 3) % NUM_CONTEXTS);
    settle();
    if (closes[t.ctx] != closed_before + 1 || closes[(t.ctx + 3) % NUM_CONTEXTS] != other_before) begin
      error("an ignored abort sent a closing beat");
    end
    expect_register(4'd10, 32'h0000_0000, "ARMED");
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("late abort");
  endtask

  // With the credits held, a passed two-CB TB holds the lowest pages, and five
  // contexts stack a passed CB 0 and a kept CB 1 on them; the CB 2 of each is
  // given a page that its verdict must free. The credits let through before the
  // stack set where the base TB's readout stops.
  task automatic test_stacked_kept(int extra);
    transport_block base;
    transport_block t [5];
    int base_before;
    int closed_before [5];
    logic [31:0] pages;
    $display("test stacked kept pages: base TB stopped after %0d more credit cycles", extra);
    base = new(5, 32'h7000_0000 + 32'(extra) * 32'h1_0000, 2, 1053, 66, 1'b0, 30);
    build(base, 1'b0);
    credit_hold = 1'b1;
    arm(base);
    base_before = closes[base.ctx];
    send_tb(base);
    expect_verdict(base, 1'b1, 1'b0, 0);
    repeat (100) @(negedge clk);
    credit_hold = 1'b0;
    repeat (extra) @(negedge clk);
    credit_hold = 1'b1;
    foreach (t[i]) begin
      t[i] = new(i, 32'h7800_0000 + 32'(extra) * 32'h1_0000 + 32'(i) * 32'h100, 3, 40 + i, 3, 1'b0, 40 + i);
      build(t[i], 1'b0);
      corrupt(t[i], 1);
      arm(t[i]);
      closed_before[i] = closes[t[i].ctx];
      send_tb(t[i]);
      expect_verdict(t[i], 1'b0, 1'b1, 1);
    end
    repeat (20) @(negedge clk);
    cfg_get(4'd11, pages);
    if (pages[7:4] != 4'd5) begin
      error($sformatf("PAGES reads 0x%0h with five kept pages stacked", pages));
    end
    credit_hold = 1'b0;
    foreach (t[i]) begin
      build_again(t[i]);
      rearm(t[i]);
      send_tb(t[i]);
      expect_verdict(t[i], 1'b1, 1'b0, 0);
    end
    expect_memory(base, base_before);
    foreach (t[i]) begin
      expect_memory(t[i], closed_before[i]);
    end
    settle();
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test($sformatf("stacked kept pages %0d", extra));
  endtask

  // Expected verdict of a transmission that resumes at resume_from
  function automatic void reference(transport_block t, int resume_from, bit failing [], output bit pass,
                                    output bit cbfail, output int resume);
    int first;
    pass = 1'b1;
    cbfail = 1'b0;
    resume = 0;
    first = -1;
    foreach (failing[j]) begin
      if (failing[j] && j + 1 >= resume_from) begin
        cbfail = 1'b1;
      end
    end
    if (t.cbs == 1) begin
      pass = !failing[0];
      cbfail = 1'b0;
      return;
    end
    if (resume_from > 0 && failing[resume_from - 1]) begin
      pass = 1'b0;
      return;
    end
    for (int j = resume_from; j < t.cbs; j++) begin
      if (failing[j] && first < 0) begin
        first = j;
      end
    end
    if (first >= 0) begin
      pass = 1'b0;
      resume = first;
    end
  endfunction

  bit stream_busy = 1'b0;
  int running = 0;
  bit cfg_busy = 1'b0;

  task automatic take_stream();
    while (stream_busy) begin
      @(negedge clk);
    end
    stream_busy = 1'b1;
  endtask

  task automatic take_cfg();
    while (cfg_busy) begin
      @(negedge clk);
    end
    cfg_busy = 1'b1;
  endtask

  // One context's sequence of TBs, sharing the stream with the others
  task automatic stress_context(int ctx, int rounds);
    transport_block t;
    bit failing [];
    bit pass;
    bit cbfail;
    int resume;
    int resume_from;
    int closed_before;
    int cbs;
    int bytes;
    int beats;
    bit crc16;
    bit aborted;
    verdict_t v;
    bit found;
    for (int round = 0; round < rounds; round++) begin
      cbs = ($urandom % 4 == 0) ? 1 : 2 + int'($urandom % 12);
      if (cbs == 1) begin
        bytes = 3 + int'($urandom % 1054);
        beats = (bytes + 15) / 16 + int'($urandom % 2);
        crc16 = bytes < 400 && $urandom % 2 == 1;
      end else begin
        bytes = 32 + int'($urandom % 1022);
        beats = (bytes + 3 + 15) / 16 + int'($urandom % 2);
        crc16 = 1'b0;
      end
      if (beats > 66) begin
        beats = 66;
      end
      t = new(ctx, 32'h0100_0000 * 32'(16 + ctx) + 32'h1000 * 32'(round), cbs, bytes, beats, crc16, round);
      build(t, 1'b0);
      take_cfg();
      arm(t);
      cfg_busy = 1'b0;
      closed_before = closes[t.ctx];
      resume_from = 0;
      aborted = 1'b0;
      for (int transmission = 0; transmission < 3 && !aborted; transmission++) begin
        failing = new[t.cbs];
        build_again(t);
        if (transmission < 2 && $urandom % 2 == 1) begin
          for (int j = 0; j < t.cbs; j++) begin
            failing[j] = $urandom % 5 == 0;
            if (failing[j]) begin
              if (t.cbs == 1) begin
                t.raw[j][0] = t.raw[j][0] ^ 8'h01;
              end else begin
                corrupt(t, j);
              end
            end
          end
        end
        for (int j = 0; j < t.cbs && !aborted; j++) begin
          take_stream();
          send_cb(t, j, 1);
          stream_busy = 1'b0;
          if (transmission == 0 && j == t.cbs / 2 && t.cbs > 2 && round % 3 == 2) begin
            take_cfg();
            repeat (4) @(negedge clk);
            abort(t.ctx);
            cfg_busy = 1'b0;
            aborted = 1'b1;
          end
          repeat ($urandom % 4) @(negedge clk);
        end
        if (aborted) begin
          expect_memory_closed(t, closed_before);
        end else begin
          reference(t, resume_from, failing, pass, cbfail, resume);
          expect_verdict(t, pass, cbfail, resume);
          if (pass) begin
            break;
          end
          resume_from = resume;
          take_cfg();
          rearm(t);
          cfg_busy = 1'b0;
        end
      end
      if (!aborted) begin
        if (!pass) begin
          failing = new[t.cbs];
          build_again(t);
          for (int j = 0; j < t.cbs; j++) begin
            take_stream();
            send_cb(t, j, 1);
            stream_busy = 1'b0;
          end
          expect_verdict(t, 1'b1, 1'b0, 0);
        end
        expect_memory(t, closed_before);
      end
    end
  endtask

  // Wait for the closing beat of an aborted TB
  task automatic expect_memory_closed(transport_block t, int closes_before);
    int limit;
    limit = cycle + 5000;
    while (closes[t.ctx] == closes_before && cycle < limit) begin
      @(negedge clk);
    end
    if (closes[t.ctx] != closes_before + 1) begin
      error($sformatf("context %0d abort gave %0d closing beats", t.ctx, closes[t.ctx] - closes_before));
    end
  endtask

  task automatic test_stress();
    int count;
    count = NUM_CONTEXTS;
    $display("test stress: %0d contexts with random TBs, failures, retransmissions and aborts", count);
    running = count;
    for (int c = 0; c < count; c++) begin
      fork
        automatic int k = c;
        begin
          stress_context(k, 4);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      @(negedge clk);
    end
    settle();
    if (verdicts.size() != 0) begin
      error($sformatf("%0d unexpected verdicts", verdicts.size()));
    end
    expect_register(4'd10, 32'h0000_0000, "ARMED");
    expect_register(4'd11, 32'h0000_000F, "PAGES");
    finish_test("stress");
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (closes[i]) begin
      closes[i] = 0;
      generation[i] = 0;
      range_low[i] = 0;
      range_high[i] = 0;
      last_addr[i] = 0;
    end
    $display("slice unit test, seed %0d, %0d contexts, %0d slot entries each", seed, NUM_CONTEXTS, S);
    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    if (only == "" || only == "single") test_single();
    if (only == "" || only == "single_cb") test_single_cb();
    if (only == "" || only == "interleaved") test_interleaved();
    if (only == "" || only == "long") test_long();
    if (only == "" || only == "retransmission") test_retransmission();
    if (only == "" || only == "resume") test_resume_rules();
    if (only == "" || only == "abort") test_abort();
    if (only == "" || only == "unarmed") test_unarmed();
    if (only == "" || only == "protocol") test_protocol();
    if (only == "" || only == "short") test_short_tbs();
    if (only == "" || only == "broken") test_broken_cbs();
    if (only == "" || only == "small") test_small_cbs();
    if (only == "" || only == "abort_failed") test_abort_failed();
    if (only == "" || only == "abort_late") test_abort_late();
    if (only == "" || only == "stacked") begin
      foreach (STACK_EXTRA[i]) begin
        test_stacked_kept(STACK_EXTRA[i]);
      end
    end
    if (only == "" || only == "stress") test_stress();
    if (only == "" || only == "latency") test_latency();
    if (only == "" || only == "rate") test_rate();
    if (only == "" || only == "reset") test_reset();
    if (only == "" || only == "reset_ready") test_reset_ready();
    $display("largest verdict latency without contention %0d cycles from the last beat's transfer", max_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "slice unit test failed");
    end
    $finish;
  end

endmodule
