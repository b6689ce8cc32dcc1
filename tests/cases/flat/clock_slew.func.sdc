source $::env(PROJECT_DIR)/constraints/hopen_ufr.func.sdc

# A clock-path slew limit that the test tree's registers cannot meet.
set_max_transition -clock_path 5 [get_clocks core_clk]
