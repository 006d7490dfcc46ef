LOCATE COMP "clk_a" SITE "A18";
LOCATE COMP "clk_b" SITE "E17";
LOCATE COMP "drive" SITE "A19";
LOCATE COMP "d" SITE "B19";
LOCATE COMP "q" SITE "C19";
LOCATE COMP "pad" SITE "D19";
FREQUENCY PORT "clk_a" 133.65 MHZ;
FREQUENCY PORT "clk_b" 133.65 MHZ;
