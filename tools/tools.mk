THREADS ?= 8

# $(call synthesize,NETLIST,REPORT_FOLDER,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# $(call lay_out,SCRIPT)
LAYOUT_HOOKS := tools/layout_hooks.tcl
lay_out = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(THREADS) -no_splash -exit $(1)

SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr -version

# OWN CHECKS
CHECK_THREADS ?= 4

# $(call analyze,SCRIPT): a layout check in its own session, with its inputs in the environment
analyze = laypnr -threads $(CHECK_THREADS) -no_splash -exit $(1)

# $(call simulate,TOP,FILES): four states, the kit's functional cell models, a unit delay in each
# flip-flop and latch so that zero-delay clock buffers cannot race the data
simulate = poppy sim --threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 --top $(1) $(2)

# $(call prove,FOLDER,NETLIST,STAGES): the netlist against the RTL; only exit 0 with this verdict passes
prove = tools/prove.sh $(1) $(2) $(3) $(GRADE_DIR) $(CHECK_RTL)
proved = Verdict: EQUIVALENT (exit 0)

# What the tools print on every run, left out of the checks' summaries but kept in their logs
tool_chatter = generated-by:|^read |^wrote |^\[INFO |^Note: \[BASE-00|size of diff|a port without net type|more like \[row

SIMULATION_VERSION = poppy --version
EQUIVALENCE_VERSION = eqcheck --version
