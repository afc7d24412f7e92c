// Scheduler queue
module tbr_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_retx,
  input  logic [7:0]  op_idx,
  input  logic [1:0]  op_slice,
  input  logic [3:0]  op_ctx,
  input  logic [3:0]  op_gen,
  input  logic [7:0]  op_slot,
  input  logic [31:0] op_addr,
  output logic        op_done,
  input  logic        done_valid,
  input  logic [7:0]  done_qidx,
  input  logic [3:0]  done_gen,
  input  logic        done_aborted,
  input  logic        done_werr,
  output logic        done_take,
  output logic [7:0]  tail,
  output logic [8:0]  count,
  output logic        full,
  output logic        ddesc_valid,
  output logic [63:0] ddesc_data,
  input  logic        ddesc_take
);

  // Entry fields
  localparam int F_ADDR = 0;
  localparam int F_SLOT = 32;
  localparam int F_GEN = 40;
  localparam int F_CTX = 44;
  localparam int F_SLICE = 48;
  localparam int F_DONE = 50;
  localparam int F_ABORTED = 51;
  localparam int F_WERR = 52;

  typedef enum logic [1:0] {
    Q_IDLE,
    Q_WAIT,
    Q_APPLY
  } state_t;

  typedef enum logic [1:0] {
    OP_RETX,
    OP_COMPLETE,
    OP_HEAD
  } kind_t;

  state_t      state;
  kind_t       kind;
  logic        op_pending;
  logic        head_dirty;
  logic [7:0]  head;
  logic [7:0]  idx;
  logic [3:0]  mod_gen;
  logic        mod_aborted;
  logic        mod_werr;
  logic [63:0] entry;
  logic [63:0] new_entry;
  logic [63:0] done_entry;
  logic [63:0] retx_entry;
  logic        write_new;
  logic        read_retx;
  logic        read_done;
  logic        read_head;

  logic [1:0]  ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;

  assign full = count[8];
  assign done_take = read_done;

  // Choose the next operation
  assign write_new = (state == Q_IDLE) && op_pending && !op_retx;
  assign read_retx = (state == Q_IDLE) && op_pending && op_retx;
  assign read_done = (state == Q_IDLE) && !op_pending && done_valid;
  assign read_head = (state == Q_IDLE) && !op_pending && !done_valid && head_dirty && !ddesc_valid && (count != 9'd0);

  // Entries as written
  always_comb begin
    new_entry = '0;
    new_entry[F_ADDR +: 32] = op_addr;
    new_entry[F_SLOT +: 8] = op_slot;
    new_entry[F_GEN +: 4] = op_gen;
    new_entry[F_CTX +: 4] = op_ctx;
    new_entry[F_SLICE +: 2] = op_slice;

    retx_entry = entry;
    retx_entry[F_GEN +: 4] = mod_gen;

    done_entry = entry;
    done_entry[F_GEN +: 4] = mod_gen;
    done_entry[F_DONE] = 1'b1;
    done_entry[F_ABORTED] = mod_aborted;
    done_entry[F_WERR] = mod_werr;
  end

  // SRAM port
  always_comb begin
    ram_ce = 2'b00;
    ram_we = 1'b0;
    ram_addr = idx[7:1];
    ram_wdata = new_entry;
    if (write_new) begin
      ram_ce[op_idx[0]] = 1'b1;
      ram_we = 1'b1;
      ram_addr = op_idx[7:1];
    end else if (read_retx) begin
      ram_ce[op_idx[0]] = 1'b1;
      ram_addr = op_idx[7:1];
    end else if (read_done) begin
      ram_ce[done_qidx[0]] = 1'b1;
      ram_addr = done_qidx[7:1];
    end else if (read_head) begin
      ram_ce[head[0]] = 1'b1;
      ram_addr = head[7:1];
    end else if ((state == Q_APPLY) && (kind != OP_HEAD)) begin
      ram_ce[idx[0]] = 1'b1;
      ram_we = 1'b1;
      ram_wdata = (kind == OP_RETX) ? retx_entry : done_entry;
    end
  end

  tbr_sram_128x64 u_queue_even (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata_even)
  );

  tbr_sram_128x64 u_queue_odd (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata_odd)
  );

  // Register the read entry
  always_ff @(posedge clk) begin
    if (state == Q_WAIT) begin
      entry <= idx[0] ? rdata_odd : rdata_even;
    end
  end

  // Count the entries in use
  // The head's entry stays counted until its data descriptor is taken, so that the tail cannot
  // reuse its index while the descriptor that carries it still waits for a credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write_new && !ddesc_take) begin
      count <= count + 9'd1;
    end else if (ddesc_take && !write_new) begin
      count <= count - 9'd1;
    end
  end

  // Engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Q_IDLE;
      kind <= OP_HEAD;
      op_pending <= 1'b0;
      op_done <= 1'b0;
      head_dirty <= 1'b0;
      head <= '0;
      tail <= '0;
      idx <= '0;
      mod_gen <= '0;
      mod_aborted <= 1'b0;
      mod_werr <= 1'b0;
      ddesc_valid <= 1'b0;
      ddesc_data <= '0;
    end else begin
      op_done <= 1'b0;
      if (op_valid) begin
        op_pending <= 1'b1;
      end
      if (ddesc_take) begin
        ddesc_valid <= 1'b0;
      end

      case (state)
        Q_IDLE: begin
          if (write_new) begin
            tail <= tail + 8'd1;
            op_pending <= 1'b0;
            op_done <= 1'b1;
          end else if (read_retx) begin
            kind <= OP_RETX;
            idx <= op_idx;
            mod_gen <= op_gen;
            state <= Q_WAIT;
          end else if (read_done) begin
            kind <= OP_COMPLETE;
            idx <= done_qidx;
            mod_gen <= done_gen;
            mod_aborted <= done_aborted;
            mod_werr <= done_werr;
            state <= Q_WAIT;
          end else if (read_head) begin
            kind <= OP_HEAD;
            idx <= head;
            state <= Q_WAIT;
          end else if (count == 9'd0) begin
            head_dirty <= 1'b0;
          end
        end

        Q_WAIT: begin
          state <= Q_APPLY;
        end

        default: begin
          state <= Q_IDLE;
          case (kind)
            OP_RETX: begin
              op_pending <= 1'b0;
              op_done <= 1'b1;
            end
            OP_COMPLETE: begin
              head_dirty <= 1'b1;
            end
            default: begin
              if (entry[F_DONE]) begin
                ddesc_valid <= 1'b1;
                ddesc_data <= {2'b10, entry[F_SLICE +: 2], entry[F_CTX +: 4], entry[F_GEN +: 4], entry[F_SLOT +: 8], head, entry[F_ABORTED], entry[F_WERR], 2'b00, entry[F_ADDR +: 32]};
                head <= head + 8'd1;
              end else begin
                head_dirty <= 1'b0;
              end
            end
          endcase
        end
      endcase
    end
  end

endmodule
