LOCATE COMP "clk" SITE "P6";
LOCATE COMP "enable" SITE "C4";
LOCATE COMP "d" SITE "C3";
LOCATE COMP "q" SITE "D4";
IOBUF PORT "clk" IO_TYPE=LVCMOS18;
IOBUF PORT "enable" IO_TYPE=LVCMOS18;
IOBUF PORT "d" IO_TYPE=LVCMOS18;
IOBUF PORT "q" IO_TYPE=LVCMOS18;
FREQUENCY PORT "clk" 148.5 MHZ;
