# Tool commands of the project's checks

# These stay out of tools.mk, because its content is part of every layout stage's key.

# four-state simulation from unknown values, compiled and run at once: $(SIMULATE) rtl|netlist FILE_LIST TOP SEED [PLUSARGS]
SIMULATE := tools/simulate.sh

# four-state simulation from a random start, which can write a scope's activity from a time on:
# $(SIMULATE_ACTIVITY) run FILE_LIST 'TOPS' SEED [PLUSARGS], or record FILE_LIST 'TOPS' SEED SCOPE FROM_PS OUT [PLUSARGS]
SIMULATE_ACTIVITY := tools/activity.sh
