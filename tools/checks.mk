# Simulator command lines of the scan and reset X checks

CHECK_THREADS ?= 2

# The scripts fill in {files} and {top}. Netlists run on the kit's cell models without their specify
# blocks, so every cell switches in zero time.
CHECK_RTL_SIM ?= poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -f {files} --top {top}
CHECK_GATE_SIM ?= poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify -f {files} --top {top}
