# FOUR-STATE SIMULATION
# Poppy is four-state and starts every register unknown, which the reset test relies on, so no -initreg.
simulate = poppy sim --timescale 1ps/1ps --threads $(THREADS) --top $(1) $(2)

# GATE-LEVEL SIMULATION
# The kit's cell models carry zero-delay specify blocks and timing checks, which a shift at 10 ns does not need.
simulate_netlist = poppy sim --timescale 1ps/1ps -nospecify --threads $(THREADS) --top $(1) $(2)

# RANDOM START
# A two-state run of one module from drawn register and memory values, in place of four-state X
two_state_start = --two-state=random:$(1) --two-state-module $(2)

# ACTIVITY
# SAIF of the nets of one scope (a dotted path), counted from a time in simulator ticks to the end of the run.
# Ports of library cells are not written, since the kit's models are cell modules.
activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
