..  ---------------------------------------------------------------------
..  verify-04-mutant11.rst    Lane mutant 11 through the gate check
..  ---------------------------------------------------------------------

======================================================
Verification run 04: lane mutant 11 and the gate check
======================================================

Lane mutant 11 survives sign-off's mutant check of release 1.3. It holds
the test enable of one heap write gate at 1, so that macro's write clock
ticks on every cycle, and the bench cannot see it, because a write clock
with the write enable low writes nothing. The release run showed the
memory clock gate check failing on a gate forced open in one lane, which
is the mutant's effect but not its change. This run makes sign-off's own
change in a copy of the RTL and runs the check on it. The RTL is that of
release 1.3, unchanged since commit b385d27.

1 The mutant
============

The lane's mutant check ran on commit f5a6aba with the default seed.

.. code-block:: text

   signoff run signoff/bex_lane.toml --only mutants -j 4 --out build/so-mutants
   PASS  mutants      2 of 2 items passed, 360 s
           note: survivor 11 (all): rtl/bex_clock_gate.sv:12: u_sorter.g_heap[0].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.u_read_gate.test_enable stuck at 1 at pin SE of u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.u_write_gate.u_icg

The draw follows each expression's own text and the seed, so it repeated
that of the release run: 27 of 30 caught, 20 of 20 in control, survivors 1,
6 and 11. The net that the note names is the lane's one test enable net
(``scan_en``), which the flattened lane names after the test enable port
of one of its gates. The change is at one pin, as the mutated lane shows:

.. code-block:: text

   assign _04237_ = scan_en | _04391_[11];
   ICGx1_ASAP7_75t_R \u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.u_write_gate.u_icg  (
     ...
     .SE(_04237_)

The change is summarized in the following table.

.. table:: Lane mutant 11

   ============ =====================================================================
   Item         Value
   ============ =====================================================================
   File, line   ``rtl/bex_clock_gate.sv``, line 12 (cell ``u_icg``), its pin at line 15
   Instance     ``u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.u_write_gate``
   Before       ``.SE (test_enable)``
   After        ``.SE (test_enable | 1)`` at that instance alone
   Lanes        all four: the mutated module replaces ``bex_lane`` in the top's bench
   ============ =====================================================================

The mutant is made in the lane module, and the bench's top places that
module four times, so every lane carries it. The bench instance that the
lane's design names (``dut.u_lane0``) only selects the copy whose power
is counted.

2 The check on the mutant
=========================

``make cgate-mutant`` copies the RTL under ``build/cgate/mutant``, patches
``bex_clock_gate.sv`` there so that the gate named by the run's
``+cgate_stuck_gate`` takes ``test_enable | 1`` at its SE pin, and runs the
clock gate check on that copy. The target passes only when the check
fails, and only at the write clock pins of the stuck gates.

.. code-block:: text

   make cgate-mutant
   CGATE MUTANT: SE stuck at 1 at bex_tb.dut.u_lane0.u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.u_write_gate.u_icg
   ...
   BENCH PASS
   CGATE FAIL: 118 clock pins of 70 macros over 4004 cycles, 12096 mismatches, 0 unknown, 0 probe faults
   CGATE CHECK FAIL: 5 faults
   CGATE STUCK CHECK PASS: the report fails at the 4 stuck gates' pins alone, 12096 edges without an access

Each lane gave the same counts at the stuck gate's pin, as listed below.

.. table:: Write clock of the stuck gate, each lane

   ======= ========= ====== ====================== =====
   Lane    Accesses  Edges  Edges without access   Shut
   ======= ========= ====== ====================== =====
   0 to 3  979       4003   3024                   0
   ======= ========= ====== ====================== =====

The bench passes on the mutant, so sign-off still counts it as a survivor.
The clock gate check is the project's own and finds it.

3 Bad inputs
============

The target was seen to fail as follows.

.. table:: Bad inputs of ``make cgate-mutant``

   ============================== ==================================================
   Bad input                      Result
   ============================== ==================================================
   no gate named, copy unchanged  ``CGATE PASS ... 0 mismatches``, then
                                  ``the check passed on lane mutant 11``
   every side 0 write gate named  ``SE stuck at 24 gates, not 4``,
                                  ``CGATE STUCK CHECK FAIL: 1 faults``
   ============================== ==================================================

The first is ``make cgate-mutant-bad``, which runs the target with
``CGATE_STUCK_GATE=`` and must see it fail. The second was run by hand with
``CGATE_STUCK_GATE=.g_side[0].u_sram.u_write_gate``, which matches the
write gate of side 0 at every macro level of both heaps in all four lanes.
Both targets are part of ``make cgate``, so CI and the sign-off scripts run
them.

The mutant was run at RTL alone. The check on the final netlists is
unchanged and was not rerun here.
