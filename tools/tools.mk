# ------------------------------------------------------------------
# tools.mk    tool commands used by the flow
# ------------------------------------------------------------------

# Layout
PNR    = laypnr -no_splash -no_init -exit -threads $(THREADS)

# Synthesis
SYNTH  = gatesyn

# Simulation
SIM    = poppy

# Equivalence
EQUIV  = eqcheck
