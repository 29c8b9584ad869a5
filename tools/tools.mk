THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

SYNTHESIZE = $(PIN) gatesyn tools/synthesis.tcl
PLACE_AND_ROUTE = $(PIN) laypnr -threads $(THREADS) -no_splash -exit
CHECK_EQUIVALENCE = $(PIN) eqcheck --config
