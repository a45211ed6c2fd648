..  ---------------------------------------------------------------------
..  top-07-crossings.rst      The top's reset crossing miss, traced
..  ---------------------------------------------------------------------

======================================
Top run 07: reset crossing miss traced
======================================

Sign-off's crossings check failed one item on the routed top of run
top-05-signoff: the raw ``rst_core_n`` reaches ``lanes_ready``,
``u_in_buffer.hold_valid``, ``u_in_buffer.occupancy[0]`` and 1,607 more
registers as a synchronizer's first stage would. The report printed the
bist lines first, which suggested a bist-only fault. A rerun of the check
that printed every finding gave 1,527 in func and 528 in bist.

The mode's constraints were right. Test mode is held at 0 in bist as in
func (``set_case_analysis`` on the TAP's test-mode register in the read
SDC), and the reset's crossing entry covers both modes.

Two causes were found in the netlist.

- Synthesis mapped the reset synchronizer's test bypass,
  ``test_mode ? rst_in_n : stage[1]``, to an OA222 with a redundant
  consensus term, (t | s)(!t | r)(s | r). With test mode at 0 the output is
  ``stage[1]``, but the raw pin stays a live input of the third term, so
  every register with a synchronous reset is reached by the raw reset. The
  fabric synchronizer got the same form.
- The pin-level ``in_ready`` and ``out_ready`` gating, which holds the ports
  closed while the reset pin is low, also feeds ``pin_valid`` and the output
  skid registers in func. BIST mode masks that logic, so bist lacks these.

With both inputs taken out of the check's graph in a trial, func and bist
had no finding left apart from the synchronizers' own two stages. The fix
is in the RTL: one kit AO22 for the bypass, so that synthesis cannot add the
term, and the data logic gated by BIST mode alone, keeping the raw reset on
the port pins only. It is not made yet, and the item stands in the pending
list with this cause.
