# Targets that plant faults for the own checks. Each one damages a built
# file of the layout in place, so it runs only in the copy of the project
# and its build that the sign-off command makes for the fault.
include Makefile

plant-%: tests/faults/%.tcl
	$(LAYOUT_ENV) $(PNR) $<
