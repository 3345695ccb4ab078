# ============================================================================
# wire_rc.tcl    Signal wire parasitics of changed nets fitted to sign-off
# ============================================================================

# The kit's signal wire values (0.0323 kOhm and 0.173 fF per Steiner micron)
# read the nets that a timing round changes low. On the nets changed by
# release 1.1's first round (328 of a sample of one net in ten) and third
# round by hand (15), sign-off's SPEF of the routed result held 1.29 and 1.38
# times the estimated wire capacitance and 2.0 and 2.1 times the resistance
# (the sum over the net's segments and vias); unchanged nets held 1.1 and 1.7
# times. With both changed net values raised by these factors, 1.35 for
# capacitance and 2.0 for resistance, the third round's result read -4.2 ps
# of setup at SS against -3.0 on its extracted parasitics, where the kit's
# values read +8.4. On the first round's result the fit still reads -11.3 ps
# against -68.0 extracted: there, window state nets took detours of two to
# three times their estimate around the copied address cones.
set_wire_rc -signal -resistance 6.46E-02 -capacitance 2.34E-01
