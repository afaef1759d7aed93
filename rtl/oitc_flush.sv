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
  logic [1:0]          op;
  logic                direction;
  logic [CHANNELS-1:0] marker_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      direction <= 1'b0;
      marker_written <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (barrier) begin
            op <= barrier_op;
            mode_byte <= barrier_mode;
            if (barrier_op == OP_NOP) begin
              state <= CONSUME;
            end else if (barrier_op == OP_MODE && barrier_mode[0] == direction) begin
              state <= MODE;
            end else begin
              state <= CLOSE;
            end
          end
        end
        CLOSE: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (all_free && (&channel_idle)) begin
            if (op == OP_CLEAR) begin
              state <= CLEAR;
            end else if (op == OP_FLUSH) begin
              state <= MARKER;
            end else begin
              state <= MODE;
            end
          end
        end
        CLEAR: begin
          state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (!clear_busy) begin
            state <= MARKER;
          end
        end
        MARKER: begin
          marker_written <= marker_written | marker_done;
          if (&(marker_written | marker_done)) begin
            marker_written <= '0;
            state <= CONSUME;
          end
        end
        MODE: begin
          direction <= mode_byte[0];
          state <= CONSUME;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign close_all = state == CLOSE;
  assign clear_start = state == CLEAR;
  assign marker_req = (state == MARKER) ? ~marker_written : '0;
  assign marker_clear = op == OP_CLEAR;
  assign mode_send = state == MODE;
  assign consume = state == CONSUME;

endmodule
