# Gate self-test: clocks without any port budget
create_clock -name rx_full -period 1000 [get_ports rx_full_clk]
create_clock -name rx_half -period 2000 [get_ports rx_half_clk]
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
