# Tool commands of the project's checks

# These stay out of tools.mk, because its content is part of every layout stage's key.

# four-state simulation from unknown values, compiled and run at once: $(SIMULATE) rtl|netlist FILE_LIST TOP SEED [PLUSARGS]
SIMULATE := tools/simulate.sh
