# Failing case for the macro input diode step (flow/macro_diodes.tcl): the
# step is run with no round allowed, so the pins of the routed base that need
# a diode are left over the ratio, and the step must stop on them. The round
# limit is set to 0 as the step sets it. make check-macro-diodes-bad runs it.
trace add variable ::round_limit write {apply {{name index op} {set ::round_limit 0}}}
source flow/macro_diodes.tcl
