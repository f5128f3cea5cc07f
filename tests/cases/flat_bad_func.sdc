# Bad input for the flat checks' self-tests, read after the functional constraints (ps)

# A hold window that no band or tile path can meet
set_clock_uncertainty -hold 300 [get_clocks clk]

# Tile 5's root gate ten times slower, about 250 ps, so its flops arrive far later than the rest.
# An instance derate stays when the session later sets the global derates to 1.
set_timing_derate -cell_delay -late 10 [get_cells {g_tile\[5\].u_tile/u_root_gate.u_icg}]
