// Gray-pointer crossing FIFO whose two sides restart together after a reset of either side.
module cdc_fifo #(
  parameter int WIDTH      = 72,
  parameter int ADDR_WIDTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_running,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_running
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // RESTART HANDSHAKE
  // The write side leads. It raises wr_up only with its pointer at zero and after
  // seeing rd_up low, and the read side raises rd_up only after seeing wr_up low
  // and then high again. Either side dropping makes the other drop and zero its
  // pointer, so a pointer that survived a reset is never compared with a fresh one.
  // A read side reset while wr_up waits would leave both sides waiting, so the
  // write side drops wr_up for LOW_CYCLES after RETRY_CYCLES without a start.
  localparam logic [7:0] LOW_CYCLES   = 8'd16;
  localparam logic [7:0] RETRY_CYCLES = 8'd255;

  logic wr_up, wr_started, rd_up, rd_seen_low;
  logic rd_up_at_wr, wr_up_at_rd;
  logic [7:0] wr_wait;

  logic [ADDR_WIDTH-1:0] wr_bin;
  logic [ADDR_WIDTH:0]   wr_gray, rd_bin, rd_gray;
  logic [ADDR_WIDTH:0] rd_gray_at_wr, wr_gray_at_rd;

  sync_bits #(.WIDTH(1)) sync_rd_up (.clk(wr_clk), .rst_n(wr_rst_n), .in(rd_up), .out(rd_up_at_wr));
  // Resets high so that only a low really sampled from the write side counts as seen
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_wr_up (.clk(rd_clk), .rst_n(rd_rst_n), .in(wr_up), .out(wr_up_at_rd));
  sync_bits #(.WIDTH(ADDR_WIDTH+1)) sync_rd_ptr (.clk(wr_clk), .rst_n(wr_rst_n), .in(rd_gray), .out(rd_gray_at_wr));
  sync_bits #(.WIDTH(ADDR_WIDTH+1)) sync_wr_ptr (.clk(rd_clk), .rst_n(rd_rst_n), .in(wr_gray), .out(wr_gray_at_rd));

  // WRITE SIDE
  // Ready is registered from the next pointer and the current synchronized read
  // pointer, so the write enable starts at a flip-flop. The read pointer only
  // moves towards empty, so the older copy is the safe one.
  // The pointer one ahead is kept in registers, so the push only selects
  // between two room flags computed from registers.
  logic                wr_push, wr_ready_next, room_now, room_ahead;
  logic [ADDR_WIDTH:0] wr_bin_ahead, wr_gray_ahead, wr_full_gray;

  assign wr_running    = wr_up && wr_started;
  assign wr_push       = wr_valid && wr_ready;
  assign wr_full_gray  = {~rd_gray_at_wr[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_at_wr[ADDR_WIDTH-2:0]};
  assign room_now      = wr_gray != wr_full_gray;
  assign room_ahead    = wr_gray_ahead != wr_full_gray;
  assign wr_ready_next = (wr_started ? 1'b1 : wr_up && rd_up_at_wr && rd_gray_at_wr == '0)
                      && (wr_push ? room_ahead : room_now);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)                        wr_ready <= 1'b0;
    else if (wr_started && !rd_up_at_wr) wr_ready <= 1'b0;
    else                                  wr_ready <= wr_ready_next;

  // POINTER HOLD
  // The write pointer has no reset and is zeroed only at the middle of the low
  // wait. A write side reset then drops wr_up while wr_gray is still steady, so
  // the read side never sees wr_up high beside a pointer that is part old and
  // part zero, which a metastable first stage can otherwise show for one read
  // cycle. The pointer is zero for half the low wait before wr_up rises. The
  // wait counts write clock edges only, so a write clock that stops in reset
  // leaves the pointer held until it returns.
  localparam logic [7:0] ZERO_WAIT = LOW_CYCLES / 2;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_up      <= 1'b0;
      wr_started <= 1'b0;
      wr_wait    <= '0;
    end else if (wr_started && !rd_up_at_wr) begin
      wr_up      <= 1'b0;
      wr_started <= 1'b0;
      wr_wait    <= '0;
    end else if (!wr_up) begin
      if (wr_wait < LOW_CYCLES) wr_wait <= wr_wait + 1'b1;
      else if (!rd_up_at_wr) begin
        wr_up   <= 1'b1;
        wr_wait <= '0;
      end
    end else if (!wr_started) begin
      wr_started <= rd_up_at_wr && rd_gray_at_wr == '0;
      wr_wait    <= wr_wait + 1'b1;
      if (!rd_up_at_wr && wr_wait == RETRY_CYCLES) begin
        wr_up   <= 1'b0;
        wr_wait <= '0;
      end
    end

  always_ff @(posedge wr_clk)
    if (!wr_up && wr_wait == ZERO_WAIT) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_bin_ahead  <= (ADDR_WIDTH+1)'(1);
      wr_gray_ahead <= (ADDR_WIDTH+1)'(1);
    end else if (wr_push) begin
      wr_bin        <= wr_bin_ahead[ADDR_WIDTH-1:0];
      wr_gray       <= wr_gray_ahead;
      wr_bin_ahead  <= wr_bin_ahead + 1'b1;
      wr_gray_ahead <= to_gray(wr_bin_ahead + 1'b1);
    end

  always_ff @(posedge wr_clk)
    if (wr_push) memory[wr_bin] <= wr_data;

  // READ SIDE
  logic rd_empty, rd_pop;

  assign rd_running = rd_up && wr_up_at_rd;
  assign rd_empty   = rd_gray == wr_gray_at_rd;
  assign rd_valid   = rd_running && !rd_empty;
  assign rd_pop     = rd_valid && rd_ready;
  assign rd_data    = memory[rd_bin[ADDR_WIDTH-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_up       <= 1'b0;
      rd_seen_low <= 1'b0;
      rd_bin      <= '0;
      rd_gray     <= '0;
    end else if (rd_up && !wr_up_at_rd) begin
      rd_up       <= 1'b0;
      rd_seen_low <= 1'b1;
      rd_bin      <= '0;
      rd_gray     <= '0;
    end else if (!rd_up) begin
      if (!wr_up_at_rd) rd_seen_low <= 1'b1;
      else if (rd_seen_low) begin
        rd_up       <= 1'b1;
        rd_seen_low <= 1'b0;
      end
    end else if (rd_pop) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

`ifndef SYNTHESIS
  // GRAY CHECKS
  // A pointer is zeroed only as its side drops, and the other side restarts before it reads it again.
  gray_check #(.WIDTH(ADDR_WIDTH+1)) check_wr_gray (.clk(wr_clk), .live(wr_up), .code(wr_gray));
  gray_check #(.WIDTH(ADDR_WIDTH+1)) check_rd_gray (.clk(rd_clk), .live(rd_up), .code(rd_gray));
`endif

endmodule
