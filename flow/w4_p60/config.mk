# Layout settings of the derivative's 1080p60 grade: the 1080p60 grade's settings, then the derivative's

GRADE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_SCRIPTS)/../p60/config.mk
include $(GRADE_SCRIPTS)/../w4/config.mk

# Clock the window SRAMs 1.25 to 1.6 ns ahead of the registers at the slow corner, since the 1024-word macro is
# 0.86 ns slower from clock to DOUT. Every other SRAM keeps 0.8 to 1.3 ns.
export SRAM_LEAD_WINDOWS = u_sram_win_*=1.25:1.6
export POST_CTS_TCL = $(GRADE_SCRIPTS)/cts.tcl
