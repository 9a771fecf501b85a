Helike-SC verification
======================

The RTL is checked against the reference model (``model/helike_model.py``)
at three levels: unit tests of the sequencer and the lane, the self-checking
top-level testbench (``tb/``), and the gate-level runs of the same testbench
that sign-off makes on the synthesized and the routed netlist. Figures below
come from the whole sign-off run r15 (release 1.1, clean checkout) unless
another run is named; release 1.0's are in doc/release.rst.

Testbench
---------

The testbench has its own model of the block, written from the plan and the
interface notes, and compares every result word, kill bit and forwarded
configuration word with it. Its twelve runs are listed in ``design.json``
and take 49 s together in Verilator. The workload run prints ``FIGURE
sustained_rate_pct`` (100.0 in r15, against the specification's 95%).

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - bar
   * - bench runs on the RTL
     - 15 of 15 items
     - every run passes
   * - line coverage
     - 99.29% (1121 of 1129)
     - 90%
   * - branch coverage
     - 98.33% (411 of 418)
     - 90%
   * - mutants, all modules
     - 29 of 30 caught (one more proved equivalent)
     - 85%
   * - mutants, control logic
     - 19 of 20 caught
     - 70%
   * - gate-level runs, synthesized and routed netlists
     - 24 of 24 items
     - every run passes

Surviving mutants
~~~~~~~~~~~~~~~~~

The draw follows the RTL, so release 1.1's clock gating changed it. Two
mutants of 1.1's draw survive (run r15). The bench is locked at its 1.0
state, so no run was added for them; each was traced to the ports instead.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port can show it
   * - ``helike_sc.sv`` 384, the alpha-test kind bit inverted
     - The bit opens the gates of the lanes' alpha-test registers. Inverted,
       they load in every cycle but the alpha-tested instruction's. What
       they load is the alpha function and reference from the state
       registers, which change only while the core is idle, and idle cycles
       load them. So the alpha-tested instruction finds the value it would
       have loaded. The RTL's assertion that ties the kind bits to the issue
       pipeline fires on it, but the mutated netlist carries no assertions.
   * - ``helike_issue.sv`` 120, constant read without a valid issue
     - A spurious read changes the macro's output and its capture only in a
       cycle in which no valid instruction uses them. The RTL's own
       assertion in ``helike_cst.sv`` (no read during a constant write)
       does fire in the formats and state runs, but the mutated netlist
       carries no assertions. Release 1.0's draw left the same mutant.

Release 1.0's draw left three survivors, ``helike_seq.sv`` 253 (store
write outside EMIT), ``helike_issue.sv`` 119 (the one above) and
``helike_seq.sv`` 203 (``fetched`` loaded in every state); for each, the
mutated RTL was run beside the unchanged RTL in all twelve runs and changed
no port. The scratch harness that did it is not part of the project.

Known weaknesses
~~~~~~~~~~~~~~~~

- States whose program needs more than 16 instructions are rejected as the
  plan says. The model counts every state (``doc/counts.rst``), but the
  bench's overflow run sends only a few of them, at 16 and 17 instructions.
- ``scan_out`` follows the last flop of its chain in functional mode too,
  and is unknown after reset until that flop is loaded. It is read only in
  shift mode.

Project checks
--------------

Each check below also runs on a bad input that it must reject, and the
Makefile fails when the bad input passes.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input
   * - ``test-scan``
     - the 16 chains of the routed netlist are traced and shifted with the
       kit's cell models: 35 passed on r08
     - two swapped links, a cut link, a flop with its scan enable tied low
   * - ``test-reset-x``
     - four-state run, no control output unknown after reset
     - a copy of the RTL with a flop left out of reset
   * - ``check-clock``
     - insertion delay and skew at SS from the routed database to every
       flop and the 17 macro clock pins: 318.4 ps and 39.0 ps on r08;
       ``clock-corners`` reports TT and FF
     - a skew limit of 0 ps
   * - ``check-floorplan``
     - utilization with halos, aspect ratio, halos, macro orientation, pin
       sides, chain pin pairs, routing layers and chain lengths
     - one chain output moved off the x of its input
   * - ``check-vt``
     - SLVT share of the routed cells: 16.9% on r08
     - a DEF with half of its logic cells in SLVT
   * - ``equivalence``
     - the routed netlist against the RTL, scan outputs removed
     - two inputs of one gate swapped
