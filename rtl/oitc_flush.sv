module oitc_flush
  import oitc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                barrier,
  input  logic [1:0]          barrier_op,
  input  logic [7:0]          barrier_mode,
  input  logic                all_free,
  input  logic [CHANNELS-1:0] channel_idle,
  input  logic                clear_busy,
  input  logic [CHANNELS-1:0] marker_done,
  output logic                close_all,
  output logic                clear_start,
  output logic [CHANNELS-1:0] marker_req,
  output logic                marker_clear,
  output logic                mode_send,
  output logic [7:0]          mode_byte,
  output logic                consume
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    DRAIN,
    CLEAR,
    CLEAR_WAIT,
    MARKER,
    MODE,
    CONSUME
  } state_t;

  state_t              state;
  state_t              state_next;
  logic [1:0]          op;
  logic                direction;
  logic [CHANNELS-1:0] marker_written;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (barrier) begin
          if (barrier_op == OP_NOP) begin
            state_next = CONSUME;
          end else if (barrier_op == OP_MODE && barrier_mode[0] == direction) begin
            state_next = MODE;
          end else begin
            state_next = CLOSE;
          end
        end
      end
      CLOSE: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        if (all_free && (&channel_idle)) begin
          if (op == OP_CLEAR) begin
            state_next = CLEAR;
          end else if (op == OP_FLUSH) begin
            state_next = MARKER;
          end else begin
            state_next = MODE;
          end
        end
      end
      CLEAR: begin
        state_next = CLEAR_WAIT;
      end
      CLEAR_WAIT: begin
        if (!clear_busy) begin
          state_next = MARKER;
        end
      end
      MARKER: begin
        if (&(marker_written | marker_done)) begin
          state_next = CONSUME;
        end
      end
      MODE: begin
        state_next = CONSUME;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // state and registered commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      direction <= 1'b0;
      marker_written <= '0;
      close_all <= 1'b0;
      clear_start <= 1'b0;
      mode_send <= 1'b0;
      consume <= 1'b0;
      marker_req <= '0;
    end else begin
      state <= state_next;
      close_all <= state_next == CLOSE;
      clear_start <= state_next == CLEAR;
      mode_send <= state_next == MODE;
      consume <= state_next == CONSUME;
      if (state == MARKER && state_next == MARKER) begin
        marker_written <= marker_written | marker_done;
      end else begin
        marker_written <= '0;
      end
      if (state_next != MARKER) begin
        marker_req <= '0;
      end else if (state == MARKER) begin
        marker_req <= ~(marker_written | marker_done);
      end else begin
        marker_req <= '1;
      end
      if (state == MODE) begin
        direction <= mode_byte[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && barrier) begin
      op <= barrier_op;
      mode_byte <= barrier_mode;
    end
  end

  assign marker_clear = op == OP_CLEAR;

endmodule
