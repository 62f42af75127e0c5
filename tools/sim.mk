# Simulator of the project's own checks

# Hook that runs a list of sources in four states:
# sim_run.sh --top NAME --list FILE --log FILE [--define NAME] [--include DIR] [--plusarg +WORD]
SIM_HOOK = tools/sim_run.sh
