# The top's functional constraints with clk 30% faster, on which the flat
# timing check must fail.
source constraints/jesolo_ec_func.sdc
create_clock -name clk -period 500 -waveform {0 250} [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
