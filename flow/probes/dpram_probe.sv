// Distributed RAM read at an input address, so its only clocked path starts at the write clock.
module dpram_probe (
  input  logic       clk,
  input  logic       write,
  input  logic [3:0] write_addr,
  input  logic [3:0] write_data,
  input  logic [3:0] read_addr,
  output logic [3:0] read_data,
  output logic [3:0] count
);

  logic [3:0] memory [16];

  always_ff @(posedge clk) begin
    if (write) memory[write_addr] <= write_data;
    read_data <= memory[read_addr] + memory[~read_addr];
    count     <= count + 4'd1;
  end

endmodule
