LOCATE COMP "clk" SITE "H2";
LOCATE COMP "din" SITE "F1";
LOCATE COMP "dout" SITE "K3";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
IOBUF PORT "din" IO_TYPE=LVCMOS25;
IOBUF PORT "dout" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 125 MHZ;
FREQUENCY NET "clk_late" 125 MHZ;
