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
  logic [AW-1:0] write_ptr, read_ptr;
  logic [AW:0]   count;
  logic          push_ok, pop_ok;

  assign head    = memory[read_ptr];
  assign push_ok = push && !full;
  assign pop_ok  = pop && !empty;

  // Both flags are registered from the count, so users see them straight from flops.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
    end else begin
      if (push_ok) write_ptr <= write_ptr + 1'b1;
      if (pop_ok)  read_ptr  <= read_ptr + 1'b1;
      if (push_ok != pop_ok) begin
        count <= push_ok ? count + 1'b1 : count - 1'b1;
        empty <= pop_ok && count == (AW+1)'(1);
        full  <= push_ok && count == (AW+1)'(DEPTH - 1);
      end
    end

  always_ff @(posedge clk)
    if (push_ok) memory[write_ptr] <= push_data;

endmodule
