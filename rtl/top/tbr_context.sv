// Context control
module tbr_context
  import tbr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                vd_valid,
  input  logic [3:0][3:0]           vd_ctx,
  input  logic [3:0][3:0]           vd_gen,
  input  logic [3:0]                vd_pass,
  input  logic [3:0]                vd_cbfail,
  input  logic [3:0][7:0]           vd_resume,
  input  logic [3:0][7:0]           vd_slot,
  input  logic [3:0][31:0]          vd_addr,
  output logic [3:0]                acc_valid,
  output logic [3:0][59:0]          acc_desc,
  input  logic                      pushed_valid,
  input  logic [1:0]                pushed_slice,
  input  logic [3:0]                pushed_ctx,
  input  logic                      cmd_valid,
  input  logic [1:0]                cmd_kind,
  input  logic [1:0]                cmd_slice,
  input  logic [3:0]                cmd_ctx,
  input  logic                      geom_ok,
  input  logic                      queue_full,
  input  logic [7:0]                queue_tail,
  output logic                      cmd_pending,
  output logic                      res_accepted,
  output logic [2:0]                res_reason,
  output logic [3:0]                res_gen,
  output logic [7:0]                res_qidx,
  input  logic                      comp_valid,
  input  logic [1:0]                comp_slice,
  input  logic [3:0]                comp_ctx,
  input  logic                      comp_err,
  input  logic                      comp_last,
  output logic                      done_valid,
  output logic [7:0]                done_qidx,
  output logic [3:0]                done_gen,
  output logic                      done_aborted,
  output logic                      done_werr,
  input  logic                      done_take,
  output logic [4*NUM_CONTEXTS-1:0] busy
);

  localparam int NC = NUM_CONTEXTS;
  localparam int K = 4 * NC;
  localparam int KW = $clog2(K);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_ACTIVE = 3'd1;
  localparam logic [2:0] ST_FAILED = 3'd2;
  localparam logic [2:0] ST_PASSED = 3'd3;
  localparam logic [2:0] ST_ABORTING = 3'd4;

  localparam logic [1:0] KIND_ARM = 2'd1;
  localparam logic [1:0] KIND_RETX = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  logic [K-1:0][2:0] state;
  logic [K-1:0][3:0] gen;
  logic [K-1:0][7:0] qidx;
  logic [K-1:0]      werr;
  logic [K-1:0]      pend;
  logic [K-1:0]      pend_aborted;
  logic [K-1:0]      pend_werr;
  logic [K-1:0]      queued;

  logic [K-1:0][2:0] state_next;
  logic [K-1:0][3:0] gen_next;
  logic [K-1:0][7:0] qidx_next;
  logic [K-1:0]      werr_next;
  logic [K-1:0]      pend_next;
  logic [K-1:0]      pend_aborted_next;
  logic [K-1:0]      pend_werr_next;
  logic [K-1:0]      queued_next;
  logic [K-1:0]      update;

  logic [3:0]        vd_valid_q;
  logic [3:0][3:0]   vd_ctx_q;
  logic [3:0][3:0]   vd_gen_q;
  logic [3:0]        vd_pass_q;
  logic [3:0]        vd_cbfail_q;
  logic [3:0][7:0]   vd_resume_q;
  logic [3:0][7:0]   vd_slot_q;
  logic [3:0][31:0]  vd_addr_q;
  logic [K-1:0]      hit;

  logic              cmd_ctx_ok;
  logic [KW-1:0]     cmd_k;
  logic [2:0]        cmd_state;
  logic              cmd_accept;
  logic [2:0]        cmd_reason;
  logic [KW-1:0]     comp_k;
  logic [KW-1:0]     pushed_k;
  logic              comp_ctx_ok;
  logic [KW-1:0]     done_k;
  logic              pick_valid;
  logic [KW-1:0]     pick_k;

  // Register the verdict ports near the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid_q <= '0;
    end else begin
      vd_valid_q <= vd_valid;
    end
  end

  always_ff @(posedge clk) begin
    vd_ctx_q <= vd_ctx;
    vd_gen_q <= vd_gen;
    vd_pass_q <= vd_pass;
    vd_cbfail_q <= vd_cbfail;
    vd_resume_q <= vd_resume;
    vd_slot_q <= vd_slot;
    vd_addr_q <= vd_addr;
  end

  // Evaluate the command against its context
  assign cmd_ctx_ok = (cmd_ctx < 4'(NC));
  assign cmd_k = KW'(cmd_slice) * KW'(NC) + KW'(cmd_ctx);
  assign cmd_state = cmd_ctx_ok ? state[cmd_k] : ST_IDLE;
  // Hold a command while its context's done record waits for the queue
  // The register block samples this a cycle before the command arrives, so a completion in that
  // cycle counts too. Otherwise an arm could take the context while its record still waits and
  // overwrite the queue index that the record carries.
  assign cmd_pending = cmd_ctx_ok && (pend[cmd_k] || (comp_valid && comp_last && comp_ctx_ok && (comp_k == cmd_k)));

  // A context whose verdict descriptor still waits for a credit takes no arm,
  // so that each context has at most one verdict in the verdict FIFO
  always_comb begin
    cmd_reason = 3'd0;
    if (!cmd_ctx_ok) begin
      cmd_reason = 3'd5;
    end else begin
      case (cmd_kind)
        KIND_RETX: begin
          if (cmd_state != ST_FAILED) begin
            cmd_reason = 3'd2;
          end else if (queued[cmd_k]) begin
            cmd_reason = 3'd1;
          end
        end
        KIND_ABORT: begin
          if (cmd_state == ST_IDLE) begin
            cmd_reason = 3'd5;
          end else if ((cmd_state != ST_ACTIVE) && (cmd_state != ST_FAILED)) begin
            cmd_reason = 3'd1;
          end
        end
        default: begin
          if ((cmd_state != ST_IDLE) || queued[cmd_k]) begin
            cmd_reason = 3'd1;
          end else if (queue_full) begin
            cmd_reason = 3'd3;
          end else if (!geom_ok) begin
            cmd_reason = 3'd4;
          end
        end
      endcase
    end
  end

  assign cmd_accept = cmd_valid && (cmd_reason == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_accepted <= 1'b0;
      res_reason <= '0;
      res_gen <= '0;
      res_qidx <= '0;
    end else if (cmd_valid) begin
      res_accepted <= cmd_accept;
      res_reason <= cmd_reason;
      res_gen <= '0;
      res_qidx <= '0;
      if (cmd_accept) begin
        if (cmd_kind == KIND_ABORT) begin
          res_gen <= gen[cmd_k];
        end else begin
          res_gen <= gen[cmd_k] + 4'd1;
        end
        if (cmd_kind == KIND_ARM) begin
          res_qidx <= queue_tail;
        end else if (cmd_kind == KIND_RETX) begin
          res_qidx <= qidx[cmd_k];
        end
      end
    end
  end

  // Match verdicts with the generation of an active context
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < NC; c++) begin
        hit[s*NC+c] = vd_valid_q[s] && (vd_ctx_q[s] == 4'(c)) && (state[s*NC+c] == ST_ACTIVE) && (gen[s*NC+c] == vd_gen_q[s]);
        if (cmd_accept && (cmd_kind == KIND_ABORT) && (cmd_k == KW'(s*NC+c))) begin
          hit[s*NC+c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        acc_valid[s] <= |hit[s*NC +: NC];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      acc_desc[s] <= {2'(s), vd_ctx_q[s], vd_gen_q[s], vd_slot_q[s], vd_resume_q[s], vd_pass_q[s], vd_cbfail_q[s], vd_addr_q[s]};
    end
  end

  // Next state of every context
  assign comp_ctx_ok = (comp_ctx < 4'(NC));
  assign comp_k = KW'(comp_slice) * KW'(NC) + KW'(comp_ctx);
  assign pushed_k = KW'(pushed_slice) * KW'(NC) + KW'(pushed_ctx);

  always_comb begin
    for (int k = 0; k < K; k++) begin
      state_next[k] = state[k];
      gen_next[k] = gen[k];
      qidx_next[k] = qidx[k];
      werr_next[k] = werr[k];
      pend_next[k] = pend[k];
      pend_aborted_next[k] = pend_aborted[k];
      pend_werr_next[k] = pend_werr[k];
      queued_next[k] = queued[k];

      if (hit[k]) begin
        state_next[k] = vd_pass_q[k/NC] ? ST_PASSED : ST_FAILED;
        queued_next[k] = 1'b1;
      end

      if (pushed_valid && (pushed_k == KW'(k))) begin
        queued_next[k] = 1'b0;
      end

      if (cmd_accept && (cmd_k == KW'(k))) begin
        case (cmd_kind)
          KIND_ABORT: begin
            state_next[k] = ST_ABORTING;
          end
          KIND_RETX: begin
            state_next[k] = ST_ACTIVE;
            gen_next[k] = gen[k] + 4'd1;
          end
          default: begin
            state_next[k] = ST_ACTIVE;
            gen_next[k] = gen[k] + 4'd1;
            qidx_next[k] = queue_tail;
            werr_next[k] = 1'b0;
          end
        endcase
      end

      if (comp_valid && comp_ctx_ok && (comp_k == KW'(k))) begin
        if (comp_err) begin
          werr_next[k] = 1'b1;
        end
        if (comp_last && ((state[k] == ST_PASSED) || (state[k] == ST_ABORTING))) begin
          state_next[k] = ST_IDLE;
          pend_next[k] = 1'b1;
          pend_aborted_next[k] = (state[k] == ST_ABORTING);
          pend_werr_next[k] = werr[k] || comp_err;
        end
      end

      if (done_take && (done_k == KW'(k))) begin
        pend_next[k] = 1'b0;
      end

      update[k] = hit[k] || (cmd_accept && (cmd_k == KW'(k))) || (comp_valid && comp_ctx_ok && (comp_k == KW'(k))) || (done_take && (done_k == KW'(k)))
                  || (pushed_valid && (pushed_k == KW'(k)));
    end
  end

  // Context bank, one clock gate per context
  for (genvar k = 0; k < K; k++) begin : g_bank
    logic bank_clk;

    tbr_clock_gate u_gate (
      .clk       (clk),
      .enable    (update[k] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [2:0] state_q;
    logic [3:0] gen_q;
    logic [7:0] qidx_q;
    logic       werr_q;
    logic       pend_q;
    logic       pend_aborted_q;
    logic       pend_werr_q;
    logic       queued_q;

    // The generation starts at 15 so that the first arm gets 0
    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        state_q <= ST_IDLE;
        gen_q <= 4'hF;
        qidx_q <= '0;
        werr_q <= 1'b0;
        pend_q <= 1'b0;
        pend_aborted_q <= 1'b0;
        pend_werr_q <= 1'b0;
        queued_q <= 1'b0;
      end else begin
        state_q <= state_next[k];
        gen_q <= gen_next[k];
        qidx_q <= qidx_next[k];
        werr_q <= werr_next[k];
        pend_q <= pend_next[k];
        pend_aborted_q <= pend_aborted_next[k];
        pend_werr_q <= pend_werr_next[k];
        queued_q <= queued_next[k];
      end
    end

    assign state[k] = state_q;
    assign gen[k] = gen_q;
    assign qidx[k] = qidx_q;
    assign werr[k] = werr_q;
    assign pend[k] = pend_q;
    assign pend_aborted[k] = pend_aborted_q;
    assign pend_werr[k] = pend_werr_q;
    assign queued[k] = queued_q;

    assign busy[k] = (state[k] != ST_IDLE) || queued[k];
  end

  // Pick a finished context for its queue update
  always_comb begin
    pick_valid = 1'b0;
    pick_k = '0;
    for (int k = K - 1; k >= 0; k--) begin
      if (pend[k]) begin
        pick_valid = 1'b1;
        pick_k = KW'(k);
      end
    end
  end

  // The pick is registered, and the queue engine takes at most one every three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_k <= '0;
      done_qidx <= '0;
      done_gen <= '0;
      done_aborted <= 1'b0;
      done_werr <= 1'b0;
    end else begin
      done_valid <= pick_valid && !(done_take && (done_k == pick_k));
      done_k <= pick_k;
      done_qidx <= qidx[pick_k];
      done_gen <= gen[pick_k];
      done_aborted <= pend_aborted[pick_k];
      done_werr <= pend_werr[pick_k];
    end
  end

endmodule
