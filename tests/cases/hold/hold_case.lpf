# Hold check test design, LFE5U-85F-8BG381

# Clocks
LOCATE COMP "clk_a" SITE "H2";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 150 MHz;
LOCATE COMP "clk_b" SITE "L19";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 125 MHz;
LOCATE COMP "clk_c" SITE "G2";
IOBUF PORT "clk_c" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_c" 100 MHz;

# Left side, I/O cells with DDR registers
LOCATE COMP "ddr_in" SITE "K2";
IOBUF PORT "ddr_in" IO_TYPE=LVCMOS25;
LOCATE COMP "ddr_out" SITE "K3";
IOBUF PORT "ddr_out" IO_TYPE=LVCMOS25;
LOCATE COMP "serial_in" SITE "L1";
IOBUF PORT "serial_in" IO_TYPE=LVCMOS25;
LOCATE COMP "serial_out" SITE "L2";
IOBUF PORT "serial_out" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[0]" SITE "L3";
LOCATE COMP "data_out[1]" SITE "L4";
LOCATE COMP "data_out[2]" SITE "M3";
LOCATE COMP "data_out[3]" SITE "M4";
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_out[3]" IO_TYPE=LVCMOS25;

# Top side, I/O cells with single registers
LOCATE COMP "registered_in" SITE "C9";
IOBUF PORT "registered_in" IO_TYPE=LVCMOS25;
LOCATE COMP "registered_out" SITE "D10";
IOBUF PORT "registered_out" IO_TYPE=LVCMOS25;

# Right side, output of the crossing
LOCATE COMP "crossing_out" SITE "N17";
IOBUF PORT "crossing_out" IO_TYPE=LVCMOS25;

# Left side, reset and output of the FIFO crossing
LOCATE COMP "fifo_reset_in" SITE "N1";
IOBUF PORT "fifo_reset_in" IO_TYPE=LVCMOS25;
LOCATE COMP "fifo_out" SITE "M1";
IOBUF PORT "fifo_out" IO_TYPE=LVCMOS25;
