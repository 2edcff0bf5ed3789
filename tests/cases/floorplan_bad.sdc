source constraints/kcal_func.sdc

# A port that the design does not have.
set_input_delay 100 -clock core_clk [get_ports s_lane4_data]

# An output without its budget.
unset_output_delay -clock core_clk [get_ports n_frame]
