###############################################################################
# Created by write_sdc
###############################################################################
current_design boninite_scb
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 1111.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 33.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name fab_clk -period 2000.0000 [get_ports {fab_clk}]
set_clock_uncertainty -setup 60.0000 fab_clk
set_clock_uncertainty -hold 8.0000 fab_clk
set_propagated_clock [get_clocks {fab_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[0]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[10]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[11]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[12]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[13]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[14]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[15]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[16]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[17]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[18]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[19]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[1]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[20]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[21]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[22]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[23]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[24]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[25]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[26]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[27]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[28]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[29]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[2]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[30]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[31]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[32]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[33]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[34]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[35]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[36]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[37]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[38]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[39]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[3]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[40]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[41]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[42]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[43]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[44]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[45]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[46]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[47]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[48]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[49]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[4]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[50]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[51]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[52]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[53]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[54]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[55]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[56]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[57]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[58]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[59]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[5]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[60]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[61]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[62]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[63]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[6]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[7]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[8]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[9]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_valid}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_valid}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[0]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[10]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[10]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[11]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[11]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[1]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[2]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[3]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[4]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[5]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[6]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[7]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[8]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[8]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[9]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_addr[9]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_ready}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_ready}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_sel}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_sel}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_size[0]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_size[0]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_size[1]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_size[1]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_size[2]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_size[2]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_trans[0]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_trans[0]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_trans[1]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_trans[1]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[0]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[10]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[11]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[12]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[13]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[14]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[15]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[16]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[17]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[18]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[19]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[1]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[20]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[21]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[22]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[23]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[24]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[25]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[26]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[27]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[28]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[29]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[2]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[30]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[31]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[3]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[4]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[5]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[6]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[7]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[8]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[9]}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_write}]
set_input_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_write}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_ready}]
set_input_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_ready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[0]}]
set_input_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[1]}]
set_input_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[2]}]
set_input_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[3]}]
set_input_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[4]}]
set_input_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[5]}]
set_input_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[6]}]
set_input_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {scan_in[7]}]
set_input_delay 1000.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[0]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[10]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[11]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[12]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[13]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[14]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[15]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[16]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[17]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[18]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[19]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[1]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[20]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[21]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[22]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[23]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[24]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[25]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[26]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[27]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[28]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[29]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[2]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[30]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[31]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[32]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[33]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[34]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[35]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[36]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[37]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[38]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[39]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[3]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[40]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[41]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[42]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[43]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[44]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[45]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[46]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[47]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[4]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[5]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[6]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[7]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[8]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[9]}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_valid}]
set_input_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_ready}]
set_output_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {ack_ready}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[0]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[10]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[11]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[12]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[13]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[14]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[15]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[16]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[17]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[18]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[19]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[1]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[20]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[21]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[22]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[23]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[24]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[25]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[26]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[27]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[28]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[29]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[2]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[30]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[31]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[3]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[4]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[5]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[6]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[7]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[8]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[9]}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_readyout}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_readyout}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_resp}]
set_output_delay 900.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {ahb_resp}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[0]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[10]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[11]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[12]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[13]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[14]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[15]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[16]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[17]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[18]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[19]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[1]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[20]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[21]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[22]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[23]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[24]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[25]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[26]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[27]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[28]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[29]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[2]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[30]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[31]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[32]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[33]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[34]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[35]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[36]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[37]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[38]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[39]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[3]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[4]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[5]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[6]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[7]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[8]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[9]}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_valid}]
set_output_delay 555.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {lrq_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[0]}]
set_output_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[1]}]
set_output_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[2]}]
set_output_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[3]}]
set_output_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[4]}]
set_output_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[5]}]
set_output_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[6]}]
set_output_delay 556.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {scan_out[7]}]
set_output_delay 1000.0000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.dbg_data[31]_reg/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_ready}]
set_output_delay 445.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_deadline.g_queue[2].u_queue.entry_valid[2]_reg/CLK}] [get_ports {snd_ready}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ahb_slave.cfg_data[0]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[10]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[11]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[12]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[13]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[14]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[15]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[16]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[17]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[18]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[19]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[1]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[20]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[21]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[22]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[23]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[24]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[25]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[26]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[27]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[28]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[29]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[2]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[30]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[31]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[32]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[33]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[34]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[35]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[36]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[37]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[38]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[39]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[3]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[40]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[41]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[42]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[43]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[44]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[45]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[4]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[5]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[6]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[7]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[8]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[9]_reg}]\
           [get_cells {u_ahb_slave.rd_index[0]_reg}]\
           [get_cells {u_ahb_slave.rd_index[10]_reg}]\
           [get_cells {u_ahb_slave.rd_index[11]_reg}]\
           [get_cells {u_ahb_slave.rd_index[1]_reg}]\
           [get_cells {u_ahb_slave.rd_index[2]_reg}]\
           [get_cells {u_ahb_slave.rd_index[3]_reg}]\
           [get_cells {u_ahb_slave.rd_index[4]_reg}]\
           [get_cells {u_ahb_slave.rd_index[5]_reg}]\
           [get_cells {u_ahb_slave.rd_index[6]_reg}]\
           [get_cells {u_ahb_slave.rd_index[7]_reg}]\
           [get_cells {u_ahb_slave.rd_index[8]_reg}]\
           [get_cells {u_ahb_slave.rd_index[9]_reg}]\
           [get_cells {u_ahb_slave.rd_kind[0]_reg}]\
           [get_cells {u_ahb_slave.rd_kind[1]_reg}]\
           [get_cells {u_ahb_slave.rd_kind[2]_reg}]]\
    -to [get_clocks {core_clk}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_core_regs.rd_data[0]_reg}]\
           [get_cells {u_core_regs.rd_data[100]_reg}]\
           [get_cells {u_core_regs.rd_data[101]_reg}]\
           [get_cells {u_core_regs.rd_data[102]_reg}]\
           [get_cells {u_core_regs.rd_data[103]_reg}]\
           [get_cells {u_core_regs.rd_data[104]_reg}]\
           [get_cells {u_core_regs.rd_data[105]_reg}]\
           [get_cells {u_core_regs.rd_data[106]_reg}]\
           [get_cells {u_core_regs.rd_data[107]_reg}]\
           [get_cells {u_core_regs.rd_data[108]_reg}]\
           [get_cells {u_core_regs.rd_data[109]_reg}]\
           [get_cells {u_core_regs.rd_data[10]_reg}]\
           [get_cells {u_core_regs.rd_data[110]_reg}]\
           [get_cells {u_core_regs.rd_data[111]_reg}]\
           [get_cells {u_core_regs.rd_data[112]_reg}]\
           [get_cells {u_core_regs.rd_data[113]_reg}]\
           [get_cells {u_core_regs.rd_data[114]_reg}]\
           [get_cells {u_core_regs.rd_data[115]_reg}]\
           [get_cells {u_core_regs.rd_data[116]_reg}]\
           [get_cells {u_core_regs.rd_data[117]_reg}]\
           [get_cells {u_core_regs.rd_data[118]_reg}]\
           [get_cells {u_core_regs.rd_data[119]_reg}]\
           [get_cells {u_core_regs.rd_data[11]_reg}]\
           [get_cells {u_core_regs.rd_data[120]_reg}]\
           [get_cells {u_core_regs.rd_data[121]_reg}]\
           [get_cells {u_core_regs.rd_data[122]_reg}]\
           [get_cells {u_core_regs.rd_data[123]_reg}]\
           [get_cells {u_core_regs.rd_data[124]_reg}]\
           [get_cells {u_core_regs.rd_data[125]_reg}]\
           [get_cells {u_core_regs.rd_data[126]_reg}]\
           [get_cells {u_core_regs.rd_data[127]_reg}]\
           [get_cells {u_core_regs.rd_data[12]_reg}]\
           [get_cells {u_core_regs.rd_data[13]_reg}]\
           [get_cells {u_core_regs.rd_data[14]_reg}]\
           [get_cells {u_core_regs.rd_data[15]_reg}]\
           [get_cells {u_core_regs.rd_data[16]_reg}]\
           [get_cells {u_core_regs.rd_data[17]_reg}]\
           [get_cells {u_core_regs.rd_data[18]_reg}]\
           [get_cells {u_core_regs.rd_data[19]_reg}]\
           [get_cells {u_core_regs.rd_data[1]_reg}]\
           [get_cells {u_core_regs.rd_data[20]_reg}]\
           [get_cells {u_core_regs.rd_data[21]_reg}]\
           [get_cells {u_core_regs.rd_data[22]_reg}]\
           [get_cells {u_core_regs.rd_data[23]_reg}]\
           [get_cells {u_core_regs.rd_data[24]_reg}]\
           [get_cells {u_core_regs.rd_data[25]_reg}]\
           [get_cells {u_core_regs.rd_data[26]_reg}]\
           [get_cells {u_core_regs.rd_data[27]_reg}]\
           [get_cells {u_core_regs.rd_data[28]_reg}]\
           [get_cells {u_core_regs.rd_data[29]_reg}]\
           [get_cells {u_core_regs.rd_data[2]_reg}]\
           [get_cells {u_core_regs.rd_data[30]_reg}]\
           [get_cells {u_core_regs.rd_data[31]_reg}]\
           [get_cells {u_core_regs.rd_data[32]_reg}]\
           [get_cells {u_core_regs.rd_data[33]_reg}]\
           [get_cells {u_core_regs.rd_data[34]_reg}]\
           [get_cells {u_core_regs.rd_data[35]_reg}]\
           [get_cells {u_core_regs.rd_data[36]_reg}]\
           [get_cells {u_core_regs.rd_data[37]_reg}]\
           [get_cells {u_core_regs.rd_data[38]_reg}]\
           [get_cells {u_core_regs.rd_data[39]_reg}]\
           [get_cells {u_core_regs.rd_data[3]_reg}]\
           [get_cells {u_core_regs.rd_data[40]_reg}]\
           [get_cells {u_core_regs.rd_data[41]_reg}]\
           [get_cells {u_core_regs.rd_data[42]_reg}]\
           [get_cells {u_core_regs.rd_data[43]_reg}]\
           [get_cells {u_core_regs.rd_data[44]_reg}]\
           [get_cells {u_core_regs.rd_data[45]_reg}]\
           [get_cells {u_core_regs.rd_data[46]_reg}]\
           [get_cells {u_core_regs.rd_data[47]_reg}]\
           [get_cells {u_core_regs.rd_data[48]_reg}]\
           [get_cells {u_core_regs.rd_data[49]_reg}]\
           [get_cells {u_core_regs.rd_data[4]_reg}]\
           [get_cells {u_core_regs.rd_data[50]_reg}]\
           [get_cells {u_core_regs.rd_data[51]_reg}]\
           [get_cells {u_core_regs.rd_data[52]_reg}]\
           [get_cells {u_core_regs.rd_data[53]_reg}]\
           [get_cells {u_core_regs.rd_data[54]_reg}]\
           [get_cells {u_core_regs.rd_data[55]_reg}]\
           [get_cells {u_core_regs.rd_data[56]_reg}]\
           [get_cells {u_core_regs.rd_data[57]_reg}]\
           [get_cells {u_core_regs.rd_data[58]_reg}]\
           [get_cells {u_core_regs.rd_data[59]_reg}]\
           [get_cells {u_core_regs.rd_data[5]_reg}]\
           [get_cells {u_core_regs.rd_data[60]_reg}]\
           [get_cells {u_core_regs.rd_data[61]_reg}]\
           [get_cells {u_core_regs.rd_data[62]_reg}]\
           [get_cells {u_core_regs.rd_data[63]_reg}]\
           [get_cells {u_core_regs.rd_data[64]_reg}]\
           [get_cells {u_core_regs.rd_data[65]_reg}]\
           [get_cells {u_core_regs.rd_data[66]_reg}]\
           [get_cells {u_core_regs.rd_data[67]_reg}]\
           [get_cells {u_core_regs.rd_data[68]_reg}]\
           [get_cells {u_core_regs.rd_data[69]_reg}]\
           [get_cells {u_core_regs.rd_data[6]_reg}]\
           [get_cells {u_core_regs.rd_data[70]_reg}]\
           [get_cells {u_core_regs.rd_data[71]_reg}]\
           [get_cells {u_core_regs.rd_data[72]_reg}]\
           [get_cells {u_core_regs.rd_data[73]_reg}]\
           [get_cells {u_core_regs.rd_data[74]_reg}]\
           [get_cells {u_core_regs.rd_data[75]_reg}]\
           [get_cells {u_core_regs.rd_data[76]_reg}]\
           [get_cells {u_core_regs.rd_data[77]_reg}]\
           [get_cells {u_core_regs.rd_data[78]_reg}]\
           [get_cells {u_core_regs.rd_data[79]_reg}]\
           [get_cells {u_core_regs.rd_data[7]_reg}]\
           [get_cells {u_core_regs.rd_data[80]_reg}]\
           [get_cells {u_core_regs.rd_data[81]_reg}]\
           [get_cells {u_core_regs.rd_data[82]_reg}]\
           [get_cells {u_core_regs.rd_data[83]_reg}]\
           [get_cells {u_core_regs.rd_data[84]_reg}]\
           [get_cells {u_core_regs.rd_data[85]_reg}]\
           [get_cells {u_core_regs.rd_data[86]_reg}]\
           [get_cells {u_core_regs.rd_data[87]_reg}]\
           [get_cells {u_core_regs.rd_data[88]_reg}]\
           [get_cells {u_core_regs.rd_data[89]_reg}]\
           [get_cells {u_core_regs.rd_data[8]_reg}]\
           [get_cells {u_core_regs.rd_data[90]_reg}]\
           [get_cells {u_core_regs.rd_data[91]_reg}]\
           [get_cells {u_core_regs.rd_data[92]_reg}]\
           [get_cells {u_core_regs.rd_data[93]_reg}]\
           [get_cells {u_core_regs.rd_data[94]_reg}]\
           [get_cells {u_core_regs.rd_data[95]_reg}]\
           [get_cells {u_core_regs.rd_data[96]_reg}]\
           [get_cells {u_core_regs.rd_data[97]_reg}]\
           [get_cells {u_core_regs.rd_data[98]_reg}]\
           [get_cells {u_core_regs.rd_data[99]_reg}]\
           [get_cells {u_core_regs.rd_data[9]_reg}]]\
    -to [get_clocks {fab_clk}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {fab_rst_n}] 2000.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_ahb_slave.u_cfg_ack_sync.sync_stage1_reg/D}]\
           [get_pins {u_ahb_slave.u_core_alive_sync.sync_stage1_reg/D}]\
           [get_pins {u_ahb_slave.u_rd_ack_sync.sync_stage1_reg/D}]\
           [get_pins {u_core_regs.u_cfg_req_sync.sync_stage1_reg/D}]\
           [get_pins {u_core_regs.u_rd_req_sync.sync_stage1_reg/D}]] 1111.0000
