# Tool commands

SYNTH = gatesyn
PNR   = laypnr
SIM   = poppy
EQUIV = eqcheck

# Run the synthesis script; its settings come from the environment
# $(1): log file
run_synth = $(SYNTH) --run-record $(basename $(1)).run.json tools/synth.tcl > $(1) 2>&1

# Run one layout script, four threads
# $(1): script, $(2): log file
run_pnr = $(PNR) -no_init -no_splash -threads 4 -exit -log $(2) $(1) > /dev/null

# Write the equivalence reference from the RTL, scan outputs taken off
# $(1): top, $(2): output, $(3): sources, $(4): include folder, $(5): libraries
run_equiv_ref = $(SYNTH) ref --top $(1) -I $(4) $(addprefix --lib ,$(5)) --remove-port scan_out \
    --findings $(2).findings -o $(2) $(3)

# Prove a netlist against the reference; run in the job's own folder
# $(1): job file, $(2): log file
run_equiv = $(EQUIV) --config $(1) > $(2) 2>&1

# Versions for the tools' README
tool_versions = for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version; done
