# mjv_top, the constraints that the layout flow works to (ps, fF)

# Functional constraints with scan_en live
# Under case analysis the resizer leaves scan_en unbuffered and the shift paths unrepaired,
# so the flow sees it as an ordinary input. It only switches while the chains shift at
# 10 ns, so it gets the whole cycle here. Sign-off holds it by case analysis in each mode.
source [file join [file dirname [info script]] mjv_top_func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]

# Slew limit for repair
# Routed wires from the band to the far tiles came out some 40% above their estimate, and
# a tile's inputs carry no slew limit of their own. A tighter limit than the cells' 320 ps
# makes repair buffer those nets with room to spare.
set_max_transition 200 [current_design]