set_false_path -hold\
    -from [list [get_cells {u_ahb_slave.cfg_data[0]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[10]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[11]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[12]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[13]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[14]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[15]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[16]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[17]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[18]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[19]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[1]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[20]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[21]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[22]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[23]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[24]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[25]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[26]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[27]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[28]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[29]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[2]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[30]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[31]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[32]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[33]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[34]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[35]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[36]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[37]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[38]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[39]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[3]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[40]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[41]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[42]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[43]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[44]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[45]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[4]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[5]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[6]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[7]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[8]_reg}]\
           [get_cells {u_ahb_slave.cfg_data[9]_reg}]\
           [get_cells {u_ahb_slave.rd_index[0]_reg}]\
           [get_cells {u_ahb_slave.rd_index[10]_reg}]\
           [get_cells {u_ahb_slave.rd_index[11]_reg}]\
           [get_cells {u_ahb_slave.rd_index[1]_reg}]\
           [get_cells {u_ahb_slave.rd_index[2]_reg}]\
           [get_cells {u_ahb_slave.rd_index[3]_reg}]\
           [get_cells {u_ahb_slave.rd_index[4]_reg}]\
           [get_cells {u_ahb_slave.rd_index[5]_reg}]\
           [get_cells {u_ahb_slave.rd_index[6]_reg}]\
           [get_cells {u_ahb_slave.rd_index[7]_reg}]\
           [get_cells {u_ahb_slave.rd_index[8]_reg}]\
           [get_cells {u_ahb_slave.rd_index[9]_reg}]\
           [get_cells {u_ahb_slave.rd_kind[0]_reg}]\
           [get_cells {u_ahb_slave.rd_kind[1]_reg}]\
           [get_cells {u_ahb_slave.rd_kind[2]_reg}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_cells {u_core_regs.rd_data[0]_reg}]\
           [get_cells {u_core_regs.rd_data[100]_reg}]\
           [get_cells {u_core_regs.rd_data[101]_reg}]\
           [get_cells {u_core_regs.rd_data[102]_reg}]\
           [get_cells {u_core_regs.rd_data[103]_reg}]\
           [get_cells {u_core_regs.rd_data[104]_reg}]\
           [get_cells {u_core_regs.rd_data[105]_reg}]\
           [get_cells {u_core_regs.rd_data[106]_reg}]\
           [get_cells {u_core_regs.rd_data[107]_reg}]\
           [get_cells {u_core_regs.rd_data[108]_reg}]\
           [get_cells {u_core_regs.rd_data[109]_reg}]\
           [get_cells {u_core_regs.rd_data[10]_reg}]\
           [get_cells {u_core_regs.rd_data[110]_reg}]\
           [get_cells {u_core_regs.rd_data[111]_reg}]\
           [get_cells {u_core_regs.rd_data[112]_reg}]\
           [get_cells {u_core_regs.rd_data[113]_reg}]\
           [get_cells {u_core_regs.rd_data[114]_reg}]\
           [get_cells {u_core_regs.rd_data[115]_reg}]\
           [get_cells {u_core_regs.rd_data[116]_reg}]\
           [get_cells {u_core_regs.rd_data[117]_reg}]\
           [get_cells {u_core_regs.rd_data[118]_reg}]\
           [get_cells {u_core_regs.rd_data[119]_reg}]\
           [get_cells {u_core_regs.rd_data[11]_reg}]\
           [get_cells {u_core_regs.rd_data[120]_reg}]\
           [get_cells {u_core_regs.rd_data[121]_reg}]\
           [get_cells {u_core_regs.rd_data[122]_reg}]\
           [get_cells {u_core_regs.rd_data[123]_reg}]\
           [get_cells {u_core_regs.rd_data[124]_reg}]\
           [get_cells {u_core_regs.rd_data[125]_reg}]\
           [get_cells {u_core_regs.rd_data[126]_reg}]\
           [get_cells {u_core_regs.rd_data[127]_reg}]\
           [get_cells {u_core_regs.rd_data[12]_reg}]\
           [get_cells {u_core_regs.rd_data[13]_reg}]\
           [get_cells {u_core_regs.rd_data[14]_reg}]\
           [get_cells {u_core_regs.rd_data[15]_reg}]\
           [get_cells {u_core_regs.rd_data[16]_reg}]\
           [get_cells {u_core_regs.rd_data[17]_reg}]\
           [get_cells {u_core_regs.rd_data[18]_reg}]\
           [get_cells {u_core_regs.rd_data[19]_reg}]\
           [get_cells {u_core_regs.rd_data[1]_reg}]\
           [get_cells {u_core_regs.rd_data[20]_reg}]\
           [get_cells {u_core_regs.rd_data[21]_reg}]\
           [get_cells {u_core_regs.rd_data[22]_reg}]\
           [get_cells {u_core_regs.rd_data[23]_reg}]\
           [get_cells {u_core_regs.rd_data[24]_reg}]\
           [get_cells {u_core_regs.rd_data[25]_reg}]\
           [get_cells {u_core_regs.rd_data[26]_reg}]\
           [get_cells {u_core_regs.rd_data[27]_reg}]\
           [get_cells {u_core_regs.rd_data[28]_reg}]\
           [get_cells {u_core_regs.rd_data[29]_reg}]\
           [get_cells {u_core_regs.rd_data[2]_reg}]\
           [get_cells {u_core_regs.rd_data[30]_reg}]\
           [get_cells {u_core_regs.rd_data[31]_reg}]\
           [get_cells {u_core_regs.rd_data[32]_reg}]\
           [get_cells {u_core_regs.rd_data[33]_reg}]\
           [get_cells {u_core_regs.rd_data[34]_reg}]\
           [get_cells {u_core_regs.rd_data[35]_reg}]\
           [get_cells {u_core_regs.rd_data[36]_reg}]\
           [get_cells {u_core_regs.rd_data[37]_reg}]\
           [get_cells {u_core_regs.rd_data[38]_reg}]\
           [get_cells {u_core_regs.rd_data[39]_reg}]\
           [get_cells {u_core_regs.rd_data[3]_reg}]\
           [get_cells {u_core_regs.rd_data[40]_reg}]\
           [get_cells {u_core_regs.rd_data[41]_reg}]\
           [get_cells {u_core_regs.rd_data[42]_reg}]\
           [get_cells {u_core_regs.rd_data[43]_reg}]\
           [get_cells {u_core_regs.rd_data[44]_reg}]\
           [get_cells {u_core_regs.rd_data[45]_reg}]\
           [get_cells {u_core_regs.rd_data[46]_reg}]\
           [get_cells {u_core_regs.rd_data[47]_reg}]\
           [get_cells {u_core_regs.rd_data[48]_reg}]\
           [get_cells {u_core_regs.rd_data[49]_reg}]\
           [get_cells {u_core_regs.rd_data[4]_reg}]\
           [get_cells {u_core_regs.rd_data[50]_reg}]\
           [get_cells {u_core_regs.rd_data[51]_reg}]\
           [get_cells {u_core_regs.rd_data[52]_reg}]\
           [get_cells {u_core_regs.rd_data[53]_reg}]\
           [get_cells {u_core_regs.rd_data[54]_reg}]\
           [get_cells {u_core_regs.rd_data[55]_reg}]\
           [get_cells {u_core_regs.rd_data[56]_reg}]\
           [get_cells {u_core_regs.rd_data[57]_reg}]\
           [get_cells {u_core_regs.rd_data[58]_reg}]\
           [get_cells {u_core_regs.rd_data[59]_reg}]\
           [get_cells {u_core_regs.rd_data[5]_reg}]\
           [get_cells {u_core_regs.rd_data[60]_reg}]\
           [get_cells {u_core_regs.rd_data[61]_reg}]\
           [get_cells {u_core_regs.rd_data[62]_reg}]\
           [get_cells {u_core_regs.rd_data[63]_reg}]\
           [get_cells {u_core_regs.rd_data[64]_reg}]\
           [get_cells {u_core_regs.rd_data[65]_reg}]\
           [get_cells {u_core_regs.rd_data[66]_reg}]\
           [get_cells {u_core_regs.rd_data[67]_reg}]\
           [get_cells {u_core_regs.rd_data[68]_reg}]\
           [get_cells {u_core_regs.rd_data[69]_reg}]\
           [get_cells {u_core_regs.rd_data[6]_reg}]\
           [get_cells {u_core_regs.rd_data[70]_reg}]\
           [get_cells {u_core_regs.rd_data[71]_reg}]\
           [get_cells {u_core_regs.rd_data[72]_reg}]\
           [get_cells {u_core_regs.rd_data[73]_reg}]\
           [get_cells {u_core_regs.rd_data[74]_reg}]\
           [get_cells {u_core_regs.rd_data[75]_reg}]\
           [get_cells {u_core_regs.rd_data[76]_reg}]\
           [get_cells {u_core_regs.rd_data[77]_reg}]\
           [get_cells {u_core_regs.rd_data[78]_reg}]\
           [get_cells {u_core_regs.rd_data[79]_reg}]\
           [get_cells {u_core_regs.rd_data[7]_reg}]\
           [get_cells {u_core_regs.rd_data[80]_reg}]\
           [get_cells {u_core_regs.rd_data[81]_reg}]\
           [get_cells {u_core_regs.rd_data[82]_reg}]\
           [get_cells {u_core_regs.rd_data[83]_reg}]\
           [get_cells {u_core_regs.rd_data[84]_reg}]\
           [get_cells {u_core_regs.rd_data[85]_reg}]\
           [get_cells {u_core_regs.rd_data[86]_reg}]\
           [get_cells {u_core_regs.rd_data[87]_reg}]\
           [get_cells {u_core_regs.rd_data[88]_reg}]\
           [get_cells {u_core_regs.rd_data[89]_reg}]\
           [get_cells {u_core_regs.rd_data[8]_reg}]\
           [get_cells {u_core_regs.rd_data[90]_reg}]\
           [get_cells {u_core_regs.rd_data[91]_reg}]\
           [get_cells {u_core_regs.rd_data[92]_reg}]\
           [get_cells {u_core_regs.rd_data[93]_reg}]\
           [get_cells {u_core_regs.rd_data[94]_reg}]\
           [get_cells {u_core_regs.rd_data[95]_reg}]\
           [get_cells {u_core_regs.rd_data[96]_reg}]\
           [get_cells {u_core_regs.rd_data[97]_reg}]\
           [get_cells {u_core_regs.rd_data[98]_reg}]\
           [get_cells {u_core_regs.rd_data[99]_reg}]\
           [get_cells {u_core_regs.rd_data[9]_reg}]]\
    -to [get_clocks {fab_clk}]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {fab_rst_n}]]
