LOCATE COMP "clk_a" SITE "H2";
LOCATE COMP "clk_b" SITE "G2";
LOCATE COMP "din[0]" SITE "F1";
LOCATE COMP "din[1]" SITE "G1";
LOCATE COMP "din[2]" SITE "J4";
LOCATE COMP "din[3]" SITE "J5";
LOCATE COMP "dout[0]" SITE "K3";
LOCATE COMP "dout[1]" SITE "K2";
LOCATE COMP "dout[2]" SITE "J1";
LOCATE COMP "dout[3]" SITE "H1";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
IOBUF PORT "din[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "din[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "dout[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 125 MHZ;
FREQUENCY PORT "clk_b" 50 MHZ;
