# A clock far too fast for two flops in a row: flat timing must fail on it.
create_clock -name clk -period 20 [get_ports clk]
create_clock -name pclk -period 1000
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
