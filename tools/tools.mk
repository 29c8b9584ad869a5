THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

SYNTHESIZE = $(PIN) gatesyn tools/synthesis.tcl
PLACE_AND_ROUTE = $(PIN) laypnr -threads $(THREADS) -no_splash -exit
CHECK_EQUIVALENCE = $(PIN) eqcheck --config

# reference for the equivalence check: the RTL as word-level cells, without the scan outputs that the layout adds
REFERENCE = $(PIN) gatesyn ref --top $(BLOCK) -G WALK_DEPTH=$(WALK_DEPTH) --remove-port scan_out --threads $(THREADS) \
  --findings $(EQUIV)/reference.findings
EQUIVALENCE_JOB := tools/equivalence.yaml
METAL_EQUIVALENCE_JOB := tools/metal_equivalence.yaml

# Mapping of a metal-only patch's logic onto the spare cells' masters; the patch script fills in the braces.
SPARE_MAPPER = $(PIN) gatesyn --top patch --threads 1 --lib {liberty} {avoid} -o {out} {logic}

# Detailed routing of a metal-only change: laypnr cures antennas with repeaters or diodes unless told to use metal
# bridges alone, and a new cell would break the change.
METAL_ROUTE_OPTIONS := -bridge_antennas

# Equivalence of a mutant of one module with the RTL: the reference of a design, the synthesis of a mutated copy
# and the check of a job; scripts/prove_mutants.py fills in the braces.
MUTANT_REFERENCE = $(PIN) gatesyn ref --top {top} --threads 2 -o {out} {files}
MUTANT_SYNTHESIS = $(PIN) gatesyn --top {top} $(addprefix --lib ,$(KIT_SLOW_LIBS)) --threads 2 --same-polarity \
  --stages {stages} -o {out} {files}
MUTANT_EQUIVALENCE = $(PIN) eqcheck --config {job}
MUTANT_SYNTHESIS_JOB := tools/mutant_synthesis.yaml
MUTANT_JOB := tools/mutant_equivalence.yaml

# Lint of the RTL by the rules for hand-written SystemVerilog, with the language standard read strictly and no
# latch allowed. The kit macros' models are trusted and the clock gate's cell stays a black box.
LINT = $(PIN) gatesyn lint --top $(TOP) --rules chip --strict --no-latches --blackbox ICGx1_ASAP7_75t_R \
  $(addprefix --ours ,$(LINT_MODELS))
