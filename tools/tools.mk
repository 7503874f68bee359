# Tool commands

THREADS ?= 8

# synthesis
SYNTH = gatesyn tools/synth.tcl

# place and route, on OpenROAD's command line and Tcl
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit

# simulation
SIM = poppy sim --threads $(THREADS)

# equivalence
EQUIV = eqcheck --threads $(THREADS)

# Detailed routing runs in OpenROAD, because laypnr's router left markers that sign-off's checker
# counts (README.rst, Detailed routing).
DROUTE = openroad -threads $(THREADS) -no_init -no_splash -exit
