# Top placement, ahead of the resizer

# Signal nets at the capacitance that sign-off extracted for the previous
# top's placed nets (median 1.1 times the platform's 0.173 fF/um)
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.90E-01

source $::env(MUB_SCRIPTS_DIR)/scan_stitch.tcl
