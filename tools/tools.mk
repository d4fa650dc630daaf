# Tool commands

# Synthesis, layout, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Run the synthesis script, and a layout stage script that exits when done
synth_run = $(SYNTH) tools/synth.tcl
pnr_run = $(PNR) -exit $(1)

# Map an ECO cone onto the spare masters
eco_map_run = $(SYNTH) tools/eco_map.tcl

# Versions for the record
tool_versions = $(SYNTH) --version; $(PNR) -version

# Steps of the layout tool's own, which the flow's stages call by name
export FLOW_HOOKS := tools/hooks

# Simulator runs of a file list, RTL and netlist
sim_run = $(SIM) sim -f $(1) --top $(2)
sim_netlist_run = $(SIM) sim -nospecify -f $(1) --top $(2)

# Shift in four states with the kit's cell models, as the netlist runs from X
SCAN_SIM = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Simulator options for a define and a thread count
sim_define = -D$(1)=$(2)
sim_threads = --threads $(1) --build-threads $(1)
