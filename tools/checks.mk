# -----------------------------------------------------------------------------
# checks.mk: simulator and layout tool lines of the own checks
# -----------------------------------------------------------------------------

# Four-state run of a bench, with the kit's cell models and no specify
# blocks: $(call check_simulate,FILE_LIST,TOP,LOG). A large netlist must be
# listed as a plain file: given with -v, the block's run with its four slice
# netlists had not left time 0 after 28 minutes.
check_simulate = poppy sim --timescale 1ns/1ps -nospecify -f $1 --top $2 --seed 1 \
  --threads $(CHECK_THREADS) > $3 2>&1

# An OpenROAD script, its inputs given in the environment:
# $(call check_openroad,SCRIPT,LOG)
check_openroad = laypnr -threads $(CHECK_THREADS) -exit $1 > $2 2>&1

# A run with plusargs, its build held to the same thread count:
# $(call check_simulate_run,FILE_LIST,TOP,LOG,PLUSARGS)
check_simulate_run = poppy sim --timescale 1ns/1ps -nospecify -f $1 --top $2 --seed 1 \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $4 > $3 2>&1
