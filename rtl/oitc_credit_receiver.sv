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

  logic [CREDITS-1:0][NODE_W:0] entry;
  logic [POINTER_W:0]           write_pointer;
  logic [POINTER_W:0]           read_pointer;
  logic [CREDITS-1:0]           write_select;
  logic [CREDITS-1:0]           read_select;

  // pointers and credit return, with one-hot copies for the entry gates and the head mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_credit <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      write_select <= CREDITS'(1);
      read_select <= CREDITS'(1);
    end else begin
      drain_credit <= pop;
      if (drain_valid) begin
        write_pointer <= write_pointer + (POINTER_W + 1)'(1);
        write_select <= {write_select[CREDITS-2:0], write_select[CREDITS-1]};
      end
      if (pop) begin
        read_pointer <= read_pointer + (POINTER_W + 1)'(1);
        read_select <= {read_select[CREDITS-2:0], read_select[CREDITS-1]};
      end
    end
  end

  // Words are written straight from the slice's output register into the entries. The slice never
  // has more than CREDITS words outstanding, so an entry is never overwritten unread.
  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    oitc_gated_register #(
      .WIDTH (NODE_W + 1)
    ) u_entry (
      .clk     (clk),
      .enable  (drain_valid & write_select[e]),
      .scan_en (scan_en),
      .d       ({drain_last, drain_data}),
      .q       (entry[e])
    );
  end

  always_comb begin
    {head_last, head_data} = '0;
    for (int e = 0; e < CREDITS; e++) begin
      {head_last, head_data} = {head_last, head_data} | ({(NODE_W + 1){read_select[e]}} & entry[e]);
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign empty = ~head_valid;

endmodule
