# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map misses 1 GHz at the slow corner, so ABC maps the adders
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
