# The memory derivative, release 1.7: release 1.5's RTL with the four estimate windows in one
# 1,024-word macro, at release 1.1's clocks, in a die of its own
GRADE_CONSTRAINTS = constraints
GRADE_RTL_PATCHES = grades/ircr_130/rtl.patch grades/ircr_lp/rtl.patch grades/ircr_compact/rtl.patch \
  grades/ircr_mem/rtl.patch grades/ircr_mem/fault_tb.patch
GRADE_PINS = grades/ircr_130/pins.tcl
GRADE_RELEASE = release 1.7, the memory derivative, register map version 2
GRADE_CLOCK = 115 MHz
# Synthesis may buffer the reset synchronizers' outputs, so that it aims at the full clock
export SYNTH_BUFFER_RESETS = 1
# Our idle check holds idle standard-cell power to the build's own bound too
export IDLE_LIMIT_MW = 3.0
# The floorplan check holds each edge to release 1.1's pin order
GRADE_PIN_ORDER = grades/ircr_130/pins.tcl
# Our scan check adds the capture case of the bank gates, whose test input is the scan enable. The
# register block's settings gate loads a value unlike its flops' in so few random patterns that
# 5,000 saw none on this layout's chains, so the case draws 20,000 (run n2).
export SCAN_CAPTURE_CASE = 1
export SCAN_CAPTURE_PATTERNS = 20000
# Title of the pin table in the documents
GRADE_PIN_TABLE = memory derivative
# The denser wiring leaves Metal2 and Metal3 short of their density without fill in narrow gaps
FILL_OPTIONS = --narrow-metal-fill
# Macros of the build, for synthesis, simulation and equivalence
export GRADE_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
