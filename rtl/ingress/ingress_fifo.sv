// Small queue in distributed RAM with the head readable without a pop.
module ingress_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int AW = $clog2(DEPTH);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];
  logic [AW:0] write_ptr, read_ptr;

  assign empty = write_ptr == read_ptr;
  assign full  = write_ptr == {~read_ptr[AW], read_ptr[AW-1:0]};
  assign head  = memory[read_ptr[AW-1:0]];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && !full) write_ptr <= write_ptr + 1'b1;
      if (pop && !empty) read_ptr  <= read_ptr + 1'b1;
    end

  always_ff @(posedge clk)
    if (push && !full) memory[write_ptr[AW-1:0]] <= push_data;

endmodule
