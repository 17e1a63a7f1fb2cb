# SPEED GRADE
# The same layout sources are built at two grades, so the functional clock period comes from TPF_GRADE, a Tcl or an
# environment variable. A session without it stops here rather than time the block at a period that nobody chose.
if {[info exists ::TPF_GRADE]} {
  set speed_grade $::TPF_GRADE
} elseif {[info exists ::env(TPF_GRADE)]} {
  set speed_grade $::env(TPF_GRADE)
} else {
  error "TPF_GRADE is not set, so the clock period is unknown (grades 800 and 900)"
}

# clk period in ps, func and mbist
switch -- $speed_grade {
  800 { set clock_period 1250 }
  900 { set clock_period 1111 }
  default { error "TPF_GRADE is $speed_grade, not a grade (800 or 900)" }
}
