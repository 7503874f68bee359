# Tool commands

THREADS ?= 8

# synthesis
SYNTH = gatesyn tools/synth.tcl

# place and route, on OpenROAD's command line and Tcl
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit

# simulation
SIM = poppy sim --threads $(THREADS)

# detailed routing, on the placement and guides that the route stage writes
DROUTE = $(PNR)
