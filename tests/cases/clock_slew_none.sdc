# Functional mode without a clock-path slew limit, which the clock-slew check must refuse

create_clock -name clk_dsp -period 7.142 [get_ports clk_dsp]
create_clock -name pclk -period 20.0 [get_ports pclk]
