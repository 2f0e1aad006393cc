# CORE CLOCK
# The wrapper borrows the pins of PHY 0 and PHY 1, so both clocks arrive on clock-capable pins.
LOCATE COMP "core_clk" SITE "H2";
IOBUF PORT "core_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "core_clk" 166 MHZ;

# REGISTER CLOCK
LOCATE COMP "reg_clk" SITE "G2";
IOBUF PORT "reg_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "reg_clk" 66.7 MHZ;

# WRAPPER PINS
LOCATE COMP "arst_n" SITE "G1";
LOCATE COMP "serial_in" SITE "F1";
LOCATE COMP "serial_out" SITE "J4";
IOBUF PORT "arst_n" IO_TYPE=LVCMOS25;
IOBUF PORT "serial_in" IO_TYPE=LVCMOS25;
IOBUF PORT "serial_out" IO_TYPE=LVCMOS25;
