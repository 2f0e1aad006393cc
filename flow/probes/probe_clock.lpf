LOCATE COMP "clk" SITE "H2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 125 MHZ;
