signoff-3
=========

The whole sign-off run on the frozen RTL and the layout of ``route-6``
(commit ``5f5be15``, scan chains in clock-leaf order), in the modes ``func``
and ``shift`` at SS, TT and FF, with four jobs and ``--record``, beside
another whole run on the machine. It took 90 minutes and ended::

    SIGNOFF OPEN cistus (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the mutant bar over all modules, which stands in
``signoff/pending``. The figures it wrote are in ``runs/signoff.csv``. A
first run on the earlier commit ``b7f9a10`` was stopped after its
equivalence check failed on 75 X-engine registers that the first scan
reorder had rewired (``route-6``).

Results
-------

===========  ======  ==========================================================
check        result  report line or figure
===========  ======  ==========================================================
slack        pass    36 of 36 items; setup +32.0 ps at SS (``func``), hold +5.5 ps at FF
clocks       pass    port skew 18.4 ps at SS (at most 35.7), clock slew 30.6 ps at TT
ir           pass    2.28% on VDD and 2.11% on VSS at ``u_handoff.u_z_ring.u_macro``
power        pass    148.6 mW on ``test=workload``, ``func``, TT
drc          pass    258 rules on 101 of 504 windows; markers only in 13 rules that stock blocks break too
lvs          pass    metal and vias traced to the cells' pins; no device extraction for this kit
equiv        pass    the final netlist proved equal to the synthesized one, with ``scan_en`` at 0
gatesim      pass    10 runs on the synthesized and the final netlist, from three random starts and all ones
coverage     pass    99.9% of lines (1,547 of 1,548) and 99.8% of branches (603 of 604)
bench        pass    10 runs, 61 s together on the busy machine
size         pass    103,110 cells, buffers and ties aside
mutants      open    25 of 30 caught over all modules (at least 26), 19 of 20 in control logic
others       pass    lock, placement, structure, design, grid, crossings, macros, rtl, electrical, parasitics, corners, routing, exceptions, constrained, sdc, goals
===========  ======  ==========================================================

Against ``signoff-2`` on ``route-5``, setup at SS rose from +16.6 to +32.0 ps,
hold at FF from +5.1 to +5.5 ps, and the cell area that sign-off counts fell
from 20,099 to 19,104 um2.

Mutant survivors
----------------

The survivors over all modules, as the run lists them::

    survivor 2 (all): rtl/operand_window.sv:144: 'port_load[2*p+n/7] && port_zero[p]' stuck at 1
    survivor 8 (all): rtl/sequencer.sv:253: u_reset_sync.second_n stuck at 1 as the condition of 'if (reset) begin'
    survivor 15 (all): rtl/round_events.sv:69: u_predecoder.u_events.hist_read inverted in 'hist_read | hist_valid'
    survivor 20 (all): rtl/regfile_64x64.sv:12: u_x_engine.read_enable stuck at 1 at pin ren_in of u_handoff.u_x_ring.u_macro
    survivor 25 (all): rtl/uf_engine.sv:781: 'load_round == 5'd0' stuck at 1

The draw and its survivors are those of ``signoff-2``. Survivor 2 is new with
the frozen RTL. It clears a nibble of a window port
only in cycles where the port holds, and the schedule never reads a held
port word. The reasons for the other four are given in ``signoff/pending``.
None of the five changes what the ports show under legal inputs, and no test
was found that catches them, so the bar stays missed.

Not judged
----------

* The DRC deck ran on 101 of the die's 504 windows, drawn by the command.
* Antenna rules: the kit has none.
* The memories' timing views are typical only, so paths that touch them are
  estimates, and their power is what Liberty and the specification's 4 mW a
  macro give.
