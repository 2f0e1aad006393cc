// SPI mode 0 slave that turns host transactions into 32-bit register accesses.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable, // drives the pin's tristate buffer

  // register accesses
  output logic        access_valid,    // one-cycle pulse
  output logic        access_dropped,  // the crossing was busy, so this access was dropped
  output logic        access_write,
  output logic        access_commit,   // the host started the word of the previous read, which crossed
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        remote_busy,     // an access to core_clk is in progress
  input  logic        remote_reading,  // and it is a read
  input  logic        read_valid,
  input  logic [31:0] read_data
);

  localparam logic [7:0] CMD_WRITE       = 8'h02;
  localparam logic [7:0] CMD_READ        = 8'h0B;
  localparam logic [7:0] CMD_WRITE_FIXED = 8'h12;
  localparam logic [7:0] CMD_READ_FIXED  = 8'h1B;

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_DATA,
    PHASE_IGNORE
  } phase_e;

  // PIN SYNCHRONIZERS
  // CS# is synchronized without reset, so it follows the pin during a reset too.
  logic sck, cs_n, mosi, sck_last, sck_rise;

  sync_bits #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    ({spi_sck, spi_mosi}),
    .out   ({sck, mosi})
  );

  sync_bits u_cs_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (spi_cs_n),
    .out   (cs_n)
  );

  // FRAMING
  // A transaction is framed once CS# has been high after the last reset began.
  // The flag follows CS# while reset is asserted, so a transaction that starts in
  // the first cycle out of reset is served, and one cut by the reset is ignored
  // until CS# rises. The reset assertion reaches it as data, and a metastable
  // value is overwritten in the next cycle of the reset.
  // The flag starts low from the configuration, as the hardware does.
  /* verilator lint_off PROCASSINIT */
  logic framed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) framed <= cs_n || (framed && rst_n);

  assign sck_rise = sck && !sck_last;

  // TRANSACTION STATE
  phase_e      phase;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        is_read, increment;
  logic [15:0] address;
  logic [31:0] fetched;
  logic [31:0] word_in;
  logic        last_bit;

  assign word_in  = {shift_in[30:0], mosi};
  assign last_bit = sck_rise && bit_count == 5'd31;

  // ACCESS REQUESTS
  // Accesses to the reg_clk registers 0x0000 to 0x000F proceed while a core_clk write
  // hangs, so the host can still read the interrupt status. Anything else is dropped
  // while a core_clk access is in progress.
  // A read word is fetched when the host samples the first bit of the word before it,
  // so the last fetch of a transaction is never shifted out. Fetches therefore have no
  // side effect, and the fetch that follows a started word commits that word's effect.
  logic        need_access, need_write, need_commit, busy, last_crossed;
  logic [15:0] need_addr;

  assign busy = remote_busy && (need_addr[15:4] != '0 || remote_reading);

  always_comb begin
    need_access = 1'b0;
    need_write  = 1'b0;
    need_commit = 1'b0;
    need_addr   = address;
    if (sck_rise && !cs_n && framed)
      case (phase)
        PHASE_ADDRESS: if (bit_count == 5'd15 && is_read) begin
          need_access = 1'b1;
          need_addr   = word_in[15:0];
        end
        PHASE_DATA: if (is_read && bit_count == 5'd0) begin
          need_access = 1'b1;
          need_commit = last_crossed;
        end else if (!is_read && bit_count == 5'd31) begin
          need_access = 1'b1;
          need_write  = 1'b1;
        end
        default: ;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sck_last        <= 1'b0;
      spi_miso_enable <= 1'b0;
      phase          <= PHASE_COMMAND;
      bit_count      <= '0;
      shift_in       <= '0;
      shift_out      <= '0;
      is_read        <= 1'b0;
      increment      <= 1'b0;
      address        <= '0;
      fetched        <= '0;
      access_valid   <= 1'b0;
      access_dropped <= 1'b0;
      access_write   <= 1'b0;
      access_commit  <= 1'b0;
      last_crossed   <= 1'b0;
      access_addr    <= '0;
      access_wdata   <= '0;
    end else begin
      sck_last        <= sck;
      spi_miso_enable <= !cs_n && framed;
      access_valid   <= need_access && !busy;
      access_dropped <= need_access && busy;

      if (need_access) begin
        access_write  <= need_write;
        access_commit <= need_commit;
        last_crossed  <= need_addr[15:4] != '0 && !busy;
        access_addr  <= need_addr;
        access_wdata <= word_in;
        address      <= need_addr + {15'd0, increment};
      end

      if (read_valid) fetched <= read_data;

      // BIT ENGINE
      if (cs_n || !framed) begin
        phase     <= PHASE_COMMAND;
        bit_count <= '0;
      end else if (sck_rise) begin
        shift_in  <= word_in[30:0];
        shift_out <= {shift_out[30:0], 1'b0};
        bit_count <= bit_count + 1'b1;

        case (phase)
          PHASE_COMMAND: if (bit_count == 5'd7) begin
            bit_count <= '0;
            is_read   <= word_in[7:0] == CMD_READ || word_in[7:0] == CMD_READ_FIXED;
            increment <= word_in[7:0] == CMD_WRITE || word_in[7:0] == CMD_READ;
            if (word_in[7:0] == CMD_WRITE || word_in[7:0] == CMD_READ
                || word_in[7:0] == CMD_WRITE_FIXED || word_in[7:0] == CMD_READ_FIXED)
              phase <= PHASE_ADDRESS;
            else
              phase <= PHASE_IGNORE;
          end

          PHASE_ADDRESS: if (bit_count == 5'd15) begin
            bit_count <= '0;
            if (is_read) phase <= PHASE_DUMMY;
            else begin
              phase   <= PHASE_DATA;
              address <= word_in[15:0];
            end
          end

          PHASE_DUMMY: if (bit_count == 5'd7) begin
            bit_count <= '0;
            phase     <= PHASE_DATA;
          end

          default: ;
        endcase

        // A read word starts shifting out on the edge that takes the last bit before it.
        if (is_read && ((phase == PHASE_DUMMY && bit_count == 5'd7) || (phase == PHASE_DATA && last_bit)))
          shift_out <= read_valid ? read_data : fetched;
      end
    end

  assign spi_miso = shift_out[31];

endmodule
