LOCATE COMP "clk" SITE "P6";
LOCATE COMP "d_early" SITE "C4";
LOCATE COMP "d_late" SITE "C3";
LOCATE COMP "q_early" SITE "D4";
LOCATE COMP "q_late" SITE "E4";
IOBUF PORT "clk" IO_TYPE=LVCMOS18;
IOBUF PORT "d_early" IO_TYPE=LVCMOS18;
IOBUF PORT "d_late" IO_TYPE=LVCMOS18;
IOBUF PORT "q_early" IO_TYPE=LVCMOS18;
IOBUF PORT "q_late" IO_TYPE=LVCMOS18;
FREQUENCY PORT "clk" 148.5 MHZ;
