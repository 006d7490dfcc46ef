LOCATE COMP "clk" SITE "P6";
LOCATE COMP "pin[0]" SITE "C4";
LOCATE COMP "pin[1]" SITE "D4";
LOCATE COMP "q" SITE "C3";
IOBUF PORT "clk" IO_TYPE=LVCMOS18;
IOBUF PORT "pin[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "pin[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "q" IO_TYPE=LVCMOS18;
FREQUENCY PORT "clk" 148.5 MHZ;
