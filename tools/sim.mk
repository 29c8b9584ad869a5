# four-state simulator for the testbench runs, and the start of its own log lines, which are skipped where
# a run's verdict is read
SIM_RUN = poppy sim --threads 1 --timescale 1ns/1ps
SIM_MESSAGES = ^poppy:

# Own checks: $(call SIM_CHECK,TOP,FILES,CACHE) for RTL, SIM_CHECK_NETLIST for a netlist on the kit's cell
# models. Netlists run with zero delay, because no SDF is annotated: the models' paths and timing checks are off.
SIM_CHECK_THREADS ?= 4
SIM_CHECK = poppy sim --threads 1 --timescale 1ns/1ps --top $(1) --cache $(3) $(2)
SIM_CHECK_NETLIST = poppy sim --threads $(SIM_CHECK_THREADS) --timescale 1ns/1ps -nospecify --top $(1) --cache $(3) $(2)

# A netlist's testbench run with every signal dumped: $(call SIM_DUMP,TOP,FILES,CACHE,DUMP). The flops start
# from a seeded random state, because the scan flops have no reset and the testbench fails on an unknown
# scan output.
SIM_DUMP = poppy sim --threads $(SIM_CHECK_THREADS) --timescale 1ns/1ps -nospecify -initreg random:1 --top $(1) \
  --cache $(3) -vcd $(4) $(2)