set_false_path -hold\
    -to [list [get_pins {u_ahb_slave.u_cfg_ack_sync.sync_stage1_reg/D}]\
           [get_pins {u_ahb_slave.u_core_alive_sync.sync_stage1_reg/D}]\
           [get_pins {u_ahb_slave.u_rd_ack_sync.sync_stage1_reg/D}]\
           [get_pins {u_core_regs.u_cfg_req_sync.sync_stage1_reg/D}]\
           [get_pins {u_core_regs.u_rd_req_sync.sync_stage1_reg/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {ack_ready}]
set_load -pin_load 5.0000 [get_ports {ahb_readyout}]
set_load -pin_load 5.0000 [get_ports {ahb_resp}]
set_load -pin_load 10.0000 [get_ports {lrq_valid}]
set_load -pin_load 4.0000 [get_ports {snd_ready}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[31]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[30]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[29]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[28]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[27]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[26]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[25]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[24]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[23]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[22]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[21]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[20]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[19]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[18]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[17]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[16]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[15]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[14]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[13]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[12]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[11]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[10]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[9]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[8]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[7]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[6]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[5]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[4]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[3]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[2]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[1]}]
set_load -pin_load 5.0000 [get_ports {ahb_rdata[0]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[39]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[38]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[37]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[36]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[35]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[34]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[33]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[32]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[31]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[30]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[29]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[28]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[27]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[26]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[25]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[24]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[23]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[22]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[21]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[20]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[19]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[18]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[17]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[16]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[15]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[14]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[13]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[12]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[11]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[10]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[9]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[8]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[7]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[6]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[5]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[4]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[3]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[2]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[1]}]
set_load -pin_load 10.0000 [get_ports {lrq_data[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_sel}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_write}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fab_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fab_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lrq_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ack_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_addr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_size[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_size[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_size[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_trans[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_trans[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ahb_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {snd_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
###############################################################################
# Design Rules
###############################################################################
