# The functional mode with the core clock at 7.0 ns, which no layout of this design meets.
create_clock -name clk -period 7.0 [get_ports clk]
create_clock -name aclk -period 14.0 [get_ports aclk]
create_clock -name tck -period 50.0 [get_ports tck]

set_case_analysis 0 [get_ports test_mode]

source constraints/btt_top/common.sdc
