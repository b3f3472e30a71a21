LOCATE COMP "clk" SITE "A2";
LOCATE COMP "d" SITE "L3";
LOCATE COMP "b" SITE "L2";
LOCATE COMP "c" SITE "M1";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d" IO_TYPE=LVCMOS18;
IOBUF PORT "b" IO_TYPE=LVCMOS18;
IOBUF PORT "c" IO_TYPE=LVCMOS18;
FREQUENCY PORT "clk" 50 MHZ;
