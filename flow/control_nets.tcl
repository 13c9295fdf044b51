# ============================================================================
# control_nets.tcl : buffer trees of the case-held test controls
# ============================================================================
# scan_en and test_mode are held by case analysis in every mode, so the
# timer carries no slew along their nets and repair_design passes them by,
# although they reach every scan flop and clock gate (run 08: 0.420 ns at
# scan flop SE pins against the 0.32 ns limit). Each repair step sets them
# free in func for one repair of slew, capacitance and fanout, and then
# holds them at 0 again.
set control_ports [get_ports $config(control_ports)]
unset_case_analysis $control_ports
repair_design -slew_margin $config(slew_margin)
set_case_analysis 0 $control_ports
