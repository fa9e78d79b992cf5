# Synthesis of one level with its modules kept, for the cell count by unit. Run as:
# gatesyn tools/synth_units.tcl, with the same SYNTH_* environment as tools/synth.tcl.

# Logic is still optimised across the module borders, as in the flat run, and each
# cell is then grouped into the module it came from, so the total stays close to the
# flat netlist's.
set_keep_hierarchy -all -across

source [file join [file dirname [info script]] synth.tcl]
