// Decoder input register and beat classification

module tbr_classifier
  import tbr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Decoder stream
  input  logic             dec_valid,
  output logic             dec_ready,
  input  logic [127:0]     dec_data,
  input  logic [3:0]       dec_ctx,
  input  logic [7:0]       dec_cb,
  input  logic             dec_first,
  input  logic             dec_last,

  // Commands and context state
  input  logic             cmd_valid,
  input  logic [1:0]       cmd_kind,
  input  logic [CTX_W-1:0] cmd_ctx,
  input  logic [4:0]       cmd_offset,
  input  logic [7:0]       rec_cbs [NUM_CONTEXTS],
  input  logic [10:0]      rec_bytes [NUM_CONTEXTS],
  input  logic [6:0]       rec_beats [NUM_CONTEXTS],
  input  logic             rec_crc16 [NUM_CONTEXTS],
  input  logic [3:0]       rec_gen [NUM_CONTEXTS],
  input  logic             ctx_receive [NUM_CONTEXTS],
  input  logic             ctx_stop_write [NUM_CONTEXTS],
  input  logic [7:0]       ctx_resume [NUM_CONTEXTS],
  input  logic             kept_valid [NUM_CONTEXTS],
  input  logic [3:0]       kept_page [NUM_CONTEXTS],
  input  logic [63:0]      slot_in_use,

  // Page allocation
  input  logic             free_any,
  input  logic [3:0]       free_page,
  output logic             alloc_valid,
  output logic [CTX_W-1:0] alloc_ctx,
  output logic [7:0]       alloc_cb,
  output logic [5:0]       alloc_slot,
  output logic             reuse_valid,
  output logic [CTX_W-1:0] reuse_ctx,

  // Slot table entry
  output logic             entry_valid,
  output logic [5:0]       entry_slot,
  output logic [14:0]      entry_data,

  // Packer input
  output logic             pk_valid,
  input  logic             pk_ready,
  output logic [CTX_W-1:0] pk_ctx,
  output logic [127:0]     pk_data,
  output logic             pk_first,
  output logic             pk_last,
  output logic [10:0]      pk_cb_bytes,
  output logic [4:0]       pk_offset,
  output logic             pk_tb_first,
  output logic             pk_tb_last,

  // Code block queue of the ring writer
  output logic             push_valid,
  output logic [CTX_W-1:0] push_ctx,
  output logic [3:0]       push_gen,
  output logic             push_write,
  output logic [3:0]       push_page,
  output logic [5:0]       push_slot,
  output logic             push_cb_odd,
  output logic             push_restart,
  output logic             push_from_zero,
  output logic             push_crc16,
  input  logic             push_space,

  // Raw beats for the CRC24B check
  output logic             crc_valid,
  output logic             crc_first,
  output logic             crc_last,
  output logic             crc_skip,
  output logic             crc_fail,
  output logic [127:0]     crc_data,
  output logic [15:0]      crc_lanes,
  output logic [CTX_W-1:0] crc_ctx,
  output logic [7:0]       crc_cb,
  output logic [3:0]       crc_page,
  output logic [5:0]       crc_slot,
  output logic             crc_write,
  output logic             crc_tb_last,

  // Counter events
  output logic             drop_beat,
  output logic [1:0]       protocol_errors
);

  localparam int S = SLOTS_PER_CTX;
  localparam int S_W = SLOT_W;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  typedef struct packed {
    logic [127:0]            data;
    logic [3:0]              ctx;
    logic [15:0]             onehot;
    logic [7:0]              cb;
    logic                    first;
    logic                    last;
  } beat_t;

  // Two-entry input buffer
  beat_t            entry [2];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic             room;
  logic [1:0]       count_next;
  logic             accept;
  logic             in_valid;
  beat_t            in;
  logic [15:0]      arriving_onehot;
  logic             take;

  // Receive progress per context
  logic [7:0]       rx_count [NUM_CONTEXTS];
  logic [S_W-1:0]   rx_slot [NUM_CONTEXTS];
  logic [4:0]       cb_offset [NUM_CONTEXTS];
  logic             progress_clk [NUM_CONTEXTS];

  // Registered lookahead per context
  logic [NUM_CONTEXTS-1:0] start_ok;
  logic [NUM_CONTEXTS-1:0] start_page;
  logic [NUM_CONTEXTS-1:0] complete;
  logic [NUM_CONTEXTS-1:0] receive;
  logic [NUM_CONTEXTS-1:0] write_next;
  logic [NUM_CONTEXTS-1:0] reuse_next;
  logic [NUM_CONTEXTS-1:0] restart_next;
  logic [NUM_CONTEXTS-1:0] tb_first_next;
  logic [NUM_CONTEXTS-1:0] tb_last_next;
  logic [5:0]              slot_next [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] touched;
  logic [NUM_CONTEXTS-1:0] held;

  // Open code block
  logic             open;
  logic [CTX_W-1:0] open_ctx;
  logic [15:0]      open_onehot;
  logic [6:0]       open_left;
  logic             absorb;
  logic [11:0]      open_bytes_left;

  // Padding of a broken code block
  logic             pad_active;
  logic [CTX_W-1:0] pad_ctx;
  logic [6:0]       pad_left;
  logic [10:0]      pad_bytes;

  // Start stage of a new code block
  logic             start_valid;
  logic [CTX_W-1:0] start_ctx;
  logic             start_write;
  logic [5:0]       start_slot;
  logic [3:0]       start_page_number;
  logic [4:0]       start_offset;
  logic [10:0]      start_bytes;
  logic             start_tb_last;
  logic [11:0]      start_span;
  logic [11:0]      start_end;

  // Selected context fields
  logic             sel_receive;
  logic             sel_start_ok;
  logic             sel_start_page;
  logic             sel_complete;
  logic             sel_held;
  logic             sel_write;
  logic             sel_reuse;
  logic             sel_restart;
  logic             sel_tb_first;
  logic             sel_tb_last;
  logic [5:0]       sel_slot;
  logic [3:0]       sel_kept_page;
  logic             sel_from_zero;
  logic [7:0]       sel_count;
  logic [S_W-1:0]   sel_rx_slot;
  logic [4:0]       sel_offset;
  logic [7:0]       sel_cbs;
  logic [10:0]      sel_bytes;
  logic [6:0]       sel_beats;
  logic             sel_crc16;
  logic [3:0]       sel_gen;
  logic [10:0]      open_bytes;

  // Classification
  logic             is_open_ctx;
  logic             cmd_on_open;
  logic             is_drop;
  logic             is_stray;
  logic             is_absorb;
  logic             is_new;
  logic             is_continue;
  logic             close_open;
  logic             want_new;
  logic             want_continue;
  logic             take_new;
  logic             take_continue;
  logic             new_single;
  logic             new_mismatch;
  logic             cont_nth;
  logic             pad_start;
  logic [6:0]       pad_start_left;
  logic [11:0]      bytes_left_next;

  function automatic logic [5:0] slot_base(input int c);
    return 6'(c * S);
  endfunction

  // Mark the lanes that still hold payload or CRC24B bytes
  function automatic logic [15:0] lanes_of(input logic [11:0] left);
    logic [15:0] lanes;
    for (int k = 0; k < 16; k++) begin
      lanes[k] = !left[11] && (left[10:4] != '0 || left[3:0] > 4'(k));
    end
    return lanes;
  endfunction

  // Hold two beats so that dec_ready comes from flops
  // The room flop stays set through reset and the registered reset gates it, so the stream stops
  // in the first cycle in which the slice's logic is in reset.
  assign dec_ready = room && rst_n;
  assign accept = dec_valid && dec_ready;
  assign in_valid = count != 2'd0;
  assign in = entry[read_ptr];
  assign count_next = count + 2'(accept) - 2'(take);

  always_comb begin
    arriving_onehot = '0;
    arriving_onehot[dec_ctx] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      room <= 1'b1;
    end else begin
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ take;
      count <= count_next;
      room <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_ptr] <= '{data: dec_data, ctx: dec_ctx, onehot: arriving_onehot, cb: dec_cb,
                            first: dec_first, last: dec_last};
    end
  end

  // Select the beat's context with its one-hot number
  always_comb begin
    sel_receive = 1'b0;
    sel_start_ok = 1'b0;
    sel_start_page = 1'b0;
    sel_complete = 1'b0;
    sel_held = 1'b0;
    sel_write = 1'b0;
    sel_reuse = 1'b0;
    sel_restart = 1'b0;
    sel_tb_first = 1'b0;
    sel_tb_last = 1'b0;
    sel_slot = '0;
    sel_kept_page = '0;
    sel_from_zero = 1'b0;
    sel_count = '0;
    sel_rx_slot = '0;
    sel_offset = '0;
    sel_cbs = '0;
    sel_bytes = '0;
    sel_beats = '0;
    sel_crc16 = 1'b0;
    sel_gen = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (in.onehot[c]) begin
        sel_receive = receive[c];
        sel_start_ok = start_ok[c];
        sel_start_page = start_page[c];
        sel_complete = complete[c];
        sel_held = held[c];
        sel_write = write_next[c];
        sel_reuse = reuse_next[c];
        sel_restart = restart_next[c];
        sel_tb_first = tb_first_next[c];
        sel_tb_last = tb_last_next[c];
        sel_slot = slot_next[c];
        sel_kept_page = kept_page[c];
        sel_from_zero = ctx_resume[c] == 8'd0;
        sel_count = rx_count[c];
        sel_rx_slot = rx_slot[c];
        sel_offset = cb_offset[c];
        sel_cbs = rec_cbs[c];
        sel_bytes = rec_bytes[c];
        sel_beats = rec_beats[c];
        sel_crc16 = rec_crc16[c];
        sel_gen = rec_gen[c];
      end
    end
  end

  // Classify the beat in the input register
  assign is_open_ctx = open && (in.onehot & open_onehot) != '0;
  assign cmd_on_open = cmd_valid && cmd_kind == KIND_ABORT && open && cmd_ctx == open_ctx;

  assign is_drop = in_valid && (!sel_receive || (sel_complete && (in.first || !is_open_ctx)));
  assign is_new = in_valid && sel_receive && in.first && sel_start_ok;
  assign is_stray = in_valid && sel_receive && !in.first && !is_open_ctx && !sel_complete && !sel_held;
  assign is_absorb = in_valid && sel_receive && !in.first && is_open_ctx && absorb;
  assign is_continue = in_valid && sel_receive && !in.first && is_open_ctx && !absorb;

  // Close an open code block when a new one starts
  assign close_open = is_new && open;

  assign want_new = is_new && !open && !pad_active && push_space && !cmd_valid
                    && (!sel_start_page || free_any);
  assign want_continue = is_continue && !cmd_on_open;
  assign take_new = want_new && pk_ready;
  assign take_continue = want_continue && pk_ready;

  assign take = is_drop || is_stray || is_absorb || take_new || take_continue;

  assign new_single = sel_beats == 7'd1;
  assign new_mismatch = in.cb != sel_count;
  assign cont_nth = open_left == 7'd1;

  // Drive the packer from the pad or from the input register
  always_comb begin
    pk_valid = pad_active || want_new || want_continue;
    pk_ctx = CTX_W'(in.ctx);
    pk_data = in.data;
    pk_first = in.first;
    pk_last = in.first ? new_single : cont_nth;
    pk_cb_bytes = sel_bytes;
    pk_offset = sel_offset;
    pk_tb_first = sel_tb_first;
    pk_tb_last = sel_tb_last;
    if (pad_active) begin
      pk_ctx = pad_ctx;
      pk_data = '0;
      pk_first = 1'b0;
      pk_last = pad_left == 7'd1;
      pk_cb_bytes = pad_bytes;
    end
  end

  // Queue the code block for the ring writer
  assign push_valid = take_new;
  assign push_ctx = CTX_W'(in.ctx);
  assign push_gen = sel_gen;
  assign push_write = sel_write;
  assign push_page = sel_reuse ? sel_kept_page : free_page;
  assign push_slot = sel_slot;
  assign push_cb_odd = sel_count[0];
  assign push_restart = sel_restart;
  assign push_from_zero = sel_from_zero;
  assign push_crc16 = sel_crc16;

  assign alloc_valid = take_new && sel_start_page;
  assign alloc_ctx = CTX_W'(in.ctx);
  assign alloc_cb = sel_count;
  assign alloc_slot = sel_slot;
  assign reuse_valid = take_new && sel_reuse;
  assign reuse_ctx = CTX_W'(in.ctx);

  // Feed the raw beats to the CRC24B check, or close a broken code block
  always_comb begin
    crc_valid = take_new || take_continue;
    crc_first = take_new;
    crc_skip = sel_cbs == 8'd1;
    crc_data = in.data;
    crc_lanes = in.first ? 16'hFFFF : lanes_of(open_bytes_left);
    crc_ctx = CTX_W'(in.ctx);
    crc_cb = sel_count;
    crc_page = push_page;
    crc_slot = sel_slot;
    crc_write = sel_write;
    crc_tb_last = sel_tb_last;
    if (in.first) begin
      crc_last = in.last || new_single;
      crc_fail = new_mismatch || (in.last != new_single);
    end else begin
      crc_last = in.last || cont_nth;
      crc_fail = in.last != cont_nth;
    end
    if (close_open && !absorb) begin
      crc_valid = 1'b1;
      crc_last = 1'b1;
      crc_fail = 1'b1;
    end
  end

  // Count dropped beats and protocol errors
  assign drop_beat = is_drop;

  always_comb begin
    protocol_errors = '0;
    if (is_stray || close_open) begin
      protocol_errors = 2'd1;
    end
    if (take_new) begin
      protocol_errors = 2'(new_mismatch) + 2'(in.last != new_single);
    end
    if (take_continue && in.last != cont_nth) begin
      protocol_errors = 2'd1;
    end
  end

  // Pad a code block that ends early, is cut by a new one or is aborted. The
  // packer and the ring writer then always see whole code blocks, so their
  // word count stays in step; the padded code block fails its check anyway.
  always_comb begin
    open_bytes = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (open_onehot[c]) begin
        open_bytes = rec_bytes[c];
      end
    end
  end

  always_comb begin
    pad_start = 1'b0;
    pad_start_left = '0;
    if ((cmd_on_open || close_open) && !absorb) begin
      pad_start = 1'b1;
      pad_start_left = open_left;
    end else if (take_new && in.last && !new_single) begin
      pad_start = 1'b1;
      pad_start_left = sel_beats - 7'd1;
    end else if (take_continue && in.last && !cont_nth) begin
      pad_start = 1'b1;
      pad_start_left = open_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_active <= 1'b0;
      pad_ctx <= '0;
      pad_left <= '0;
      pad_bytes <= '0;
    end else if (pad_start) begin
      pad_active <= 1'b1;
      pad_left <= pad_start_left;
      if (cmd_on_open || close_open) begin
        pad_ctx <= open_ctx;
        pad_bytes <= open_bytes;
      end else begin
        pad_ctx <= CTX_W'(in.ctx);
        pad_bytes <= sel_bytes;
      end
    end else if (pad_active && pk_ready) begin
      pad_left <= pad_left - 7'd1;
      if (pad_left == 7'd1) begin
        pad_active <= 1'b0;
      end
    end
  end

  // Track the open code block
  assign bytes_left_next = in.first ? 12'(sel_bytes) + 12'd3 - 12'd16 : open_bytes_left - 12'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_ctx <= '0;
      open_onehot <= '0;
      open_left <= '0;
      absorb <= 1'b0;
      open_bytes_left <= '0;
    end else begin
      if (take_new) begin
        open_ctx <= CTX_W'(in.ctx);
        open_onehot <= in.onehot;
        open_left <= sel_beats - 7'd1;
        open <= !in.last;
        absorb <= new_single && !in.last;
      end else if (take_continue) begin
        open_left <= open_left - 7'd1;
        if (in.last) begin
          open <= 1'b0;
        end else if (cont_nth) begin
          absorb <= 1'b1;
        end
      end else if (is_absorb && in.last) begin
        open <= 1'b0;
        absorb <= 1'b0;
      end else if (close_open || cmd_on_open) begin
        open <= 1'b0;
        absorb <= 1'b0;
      end
      if (take_new || take_continue) begin
        open_bytes_left <= bytes_left_next;
      end
    end
  end

  // Register the start of a code block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_ctx <= '0;
      start_write <= 1'b0;
      start_slot <= '0;
      start_page_number <= '0;
      start_offset <= '0;
      start_bytes <= '0;
      start_tb_last <= 1'b0;
    end else begin
      start_valid <= take_new;
      if (take_new) begin
        start_ctx <= CTX_W'(in.ctx);
        start_write <= sel_write;
        start_slot <= sel_slot;
        start_page_number <= push_page;
        start_offset <= sel_offset;
        start_bytes <= sel_bytes;
        start_tb_last <= sel_tb_last;
      end
    end
  end

  // Write the slot table entry: page, beats and the last byte's place
  assign start_span = 12'(start_offset) + 12'(start_bytes);
  assign start_end = start_span - 12'd1;

  assign entry_valid = start_valid && start_write;
  assign entry_slot = start_slot;

  always_comb begin
    entry_data[3:0] = start_page_number;
    entry_data[14:10] = start_end[4:0];
    if (start_tb_last) begin
      entry_data[9:4] = 6'(start_end[11:5]) + 6'd1;
    end else begin
      entry_data[9:4] = 6'(start_span[11:5]);
    end
  end

  // Advance the receive progress per context
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_progress
    logic           command_here;
    logic           start_here;
    logic           advance_here;
    logic [7:0]     rx_count_q;
    logic [S_W-1:0] rx_slot_q;
    logic [4:0]     offset_q;

    assign command_here = cmd_valid && cmd_ctx == CTX_W'(c) && cmd_kind != KIND_ABORT;
    assign start_here = take_new && in.onehot[c];
    assign advance_here = start_valid && start_ctx == CTX_W'(c);

    tbr_clock_gate u_gate (
      .clk       (clk),
      .enable    (command_here || start_here || advance_here || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (progress_clk[c])
    );

    always_ff @(posedge progress_clk[c]) begin
      if (!rst_n) begin
        rx_count_q <= '0;
        rx_slot_q <= '0;
        offset_q <= '0;
      end else if (command_here) begin
        rx_count_q <= '0;
        rx_slot_q <= '0;
        offset_q <= cmd_offset;
      end else begin
        if (start_here) begin
          rx_count_q <= sel_count + 8'd1;
          rx_slot_q <= (sel_rx_slot == S_W'(S - 1)) ? '0 : sel_rx_slot + S_W'(1);
        end
        if (advance_here) begin
          offset_q <= start_span[4:0];
        end
      end
    end

    assign rx_count[c] = rx_count_q;
    assign rx_slot[c] = rx_slot_q;
    assign cb_offset[c] = offset_q;

    // Look ahead at the context's next code block; a context that starts a
    // code block or takes a command is held off for one cycle, while this
    // lookahead catches up with its new progress
    assign touched[c] = start_here || (cmd_valid && cmd_ctx == CTX_W'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receive[c] <= 1'b0;
        held[c] <= 1'b0;
        start_ok[c] <= 1'b0;
        start_page[c] <= 1'b0;
        complete[c] <= 1'b0;
        write_next[c] <= 1'b0;
        reuse_next[c] <= 1'b0;
        restart_next[c] <= 1'b0;
        tb_first_next[c] <= 1'b0;
        tb_last_next[c] <= 1'b0;
        slot_next[c] <= '0;
      end else begin
        receive[c] <= ctx_receive[c] && !(cmd_valid && cmd_ctx == CTX_W'(c) && cmd_kind == KIND_ABORT);
        held[c] <= touched[c];
        start_ok[c] <= ctx_receive[c] && !touched[c] && rx_count[c] < rec_cbs[c]
                       && (!write_of(c) || reuse_of(c) || !slot_in_use[slot_base(c) + 6'(rx_slot[c])]);
        start_page[c] <= write_of(c) && !reuse_of(c);
        complete[c] <= !touched[c] && rx_count[c] >= rec_cbs[c];
        write_next[c] <= write_of(c);
        reuse_next[c] <= reuse_of(c);
        restart_next[c] <= rx_count[c] == ctx_resume[c];
        tb_first_next[c] <= rx_count[c] == 8'd0;
        tb_last_next[c] <= rx_count[c] == rec_cbs[c] - 8'd1;
        slot_next[c] <= slot_base(c) + 6'(rx_slot[c]);
      end
    end
  end

  function automatic logic write_of(input int c);
    return rx_count[c] >= ctx_resume[c] && !ctx_stop_write[c];
  endfunction

  function automatic logic reuse_of(input int c);
    return write_of(c) && kept_valid[c] && rx_count[c] == ctx_resume[c];
  endfunction

endmodule
