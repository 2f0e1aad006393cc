LOCATE COMP "core_clk" SITE "H2";
LOCATE COMP "dq_clk" SITE "G2";
LOCATE COMP "seen" SITE "K3";
IOBUF PORT "core_clk" IO_TYPE=LVCMOS25;
IOBUF PORT "dq_clk" IO_TYPE=LVCMOS25;
IOBUF PORT "seen" IO_TYPE=LVCMOS25;
FREQUENCY PORT "core_clk" 125 MHZ;
FREQUENCY PORT "dq_clk" 125 MHZ;
