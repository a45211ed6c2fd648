..  ---------------------------------------------------------------------
..  verify-02-mutants.rst     Second mutant round at both levels
..  ---------------------------------------------------------------------

============================================
Verification run 02: mutants of both levels
============================================

The mutant checks of both levels ran again on commit 65a0be8, with the
twelve runs as they stood, and once more on 39312e4 after one new test. The
draw is the same in both rounds, since no RTL changed. Each survivor was read
in the mutated netlist and in the RTL to decide whether any sequence at the
top's ports can show it. One could, and the ``tap_bist`` run now catches it.
The others change no port in any cycle in which the interface states a
value, for the reasons in section 3.

1 Scores
========

The scores of the two rounds are given below. Both levels clear their bars
in both rounds.

.. table:: Mutant scores

   ======= ======= ==================== ==================== =====
   Level   Draw    Before, 65a0be8      After, 39312e4       Bar
   ======= ======= ==================== ==================== =====
   top     all     26 of 30 (86.7%)     27 of 30 (90.0%)     26
   top     control 18 of 20 (90.0%)     18 of 20 (90.0%)     14
   lane    all     27 of 30 (90.0%)     27 of 30 (90.0%)     26
   lane    control 17 of 20 (85.0%)     17 of 20 (85.0%)     14
   ======= ======= ==================== ==================== =====

The top's check took 805 s and 823 s, the lane's 337 s and 342 s, each with
five jobs. The lane's draw holds one equivalent mutant in the main draw and
three in control, and one set aside by rule (99, the payload macro's chip
enable in BIST mode), all replaced by sign-off.

2 Survivor caught
=================

Top mutant 8 inverts the BIST controller's next ``cmd_valid`` in every cycle
that it is out of reset and in BIST mode. No March command is then valid.
While idle the controller sends its held command in every cycle (the clear
after a reset, the end command after a run), and in its finish state it
sends the end command from the second cycle on. Done still comes at
the same cycle and every fail bit stays 0, so BIST_STATUS reads as before.
What changes is that no macro is written during the run.

A complete run leaves every macro word at zero, which the interface
specification now states in section 10. The ``tap_bist`` run loads one
definition into cache word 7 and checks its record on strip 3 before the
BIST runs. After the two runs it leaves BIST mode, resets the core and sends
a reference to word 7 without loading it again, which must give only empty
bands. The mutant run fails there:

.. code-block:: text

   ERROR strip 3 band 0 cycle 31362: record 5a020100202001000010400100001040 is not in the expected band (1 expected, 1 received)
   ERROR strip 3 band 0 cycle 31362: 1 expected records missing (1 expected, 1 received)
   BENCH FAIL: 2 errors in test tap_bist

.. table:: Survivors that now fail a run

   ======= ============================================= ========= ==========================================
   Mutant  Change                                        Run       Test
   ======= ============================================= ========= ==========================================
   top 8   controller's next ``cmd_valid`` inverted      tap_bist  cache word loaded before two BIST runs,
                                                                   referenced after the core reset that
                                                                   follows them, must give no piece
   ======= ============================================= ========= ==========================================

