# planted hold case, both clocks at 50 MHz
FREQUENCY PORT "clock" 50 MHZ;
FREQUENCY NET "late_clock" 50 MHZ;

LOCATE COMP "clock" SITE "P3";
LOCATE COMP "data" SITE "B1";
LOCATE COMP "out" SITE "C1";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
IOBUF PORT "data" IO_TYPE=LVCMOS33;
IOBUF PORT "out" IO_TYPE=LVCMOS33;
