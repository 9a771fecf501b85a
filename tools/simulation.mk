# FOUR-STATE SIMULATION
# Poppy is four-state and starts every register unknown, which the reset test relies on, so no -initreg.
simulate = poppy sim --timescale 1ps/1ps --threads $(THREADS) --top $(1) $(2)

# GATE-LEVEL SIMULATION
# The kit's cell models carry zero-delay specify blocks and timing checks, which a shift at 10 ns does not need.
simulate_netlist = poppy sim --timescale 1ps/1ps -nospecify --threads $(THREADS) --top $(1) $(2)

# RANDOM START
# A two-state run of one module from drawn register and memory values, in place of four-state X
two_state_start = --two-state=random:$(1) --two-state-module $(2)
