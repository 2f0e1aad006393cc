# CORE CLOCK
# The wrapper borrows the pins of PHY 0, so the clock arrives on a clock-capable pin.
LOCATE COMP "clk" SITE "H2";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 166 MHZ;

# WRAPPER PINS
LOCATE COMP "arst_n" SITE "G1";
LOCATE COMP "serial_in" SITE "F1";
LOCATE COMP "serial_out" SITE "J4";
IOBUF PORT "arst_n" IO_TYPE=LVCMOS25;
IOBUF PORT "serial_in" IO_TYPE=LVCMOS25;
IOBUF PORT "serial_out" IO_TYPE=LVCMOS25;
