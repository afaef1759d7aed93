module oitc_credit_receiver
  import oitc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              drain_valid,
  input  logic              drain_last,
  input  logic [NODE_W-1:0] drain_data,
  output logic              drain_credit,
  output logic              head_valid,
  output logic              head_last,
  output logic [NODE_W-1:0] head_data,
  input  logic              pop,
  output logic              empty
);

  localparam int POINTER_W = 3;

  logic                              capture_valid;
  logic                              capture_last;
  logic [NODE_W-1:0]                 capture_data;
  logic [CREDITS-1:0][NODE_W:0]      entry;
  logic [POINTER_W:0]                write_pointer;
  logic [POINTER_W:0]                read_pointer;
  logic [CREDITS-1:0]                read_select;

  // pin capture and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      drain_credit <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      capture_valid <= drain_valid;
      drain_credit <= pop;
      write_pointer <= write_pointer + (POINTER_W + 1)'(capture_valid);
      read_pointer <= read_pointer + (POINTER_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    capture_last <= drain_last;
    capture_data <= drain_data;
  end

  // The slice never has more than CREDITS words outstanding, so an entry is never overwritten unread.
  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    oitc_gated_register #(
      .WIDTH (NODE_W + 1)
    ) u_entry (
      .clk     (clk),
      .enable  (capture_valid & (write_pointer[POINTER_W-1:0] == POINTER_W'(e))),
      .scan_en (scan_en),
      .d       ({capture_last, capture_data}),
      .q       (entry[e])
    );
  end

  assign head_valid = write_pointer != read_pointer;
  // one-hot read select, to keep the head mux shallow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= CREDITS'(1);
    end else if (pop) begin
      read_select <= {read_select[CREDITS-2:0], read_select[CREDITS-1]};
    end
  end

  always_comb begin
    {head_last, head_data} = '0;
    for (int e = 0; e < CREDITS; e++) begin
      {head_last, head_data} = {head_last, head_data} | ({(NODE_W + 1){read_select[e]}} & entry[e]);
    end
  end
  assign empty = ~capture_valid & ~head_valid;

endmodule
