# Simulator of the project's own checks

# Hook that runs a list of sources in four states:
# sim_run.sh --top NAME --list FILE --log FILE [--define NAME] [--include DIR] [--plusarg +WORD]
SIM_HOOK = tools/sim_run.sh

# Hook that compiles a list of sources once and runs it for every row of
# plusargs, one thread a row:
# sim_batch.sh --top NAME --list FILE --rows FILE --out DIR [--jobs N] [--timeout S] [--define NAME]
SIM_BATCH_HOOK = tools/sim_batch.sh
