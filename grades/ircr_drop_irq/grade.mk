# Release 1.2, the dropped-zone interrupt: release 1.1's RTL with eco/drop_irq/rtl.patch, which
# every build applies first, laid out in release 1.1's outline and pins at release 1.1's clocks
GRADE_CONSTRAINTS = constraints
GRADE_RTL_PATCHES =
GRADE_PINS = grades/ircr_130/pins.tcl
GRADE_RELEASE = release 1.2, the dropped-zone interrupt, register map version 2
GRADE_CLOCK = 115 MHz
