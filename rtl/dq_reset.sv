module dq_reset (
  input  logic core_clk,
  input  logic ent_clk,
  input  logic core_rst_n,
  input  logic ent_rst_n,

  output logic core_rst,
  output logic ent_rst,

  output logic core_run,
  output logic core_fifo_hold,
  output logic core_fifo_clear,
  output logic ent_fifo_hold,
  output logic ent_fifo_clear
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CLEAR,
    RELEASE,
    SETTLE
  } handshake_t;

  handshake_t state;

  logic fifo_request;
  logic fifo_request_ent;
  logic fifo_clear;
  logic fifo_clear_ent;
  logic ent_request;
  logic ent_request_core;
  logic ent_ack;
  logic ent_ack_core;

  // reset synchronizers
  dq_sync #(.STAGES(3), .RESET_VALUE(1'b1)) u_core_rst_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (~core_rst_n),
    .q    (core_rst)
  );

  dq_sync #(.STAGES(3), .RESET_VALUE(1'b1)) u_ent_rst_sync (
    .clk  (ent_clk),
    .reset(1'b0),
    .d    (~ent_rst_n),
    .q    (ent_rst)
  );

  // handshake crossings
  dq_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_request_sync (
    .clk  (ent_clk),
    .reset(ent_rst),
    .d    (fifo_request),
    .q    (fifo_request_ent)
  );

  dq_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_clear_sync (
    .clk  (ent_clk),
    .reset(ent_rst),
    .d    (fifo_clear),
    .q    (fifo_clear_ent)
  );

  dq_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_ent_request_sync (
    .clk  (core_clk),
    .reset(core_rst),
    .d    (ent_request),
    .q    (ent_request_core)
  );

  dq_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk  (core_clk),
    .reset(core_rst),
    .d    (ent_ack),
    .q    (ent_ack_core)
  );

  // core side sequencer
  // The core side always runs the handshake, also for an entropy reset, so that
  // each pointer is cleared only while the other side is known to be frozen.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= REQUEST;
    end else begin
      case (state)
        IDLE: begin
          if (ent_request_core) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ent_ack_core) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= RELEASE;
        end
        RELEASE: begin
          if (!ent_ack_core) begin
            state <= SETTLE;
          end
        end
        default: begin
          // one more cycle, because ent_request and ent_ack cross on separate
          // synchronizers and an entropy reset moves both on the same edge
          if (ent_request_core) begin
            state <= REQUEST;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the request is registered, because a decode of the state can glitch on
  // the step from REQUEST to CLEAR and the entropy side samples it at any time
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_request <= 1'b1;
    end else begin
      fifo_request <= (state == REQUEST) || (state == CLEAR);
    end
  end

  // A handshake after a core reset empties the FIFO. One that an entropy reset
  // alone starts keeps the FIFO's entries and does not stop the core side. The
  // clear flag is set in the core reset and falls only when the sequencer is
  // back in IDLE, after the request and the acknowledge have fallen, so on the
  // entropy side it is steady over the whole time that the request is high
  // but its first cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_clear <= 1'b1;
    end else if (state == SETTLE && !ent_request_core) begin
      fifo_clear <= 1'b0;
    end
  end

  assign core_fifo_hold = core_rst || (fifo_clear && state != IDLE);
  assign core_fifo_clear = fifo_clear && (state == CLEAR);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_run <= 1'b0;
    end else if (state == IDLE) begin
      core_run <= 1'b1;
    end
  end

  // entropy side
  always_ff @(posedge ent_clk) begin
    if (ent_rst) begin
      ent_request <= 1'b1;
    end else if (fifo_request_ent) begin
      ent_request <= 1'b0;
    end
  end

  always_ff @(posedge ent_clk) begin
    if (ent_rst) begin
      ent_ack <= 1'b0;
    end else begin
      ent_ack <= fifo_request_ent;
    end
  end

  assign ent_fifo_hold = ent_rst || ent_request || fifo_request_ent;
  assign ent_fifo_clear = fifo_request_ent && fifo_clear_ent;

endmodule
