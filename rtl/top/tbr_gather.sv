// DMA gather and staging
module tbr_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        rd_valid,
  input  logic [3:0][127:0] rd_data,
  input  logic [3:0][15:0]  rd_strb,
  input  logic [3:0][27:0]  rd_addr,
  input  logic [3:0][3:0]   rd_ctx,
  input  logic [3:0]        rd_end,
  input  logic [3:0]        rd_last,
  output logic [3:0][1:0]   rd_credit,
  output logic [7:0]        rd_fill,
  output logic [3:0]        aw_push,
  output logic [3:0][26:0]  aw_addr,
  output logic [3:0][3:0]   aw_len,
  output logic [3:0][3:0]   aw_ctx,
  output logic [3:0]        aw_last,
  output logic [3:0][4:0]   aw_lo,
  output logic [3:0][4:0]   aw_hi,
  output logic [3:0]        aw_none,
  input  logic [3:0]        aw_credit,
  input  logic              wo_valid,
  input  logic [1:0]        wo_slice,
  input  logic [3:0]        wo_len,
  input  logic [4:0]        wo_lo,
  input  logic [4:0]        wo_hi,
  input  logic              wo_none,
  output logic              wo_pop,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast
);

  // Four beats for each SRAM let reads run ahead through the slots that owned writes take
  localparam int HALF = 4;
  localparam int AGE = 3;

  logic [3:0][1:0]     wr_req;
  logic [3:0][1:0]     wr_urgent;
  logic [3:0][1:0][3:0] wr_row;
  logic [3:0][1:0][255:0] wr_beats;
  logic [3:0][1:0]     wr_grant;
  logic                read_want;
  logic                read_displaced;
  logic [3:0][4:0]     read_slot;
  logic [3:0][1:0]     read_beats;
  logic [3:0][5:0]     staged;

  logic [1:0][1:0]     rr_ptr;
  logic [1:0]          turn;
  logic [3:0][1:0][AGE-1:0] req_history;
  logic [1:0]          write_go;
  logic [1:0][1:0]     write_slice;

  logic [4:0]          first_slot;
  logic [3:0]          second_row;
  logic                first_sram;
  logic                first_go;
  logic                second_go;
  logic [3:0]          beat_index;
  logic                first_is_last;
  logic [10:0]         first_code;
  logic [10:0]         second_code;
  logic                second_is_last;

  logic [1:0]          ram_ce;
  logic [1:0]          ram_we;
  logic [1:0][5:0]     ram_addr;
  logic [1:0][255:0]   ram_wdata;
  logic [1:0][255:0]   ram_rdata;

  logic                land_first;
  logic                land_second;
  logic                land_sram;
  logic [1:0]          land_slice;
  logic [10:0]         land_first_code;
  logic [10:0]         land_second_code;
  logic [31:0]         land_first_strb;
  logic [31:0]         land_second_strb;
  logic                land_first_last;
  logic                land_second_last;

  logic [1:0][HALF-1:0][255:0] buf_data;
  logic [1:0][HALF-1:0][31:0]  buf_strb;
  logic [1:0][HALF-1:0]        buf_last;
  logic [1:0][HALF-1:0][1:0]   buf_slice;
  logic [1:0][1:0]     buf_wptr;
  logic [1:0][1:0]     buf_rptr;
  logic [1:0]          land;
  logic [1:0]          land_is_second;
  logic [15:0]         order;
  logic [3:0]          order_wptr;
  logic [3:0]          order_rptr;
  logic                out_half;
  logic [1:0][2:0]     w_credit;
  logic [1:0]          w_fire_half;
  logic                w_fire;
  logic                head_valid;
  logic [255:0]        head_data;
  logic                head_last;
  logic [1:0]          head_slice;
  logic [31:0]         head_strb;
  logic                w_load;
  logic [1:0]          w_slice;

  // Slice inputs
  for (genvar s = 0; s < 4; s++) begin : g_slice
    tbr_gather_slice u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .rd_valid   (rd_valid[s]),
      .rd_data    (rd_data[s]),
      .rd_strb    (rd_strb[s]),
      .rd_addr    (rd_addr[s]),
      .rd_ctx     (rd_ctx[s]),
      .rd_end     (rd_end[s]),
      .rd_last    (rd_last[s]),
      .wr_req     (wr_req[s]),
      .wr_urgent  (wr_urgent[s]),
      .wr_row     (wr_row[s]),
      .wr_beats   (wr_beats[s]),
      .wr_grant   (wr_grant[s]),
      .read_slot  (read_slot[s]),
      .read_beats (read_beats[s]),
      .staged     (staged[s]),
      .aw_push    (aw_push[s]),
      .aw_addr    (aw_addr[s]),
      .aw_len     (aw_len[s]),
      .aw_ctx     (aw_ctx[s]),
      .aw_last    (aw_last[s]),
      .aw_lo      (aw_lo[s]),
      .aw_hi      (aw_hi[s]),
      .aw_none    (aw_none[s]),
      .aw_credit  (aw_credit[s])
    );
  end

  // Each SRAM has one owner slice a cycle, each slice in turn, which writes
  // ahead of the read. Nothing holds the read bus back while a slice's two
  // beat buffers of one parity are full, and the slice's seventh word after a
  // beat is the even word that loads over it. The owner goes first once its
  // request was up at each of its last three words, so a beat passed over has
  // seen at most three words and can see three more before the next turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // Sample the write requests at each word on the read bus. No reset is
  // needed, because a stale sample can only bring a write forward.
  for (genvar s = 0; s < 4; s++) begin : g_history
    logic history_clk;

    tbr_clock_gate u_gate (
      .clk       (clk),
      .enable    (rd_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk) begin
      for (int x = 0; x < 2; x++) begin
        req_history[s][x] <= AGE'({req_history[s][x], wr_req[s][x]});
      end
    end
  end

  // Without the owner's write, urgent writes go first, then the read, then the
  // other writes. The read takes its SRAM first and a write takes the other one.
  assign read_want = wo_valid && (w_credit[first_sram] != 3'd0);

  always_comb begin
    write_go = '0;
    write_slice = '0;
    wr_grant = '0;
    read_displaced = 1'b0;
    for (int x = 0; x < 2; x++) begin
      logic [3:0] pool;
      logic [3:0] urgent;
      logic [3:0] owned;
      logic [3:0] aged;
      logic       read_here;
      read_here = read_want && (first_sram == x[0]);
      owned = 4'b0001 << (turn + 2'(2 * x));
      for (int s = 0; s < 4; s++) begin
        pool[s] = wr_req[s][x];
        urgent[s] = wr_urgent[s][x];
        aged[s] = wr_req[s][x] && (&req_history[s][x]);
      end
      if (|(owned & aged)) begin
        pool = owned;
      end else if (|urgent) begin
        pool = urgent;
      end else if (read_here) begin
        pool = '0;
      end else if (|(aged & pool)) begin
        pool = aged;
      end
      for (int i = 3; i >= 0; i--) begin
        if (pool[2'(rr_ptr[x] + 2'(i))]) begin
          write_go[x] = 1'b1;
          write_slice[x] = 2'(rr_ptr[x] + 2'(i));
        end
      end
      if (write_go[x]) begin
        wr_grant[write_slice[x]][x] = 1'b1;
        if (read_here) begin
          read_displaced = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_ptr <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (write_go[x]) begin
          rr_ptr[x] <= write_slice[x] + 2'd1;
        end
      end
    end
  end

  // Read up to two beats of the current burst, the second from the other SRAM
  assign first_slot = read_slot[wo_slice];
  assign second_row = first_slot[4:1] + 4'(first_slot[0]);
  assign first_sram = first_slot[0];
  assign first_is_last = (beat_index == wo_len);
  assign second_is_last = ((beat_index + 4'd1) == wo_len);
  assign first_go = read_want && !read_displaced;
  assign second_go = first_go && !first_is_last && (w_credit[!first_sram] != 3'd0) && !write_go[!first_sram];
  assign wo_pop = first_go && (first_is_last || (second_go && second_is_last));

  always_comb begin
    read_beats = '0;
    read_beats[wo_slice] = {second_go, first_go};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (wo_pop) begin
      beat_index <= '0;
    end else begin
      beat_index <= beat_index + 4'(first_go) + 4'(second_go);
    end
  end

  // Byte range of the two beats: first byte, last byte and no strobe
  always_comb begin
    first_code = {5'd0, 5'd31, 1'b0};
    if (beat_index == 4'd0) begin
      first_code[10:6] = wo_lo;
    end
    if (first_is_last) begin
      first_code[5:1] = wo_hi;
      first_code[0] = wo_none;
    end
    second_code = {5'd0, 5'd31, 1'b0};
    if (second_is_last) begin
      second_code[5:1] = wo_hi;
      second_code[0] = wo_none;
    end
  end

  // Staging SRAMs, write data selected from the granted beat
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      ram_we[x] = write_go[x];
      ram_ce[x] = write_go[x] || (first_go && (first_sram == x[0])) || (second_go && (first_sram != x[0]));
      ram_wdata[x] = '0;
      for (int s = 0; s < 4; s++) begin
        ram_wdata[x] = ram_wdata[x] | ({256{wr_grant[s][x]}} & wr_beats[s][x]);
      end
      if (write_go[x]) begin
        ram_addr[x] = {write_slice[x], wr_row[write_slice[x]][x]};
      end else if (first_sram == x[0]) begin
        ram_addr[x] = {wo_slice, first_slot[4:1]};
      end else begin
        ram_addr[x] = {wo_slice, second_row};
      end
    end
  end

  tbr_sram_64x256 u_staging_even (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  tbr_sram_64x256 u_staging_odd (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // Beats in flight through the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_first <= 1'b0;
      land_second <= 1'b0;
    end else begin
      land_first <= first_go;
      land_second <= second_go;
    end
  end

  always_ff @(posedge clk) begin
    if (first_go) begin
      land_sram <= first_sram;
      land_slice <= wo_slice;
      land_first_code <= first_code;
      land_second_code <= second_code;
      land_first_last <= first_is_last;
      land_second_last <= second_is_last;
    end
  end

  // Expand each landing beat's byte range into strobes, ahead of the W buffer
  assign land_first_strb = land_first_code[0] ? 32'd0 : (({32{1'b1}} << land_first_code[10:6]) & ({32{1'b1}} >> (5'd31 - land_first_code[5:1])));
  assign land_second_strb = land_second_code[0] ? 32'd0 : (({32{1'b1}} << land_second_code[10:6]) & ({32{1'b1}} >> (5'd31 - land_second_code[5:1])));

  // W buffer, HALF beats for each SRAM, loaded straight from its output;
  // a small queue keeps the order of the beats across the two halves
  assign land[0] = (land_first && !land_sram) || (land_second && land_sram);
  assign land[1] = (land_first && land_sram) || (land_second && !land_sram);
  assign land_is_second[0] = land_sram;
  assign land_is_second[1] = !land_sram;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar e = 0; e < HALF; e++) begin : g_entry
      logic         entry_clk;
      logic [255:0] data;
      logic [31:0]  strb;
      logic         last;
      logic [1:0]   slice;

      tbr_clock_gate u_gate (
        .clk       (clk),
        .enable    (land[h] && (buf_wptr[h] == 2'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= ram_rdata[h];
        strb <= land_is_second[h] ? land_second_strb : land_first_strb;
        last <= land_is_second[h] ? land_second_last : land_first_last;
        slice <= land_slice;
      end

      assign buf_data[h][e] = data;
      assign buf_strb[h][e] = strb;
      assign buf_last[h][e] = last;
      assign buf_slice[h][e] = slice;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buf_wptr[h] <= '0;
        buf_rptr[h] <= '0;
      end else begin
        if (land[h]) begin
          buf_wptr[h] <= (buf_wptr[h] == 2'(HALF - 1)) ? 2'd0 : (buf_wptr[h] + 2'd1);
        end
        if (w_fire_half[h]) begin
          buf_rptr[h] <= (buf_rptr[h] == 2'(HALF - 1)) ? 2'd0 : (buf_rptr[h] + 2'd1);
        end
      end
    end

    // Room in the half, counted when a read is issued
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        w_credit[h] <= 3'(HALF);
      end else begin
        w_credit[h] <= w_credit[h] + 3'(w_fire_half[h]) - 3'(first_go && (first_sram == 1'(h))) - 3'(second_go && (first_sram != 1'(h)));
      end
    end

    assign w_fire_half[h] = w_load && (out_half == 1'(h));
  end

  // Order of the beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wptr <= '0;
      order_rptr <= '0;
    end else begin
      order_wptr <= order_wptr + 4'(land_first) + 4'(land_second);
      if (w_load) begin
        order_rptr <= order_rptr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_first) begin
      order[order_wptr] <= land_sram;
    end
    if (land_second) begin
      order[order_wptr + 4'd1] <= !land_sram;
    end
  end

  // Head of the buffer
  assign out_half = order[order_rptr];
  assign head_valid = (order_wptr != order_rptr);

  always_comb begin
    head_data = '0;
    head_strb = '0;
    head_last = 1'b0;
    head_slice = '0;
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < HALF; e++) begin
        logic head;
        head = (out_half == 1'(h)) && (buf_rptr[h] == 2'(e));
        head_data = head_data | ({256{head}} & buf_data[h][e]);
        head_strb = head_strb | ({32{head}} & buf_strb[h][e]);
        head_last = head_last | (head && buf_last[h][e]);
        head_slice = head_slice | ({2{head}} & buf_slice[h][e]);
      end
    end
  end

  // W port register, loaded whenever it is empty or its beat leaves
  assign w_load = head_valid && (!axi_wvalid || axi_wready);
  assign w_fire = axi_wvalid && axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
    end else if (w_load) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wdata <= head_data;
      axi_wstrb <= head_strb;
      w_slice <= head_slice;
    end
  end

  // Reset the last flag with the valid, since it is a control output even while W is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (w_load) begin
      axi_wlast <= head_last;
    end
  end

  // Return the credits of a beat that has left on W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        rd_credit[s] <= (w_fire && (w_slice == 2'(s))) ? 2'd2 : 2'd0;
      end
    end
  end

  // Staging fill seen by every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_fill <= '0;
    end else begin
      rd_fill <= 8'(staged[0]) + 8'(staged[1]) + 8'(staged[2]) + 8'(staged[3]);
    end
  end

endmodule
