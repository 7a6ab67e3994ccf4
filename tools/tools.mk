# Tool command lines

# Threads and cores
# Both tools give the same result at any thread count; the pinning keeps run times comparable.
THREADS ?= 8
CORES ?= 0-7

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr

# Synthesis
SYNTH_COMMAND = env DESIGN_TOP=$(TOP) SYNTH_DIR=$(BUILD)/synth KIT_REF=$(KIT_REF) KIT_PLATFORM=$(KIT_PLATFORM) MACROS="$(MACROS)" \
    THREADS=$(THREADS) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC=$(FLOW_SDC) \
    taskset -c $(CORES) $(SYNTH_TOOL) --run-record $(BUILD)/synth/run.json tools/synth.tcl

# Place and route, one stage a session
PNR_COMMAND = env FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v FLOW_SDC=$(FLOW_SDC) \
    FLOW_THREADS=$(THREADS) taskset -c $(CORES) $(PNR_TOOL) -threads $(THREADS) -exit

# Views, one corner a session
VIEW_COMMAND = env FLOW_BUILD=$(BUILD) FLOW_SDC=constraints/func.sdc FLOW_THREADS=$(THREADS) \
    taskset -c $(CORES) $(PNR_TOOL) -threads $(THREADS) -exit

# Versions, for the run record
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version

# Simulation of the layout checks, four states on 4 threads
# FUNCTIONAL selects the plain models of the kit's memories. The netlist runs from unknown state with the cells' timing off.
SIM_TOOL = poppy
CHECK_THREADS ?= 4
CHECK_RTL_SIM = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --seed 1 +define+FUNCTIONAL
CHECK_GATE_SIM = $(CHECK_RTL_SIM) -nospecify

# Clock report and its broken case, one session a corner and mode
CLOCK_COMMAND = env FLOW_BUILD=$(BUILD) $(PNR_TOOL) -threads $(CHECK_THREADS) -exit
