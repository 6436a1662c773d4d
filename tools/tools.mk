# SYNTHESIS
SYNTH_VT ?= LVT RVT
SYNTH_EFFORT ?= medium

define synth_run
GFE_BUILD=$(BUILD) GFE_FILES=$(BUILD)/files.f GFE_SDC=$(SYNTH_SDC) \
GFE_THREADS=$(THREADS) GFE_VT="$(SYNTH_VT)" GFE_EFFORT=$(SYNTH_EFFORT) \
GFE_BLOCK_LIBS="$(BLOCK_LIBS)" GFE_RESETS="$(RESET_PORTS)" \
gatesyn --run-record $(BUILD)/1_synth.run.json tools/synth.tcl $(LEVEL)
endef

# LAYOUT
# The tree builder's own skew bound, in ps, counts the reserve for routing.
PNR_CTS_OPTIONS ?= -max_skew 30
PNR_RUN = GFE_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" laypnr -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION
SIM_RUN = poppy sim --threads $(THREADS)

# The four-state check relies on the simulator's default start, in which
# every register and memory is unknown, so no start-state option is given.
FOURSTATE_RUN = poppy sim --threads $(THREADS)

# The scan shift check runs the placed netlist on the kit's cell models,
# whose timing checks are left out because the netlist carries no delays.
SCANFLUSH_RUN = poppy sim --threads $(THREADS) -nospecify --timescale 1ns/1ps

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# each check runs in a real folder with its inputs copied one level below.
EQUIV_WALL_S ?= 1800

define equiv_reference
gatesyn ref --top $(LEVEL) $(foreach box,$(BLACKBOXES),--blackbox $(box)) \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  $(foreach port,$(EQUIV_REMOVE_PORTS),--remove-port $(port)) \
  --findings $(1)/ref.findings -o $(1)/ref.v $$(cat $(BUILD)/files.f)
endef

define equiv_job
tclsh tools/eqcheck/job.tcl --top $(LEVEL) --clocks "$(CLOCK_PORTS)" --resets "$(RESET_LEVELS)" \
  --libs "$(EQUIV_LIBS)" --constants "$(EQUIV_CONSTANTS)" --findings $(1)/in/ref.findings \
  --wall $(EQUIV_WALL_S) --threads $(THREADS) > $(1)/job.yaml
endef

define equiv_strip
tclsh tools/eqcheck/strip_ports.tcl $(1) $(2) $(EQUIV_REMOVE_PORTS)
endef

EQUIV_RUN = eqcheck --config job.yaml
