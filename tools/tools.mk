THREADS ?= 8

# $(call synthesize,NETLIST,REPORT_FOLDER,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# $(call lay_out,SCRIPT)
lay_out = laypnr -threads $(THREADS) -no_splash -exit $(1)

SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr -version
