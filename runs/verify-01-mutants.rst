..  ---------------------------------------------------------------------
..  verify-01-mutants.rst     Mutant scores and the tests they called for
..  ---------------------------------------------------------------------

===========================================
Verification run 01: mutants of both levels
===========================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a bench run fails or hangs. The
first checks ran on commit 11d32f0 with the twelve runs as first written.

.. table:: Mutant scores

   ======= ==================== ==================== =====
   Level   First, 11d32f0       New tests, befd1e5   Bar
   ======= ==================== ==================== =====
   top     22 of 30 (73.3%)     26 of 30 (86.7%)     85%
   top     control passed       18 of 20 (90%)       70%
   lane    25 of 30 (83.3%)     27 of 30 (90%)       85%
   lane    control passed       17 of 20 (85%)       70%
   ======= ==================== ==================== =====

The survivors called for these tests, each of which now fails its mutant.

.. table:: Survivors that now fail a run

   ============================================= =========== ==========================================
   Mutant                                        Run         Test
   ============================================= =========== ==========================================
   input buffer ready register not reset         resets      core reset across one clock edge while the
                                                             input is open
   lockup latch clock stuck or inverted          tap_bist    scan shift on all 60 chains with scan_in
   (top chain 4 of lane 2, lane chain 13)                    changing in both clock phases; no scan_out
                                                             may change while clk_core is high
   TAP Capture-DR to Exit1-DR arc                tap_bist    walk through Capture-DR, Exit1-DR and
                                                             Update-DR with no shift
   heap level write data bit 40                  crossing    case ``keys``: long bands with keys over
                                                             the whole coordinate range
   strip cutter high edge bit 2                  crossing    case ``keys``: edges with low bits set and
                                                             pieces within a few units of them
   ============================================= =========== ==========================================

The remaining survivors change no output under any input sequence, for the
reasons below, so no port-level test can catch them.

- The heap's ``inserted`` flag (lane): the sorter never pops a heap in the
  cycle after inserting into it, because a band's last piece is followed by
  its source's marker and band completion is registered a cycle later.
- Collar capture stuck, collar apply off or on idle cycles (lane, and top
  control): the collar then never compares, or acts on all-zero or end
  commands that do nothing, and the macro models never fail. Only a fault
  planted inside the design shows these, which the netlist BIST simulation
  with a faulty macro model is to do.
- Collar address check inverted (lane): the 128-word macro then receives
  March C- on addresses 128 to 255, which wrap to 0 to 127, so it is still a
  complete March in the same order.
- Overflow count not reset (lane): the stale count stands for one cycle
  after the release, after the snapshot has already taken the reset value.
- A lane's done held high (top): every run starts with a clear command, and
  BIST_STATUS shows only the controller's done.
- The controller's end state repeating its command (top): the lanes' and the
  buffer's done are ready well before the controller reads them.
- The cache macro model writing without chip enable (top): unreachable, since
  the wrapper drives write enable only with chip enable.
- The dealer's request synchronizer without reset (top): it differs only in
  the two cycles after a core reset, while the input is still closed.
- The strip 3 output register loading while not valid (top control): it
  changes ``out3_data`` only while ``out3_valid`` is low, which the interface
  leaves free.

Coverage of the top's bench (``--only coverage`` on befd1e5's bench before
its last TAP walk) was 99.69% of lines and 99.38% of branches. The items not
reached are the collar's fail branch (a memory fault), the controller's wait
for late lanes, its default state, and the Capture-IR to Exit1-IR arc, for
which the last TAP walk was added. Coverage was not run again after it.
