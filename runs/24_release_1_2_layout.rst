Run 24: release 1.2 laid out anew with the return check and the full stack
==========================================================================

Release 1.2 had two RTL faults and one constraint gap (:doc:`../doc/design_review`, "Release 1.2 faults"). A node
return for a slot that had just completed was judged at the skid buffer's head against the intake's busy map, which
frees a slot two edges after the completion transfer and sets it again when the slot is reused, so a stray node
reached a tile. The stack controller stopped pushes at 31 entries. The shift mode held ``scan_en`` at 1, so no mode
timed it. These runs mended all three as patches (``eco/rtl_returns.patch``, ``eco/rtl_stack.patch``,
``eco/constraints.patch``), tested each mend with directed runs of the bench patch, and laid the top out again.
Every layout below was built in a development folder at ``THREADS=8`` from release 1.1's tile and top, whose
netlists and DEFs had release 1.1's SHA-256.

The ECO that was not made
-------------------------

The ECO stage of release 1.2 (``eco/function.tcl``) compares the base and patched netlists endpoint by endpoint and
takes in the whole cone of each changed endpoint. With the first two mends it stopped at once, because registers that
gain an enable come back from synthesis under another kind's name; matched by their stem, the comparison found::

    53226 endpoints, 6339 changed, 837 new boundary cells
    wrote eco_patch.tcl: 19493 gates, 837 boundary cells, 4650 rewired pins
    added 19493 gates, 837 registers and clock gates, and 9018 tap buffers

The push limit and the holding register change the pointer, address and offer cones of all 96 slots in the 12 stack
controllers, so no ECO of a size near the plan's budget (1,100 cells) can carry them. The top is therefore laid out
again by release 1.1's flow scripts and settings from the patched sources, and ``eco/spares.tcl`` places the 14 spare
sets on the flow's last database with every other cell locked. The ECO stage stays in the tree and runs at commit
``cd11100``.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 42

   * - RTL
     - flow setup (ps)
     - flow hold SS, FF (ps)
     - what decided the next run
   * - first mends: the verdict judged from the ``nretK_slot`` pins, one holding register a controller
     - -0.1
     - +22.3, +6.3
     - Sign-off's slack check read setup +1.379 ps and hold +4.756 ps. The review of the mends then found that the
       verdict sat between the pins and a flop, against the plan's rule for the node ports, and that two rays of
       one tile could still lose a push to the shared holding register.
   * - the same, with the patched constraints
     - -2.7
     - -16.9, -24.8
     - The flow could not meet hold at ``u_skid_buffer0.gen_entry[*].keep_value``: the flop was clocked by the
       entry's gated clock, later than the ``awaited`` and ``halted`` flops that launch into it, and no delay cell
       fitted beside the tight setup from ``nret0_slot``. The verdict now comes a cycle later from the registered
       slot into a flop on ``clk``, and each slot has its own holding register.
   * - second mends (kept)
     - +0.3
     - +12.9, +3.7
     - Sign-off's slack check misses setup at SS, below.

The kept layout has 85,604 synthesized cells in the top's own logic (release 1.2's ECO: 75,301), 23,529 um2 of logic
cells at 28.6% of the core less macros, no router violation after routing, the flow's repair or the spares, and
26,338 flops in the top's nine chains, of which the east side's four are now the longest at 4,034.

Sign-off slack
--------------

``signoff run signoff/rtu_eco.toml --only slack`` on the kept layout (``runs/excerpts/rtu_eco_slack_run24.txt``)::

    FAIL  slack        35 of 36 items passed, 1028 s
    fail setup/func/SS: -0.006182 ns (at least 0), nret1_data[378] to
        u_west_strip.u_skid_buffer1.gen_entry[0].data_value[378]$_DFF_P_/D; 38 of 61099 endpoints miss, by 0.06359 ns in all
    hold/func/SS 0.01615 ns, nret0_data[332] to u_west_strip.u_skid_buffer0.gen_entry[0].data_value[332]$_DFF_P_/D
    hold/func/FF 0.00309 ns, u_west_strip.u_slot_table.g_entry[3].entry_value[31]$_DFF_P_/QN to ...g_entry[15]...SI
    setup/func/TT 0.12296 ns, setup/func/FF 0.18505 ns, setup/shift/SS 0.49065 ns

The port budgets count from the register clock nearest the mean clock arrival. The 5,004 flops of the stack
controllers' holding registers, each slot's behind a gate of its own in the east strip, move that mean, and the
reference is now ``u_east_strip.gen_tile[9].control.held_reference[172]`` at 692.7 ps, 92 ps after the skid entries'
clock (600.5 ps). The two clock paths part near the root, so 5% derates on both leave the node-return inputs a
window of about 22 ps at SS between setup (-6.2 ps) and hold (+16.2 ps), with the hold delay cells that the flow put
on them. The flow reads +0.3 ps on the same paths, because its reference is taken before routing and repair. The
miss stands in ``signoff/pending``. Timed again in OpenROAD from sign-off's database, parasitics and constraints, one
corner a session, the same paths read -6.18 ps of setup at SS, as the check does, and the node-return inputs' least
hold is +16.15 ps at SS and +7.62 ps at FF, so a few picoseconds can move from hold to setup on the failing ends. Its mend is a scripted repair of these paths on the routed top against sign-off's
reference, or a reference that does not move with the holding registers; neither was tried in this run.

CI and own checks
-----------------

CI by hand from a clean clone of commit ``ad1b246`` with an empty HOME built the same layout (its synthesized netlist
and final DEF have the SHA-256 of the development build) and passed 83 of 84 checks in 49 minutes. The patched
benches passed 34 runs, among them the new ones at 7, 12 and 14 tiles::

    PASS rtu_tiles7_tb    +test=free_slot_returns      4.10 s
    PASS rtu_tiles7_tb    +test=free_slot_row          2.76 s
    PASS rtu_tiles7_tb    +test=stack_chains           8.16 s
    PASS rtu_tiles14_tb   +test=stray_returns          7.32 s
    PASS rtu_tiles11_tb   +test=workload               9.06 s  visits_per_cycle 1.634
    34 passed, 0 failed

The one failure was the early sign-off of the new top, whose exceptions check reported the shift mode's two
one-period bounds on ``scan_en`` as matching no path::

    fail paths: 2 of 7 exceptions match no path in any mode: set_max_delay at .../rtu_shift.sdc:25,
        set_max_delay at .../rtu_shift.sdc:27

OpenSTA, on the routed top at SS with the same constraints, times those paths under the bounds
(``report_checks -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]``: 10 ns required,
4,330.69 ps of slack), and the same bounds written through the port's net crashed the check's own timing run. The item
is a ``tool:`` row of the early run in ``signoff/pending`` (commit ``d2d55ab``), with ``make scan-enable-ss-flat`` and ``-ff-flat``
judging those paths instead. The early sign-off, run again in CI's build folder at that commit, ended SIGNOFF PARTIAL with the item open.

On the development build, ``make views-eco`` wrote the views, ``make view-check-eco`` found the timing views within
2.97 ps at SS, 3.02 ps at TT and 2.17 ps at FF of the routed netlist over 7,648 arcs and the LEF equal to the DEF, and
``make gds-cells-eco`` passed (305 cells, each once).

What was not run
----------------

No release run and no whole sign-off of release 1.2's new top were made, so its record in ``runs/signoff.csv`` is
still the ECO top's of run 22.