Top mutant 25 (strip 3's output register taking ``out3_ready`` inverted) was
listed from an earlier round as a hang. In both rounds here it ends the
``fence`` run in 0.06 s with ``BENCH FAIL: 39 errors in test fence``, the
first of them ``record changed while waiting``, so it needs no new watchdog.

3 Survivors that no port shows
==============================

Top mutant 2 keeps lane 2's ``bist_done`` set after BIST mode falls, until
the next clear command or lane reset. The top holds its copy of every lane's
done at zero while BIST mode is low, and the controller reads it only in its
finish state. It reaches that state only through a run, whose clear command
reaches the lane about 2,560 cycles earlier in the same stay in BIST mode,
and BIST_STATUS shows only the controller's own done. With BIST_STATUS alone
the controller never leaves its idle state.

Top mutant 22 lets lane 2's cache macro write whenever ``we_in`` is high,
without ``ce_in``. The wrapper drives write enable from a definition load,
or in BIST mode from the collar's write, and chip enable from the same
signal ORed with a read, so ``we_in`` never rises without ``ce_in``.

Top mutant 23 is equivalent. In the flattened netlist the first stage of the
dealer's request synchronizer is written twice in one process: 0 when the
core reset is asserted, then ``cfg_request`` when it is not. The mutant
enables the first write in every cycle. Out of reset the second write
follows it and wins, and in reset both versions write 0. Sign-off did not
try to prove survivors at the top ("survivors were not tried for
differences that no output uses: the design is too large").

Top mutant 100 and lane mutant 3 hold a collar's ``capture`` at 0, so that
collar never registers read data or compares it, and its fail bit stays 0.
The macro models never fail, so the fail bit is 0 in the design too, and
only a faulty macro can show these.

Top mutant 101 loads strip 3's output register from lane 3 in every cycle
in which the register and its spare entry are empty. Lane 3 drives the last
record that it handed over, from its own output register, which is the
record already in the top's register. The two differ only after a core
reset has discarded a record held in the spare entry while lane 3 had none
waiting. The mutant then takes the discarded record at the second rising
edge of the reset and shows it on ``out3_data``, where the design keeps
the record that waited at the pin, until strip 3's next record, always
with ``out3_valid`` low. When lane 3 does have a record waiting, both take
that record in the reset, so the value after a reset depends on a state
that the ports do not show. A check that ``outN_data`` holds while
``outN_valid`` is low outside resets and BIST mode was written and passed
with no mutant, but all twelve runs still passed with this mutant, because
its only change falls inside the reset. The check was not kept.

Lane mutant 1 holds the heap's ``inserted`` at 0, which allows a pop in the
cycle after an insert into the same heap. A heap is popped only for a
complete band. A band's last item at its destination is a marker, since
each source sends its marker after its pieces, and a destination takes one
item a cycle, so the last insert comes at least one cycle before the last
marker is recorded, and the band's completion is seen a cycle after that.
No item of another band enters a heap while it drains. ``inserted`` is
therefore 0 whenever a pop is asked for.

Lane mutant 6 keeps the lane's overflow count output loading during a reset,
so it shows the old count for one cycle after the lane's first reset edge,
the second rising edge after ``rst_core_n`` falls. The top's count register
samples it at the next edge and is still in reset there, unless the pin rose
again before the first edge. In that case it takes the old count at the
first edge after the core reset ends, but the snapshot is taken at that same
edge from the register's reset value and then holds while its request is
high. The next snapshot reads zero.

Lane mutant 97 stops one register file of heap 0's level 6 from taking any
BIST command. Its fail bit stays 0 and the macro is not written in the run,
but the heap writes zero to every register-file word before its first
insert when BIST mode falls, in both versions.

Lane mutant 102 lets heap 1's second payload macro take commands only in
cycles without a valid command. A run sends a valid command in every cycle
from its clear to its end command, and otherwise the held command is the
clear or the end command, which neither reads nor writes. The macro is then
not written in the run, and a pop reads only payload words written by the
inserts since the heap was last cleared.

Lane mutant 112 lets heap 1's level 8 register file (128 words) take only
commands at addresses 128 to 255, which wrap to 0 to 127. Each March
element then covers the whole macro in its own order with the same
background, so the compares and the final zeros are the same. Its last
compare comes with those of the 256-word macros, inside the lane's done
delay.

4 Bench and coverage
====================

On 39312e4 the twelve runs pass in Verilator (``tb/run_bench.sh``, 4.6 s
together) and in the four-state simulator, and they pass again in Verilator
with seeds 2 and 3 from all-ones and random register starts
(``+verilator+rand+reset+1`` and ``+2``). ``--only design,bench`` passes
at both levels (bench-top, 17 of 17 items, and bench-lane, 15 of 15, with
the lane tested as the four lanes of the top), with
``bench_cycles_per_trapezoid`` 2.000.

.. table:: Runs on 39312e4

   ============== ======= ========= =========
   Run            Result  Verilator Four-state
   ============== ======= ========= =========
   workload       pass    0.146 s   1 s
   random         pass    0.416 s   2 s
   orient         pass    0.028 s   0 s
   crossing       pass    0.305 s   1 s
   swaths         pass    0.055 s   1 s
   longref        pass    0.065 s   1 s
   overflow       pass    0.333 s   1 s
   backpressure   pass    1.004 s   2 s
   resets         pass    0.684 s   2 s
   ahb            pass    0.091 s   1 s
   tap_bist       pass    1.417 s   2 s
   fence          pass    0.044 s   1 s
   ============== ======= ========= =========

Coverage (``--only coverage``, cov-top and cov-lane) passes at both levels.
The items not reached are among those of Verification run 01: the collar's
fail branch, which needs a memory fault, and at the top the controller's
wait for a late lane and its default state.

.. code-block:: text

   top   lines    99.689 % (at least 90), 1284 of 1288 covered
   top   branches 99.53 % (at least 90), 635 of 638 covered
   lane  lines    99.734 % (at least 90), 751 of 753 covered
   lane  branches 99.734 % (at least 90), 375 of 376 covered

The gate-level runs of sign-off (``gatesim``) were not run with the new
test, so the netlists have not yet shown it passing.
