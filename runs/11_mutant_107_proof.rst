Proof of the top's mutant 107
=============================

Mutant 107 of the top's last whole sign-off run ties ``arrive`` to 1 in the turn of the head pointer of
``u_west_strip.u_skid_buffer1``, the skid buffer of node return port 1 (``rtl/rtu_skid_buffer.sv`` line 64, read from
the run's ``mutants.csv`` and ``mutated.v``)::

    assign head_turn = head_open & (spare_valid | 1'b1);

No run caught it. The buffer takes no parameters, so the proof works on a mutated copy of the module as it is. The
row distribution, the only reader of the buffer's head outputs, is taken in at a second level.

Result
------

The mutant is not equal to the original at the buffer's own ports. With no node held, ``head_open`` is 1, so the
mutant turns the head pointer at every edge, and ``head_slot`` and ``head_data`` show the entry that loaded the port in
the cycle before. The original keeps its pointer. The equivalence checker found this difference, and the open prover
gave this trace from reset, with both buffers alike at power-up:

.. list-table::
   :header-rows: 1

   * - cycle
     - inputs
     - original after the edge
     - mutant after the edge
   * - 0
     - ``reset`` 1, ``scan_en`` 1, ``nret_slot`` 0x74
     - both entries hold slot 0x74, ``head_select`` 0, ``head_rows`` 0
     - the same
   * - 1
     - ``reset`` 0, ``nret_valid`` 0, ``head_taken`` 0, ``halted`` 0, ``nret_slot`` 0x34
     - ``head_select`` 0, ``head_slot`` 0x74, ``head_rows`` 0, ``nret_ready`` 1
     - ``head_select`` 1, ``head_slot`` 0x34, ``head_rows`` 0, ``nret_ready`` 1

``head_data`` differs in the same way. ``head_rows`` and ``nret_ready`` never differ, and the head outputs differ only
while ``head_rows`` is zero. The reasoning listed with the survivor ("the outputs appear unchanged") was therefore not
exact.

The row distribution loads port 1's slot and data only where ``node_wins[row][1]``, which needs ``head_rows[row]``.
With that reading the mutant is equal to the original from reset, proved at two levels:

.. list-table::
   :header-rows: 1

   * - level
     - compared
     - mutant 107
     - control mutant
   * - the buffer alone
     - every port, ``head_slot`` and ``head_data`` only while ``head_rows`` is not zero
     - proved, 77 s
     - difference found
   * - the buffer with ``rtu_row_distribution``
     - every port of both, with the first buffer's outputs and the ray write free
     - proved, 120 s
     - difference found

In ``rtu_west_strip`` the buffer's head outputs and ``head_taken`` connect only to the row distribution, so the
second level covers all that the rest of the top sees of the mutant. The mutant is equivalent at the top, and no run
can catch it.

Method
------

The equivalence checker compared the original RTL with a synthesized netlist of each mutated copy, from one reset
tick (two at the second level) with every other input free. It proved the original against its own netlist at all
three comparisons and found the control mutant (``spare_valid`` tied to 0 in the same term) at both levels. For
mutant 107 it gave no answer at both levels: it found no relation between the two designs' registers, at the second
level after using up its 600 s budget. Before the script was written it had also been run on the first level with
three of its four choices for registers that no reset sets and with a budget of 1,800 s, and every run ended without
an answer.

So SymbiYosys stands in, on a miter of the two RTL copies, by k-induction (depth 8 steps at the first level, 4 at the
second, two or more steps a clock cycle). The relation that the checker did not find is added as assertions and proved
with the ports: equal valid flags, equal head entries while the head is valid, equal spare entries while the spare is
held, and the buffer's own bounds. None of it is assumed. The buffer's own assertion (no arrival while the spare
entry is held) is proved in both copies. The same miters without the relation fail on the control mutant at a port.

Command, from the repository root::

    bash tools/mutant_proof/skid_buffer_107.sh

It ran in 1,713 s on two threads and ended with exit 0::

    equivalence check, original against its own netlist, ports: exit 0 (expected 0)
    equivalence check, original against its own netlist, view: exit 0 (expected 0)
    equivalence check, original against its own netlist, rows: exit 0 (expected 0)
    equivalence check, control mutant, view: exit 1 (expected 1)
    equivalence check, control mutant, rows: exit 1 (expected 1)
    equivalence check, mutant 107, ports: exit 1 (1 is a difference)
    equivalence check, mutant 107, view: exit 2 (0 proves it, 2 is no answer)
    equivalence check, mutant 107, rows: exit 2 (0 proves it, 2 is no answer)
    sby k-induction, mutant 107, view: exit 0 (expected 0)
    sby k-induction, mutant 107, rows: exit 0 (expected 0)
    sby, control mutant, view: exit 2 (expected 2, a difference)
    sby, control mutant, rows: exit 2 (expected 2, a difference)
    sby, mutant 107, ports, alike at power-up: exit 2 (2 is a difference)

The whole output is kept beside the script in ``tools/``.

Not covered
-----------

- The proof of equality is by the open prover alone. The flow's equivalence checker gave no answer.
- The prover uses a model of the kit's clock gate written for the proof (a latch open while the clock is low), not the
  kit's cell. The clock is a free input, so every waveform is covered, and timing is not.
- The second level starts from two reset edges, so that the row registers, which have no reset, load once from reset
  state in both copies. Both copies are compared from independent power-up states, which a real chip does not have.
- That the buffer's head outputs and ``head_taken`` reach nothing but the row distribution was read in
  ``rtl/rtu_west_strip.sv``, not proved at the level of ``rtu``.
- The first buffer, ``u_skid_buffer0``, was not examined. Its head outputs are loaded into the row registers even
  when no node wins, so the same change there would alter those registers while ``row_valid`` is low.
