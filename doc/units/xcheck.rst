..  ---------------------------------------------------------------------
..  xcheck.rst                Unknown-output check after reset
..  ---------------------------------------------------------------------

==================================
Unknown-output check after reset
==================================

1 Design
========

The check runs the design in the four-state simulator from a start in which
every register, latch and macro word is unknown, and fails when a control
output of the block is X or Z after its reset has been released. It covers
the top ``bex_top`` and the lane ``bex_lane``, each at RTL and as its final
netlist. The RTL runs with the macro models of ``rtl/macros`` and the kit's
cell models for the instantiated clock gates, latches and the reset bypass.
A netlist runs with the kit's cell models, without timing.

Two benches in ``tb/xcheck`` drive the design at its ports alone.
``bex_xcheck_top`` instantiates ``bex_top``, and ``bex_xcheck_lane``
instantiates ``bex_lane`` with ``lane_id`` tied to 3. Every input starts
unknown. A data input stays unknown whenever its qualifier is low
(``in_data`` while ``in_valid`` is low, the AHB-Lite address and control
outside an address phase, ``ahb_hwdata`` outside a write data phase, ``tdi``
outside a shift, ``scan_in`` always), and ``ahb_hburst`` and ``ahb_hprot``
stay unknown throughout, so no output may depend on them.

A run has three parts.

- Reset. At 0.1 ns every reset pin falls, with the clocks running and the
  control inputs idle (``in_valid`` and ``ahb_hsel`` low, ``ahb_htrans``
  IDLE, ``tms`` high, ``scan_en`` low, every ``outN_ready`` high). From
  30 ns after the fall the pins rise in the order ``trst_n``,
  ``rst_fabric_n``, ``rst_core_n``, each a quarter period after an edge of
  its own clock.
- Idle. 3,000 core cycles with the inputs idle.
- Burst. The ``fence`` case of ``tests/cases`` (39 words, 3 bands, 273
  records) is replayed with every output ready in 70% of the cycles. The
  AHB-Lite master reads ``ID``, sets ``IRQ_ENABLE``, writes the three edges
  and sets ``CFG_VALID``, and the TAP reads IDCODE at the same time. After
  3,000 core cycles the outputs are made ready, and ``CTRL``, ``STATUS``,
  ``IRQ_STATUS`` and the four overflow counts are read.

The lane bench holds ``rst_n`` low for 9 cycles with the same idle inputs
(BIST and scan off) and raises it a quarter period after an edge. It then
takes the same case's definition loads, references and band
ends on its reference link and leaves out the swath start, so all three
edges stay at 0 and lane 3 owns every column. A stand-in for the crossbar
returns every item of ``xout`` on ``xin``, holding an item whose band the
sorter cannot take yet (interface specification, section 13), and returns
each band-end marker as if from the source lane that it is addressed to, so
that every band completes. ``trap_ready`` is high in 70% of the cycles.

2 Checks
========

A domain's checks start in the first cycle after its documented release.
For the core and fabric resets that is the second rising edge of the
domain's clock after the pin rises (interface specification, section 9).
The TAP has no release edge, because ``trst_n`` acts directly, so ``tdo`` is
checked from the next rising edge of ``tck``. The lane registers ``rst_n``
once, and its checks start in the cycle after the first rising edge that
samples ``rst_n`` high. Outputs are sampled in the middle of the cycle of
their own clock, and ``tdo`` just before each rising edge of ``tck``.

The checked outputs of the top are listed below.

.. table:: Top-level outputs checked

   =================== ===================================================
   Output              Rule
   =================== ===================================================
   ``in_ready``        0 while ``rst_core_n`` is low, then never X or Z
   ``outN_valid``      0 while ``rst_core_n`` is low, then never X or Z
   ``outN_last``       never X or Z
   ``outN_data``       never X or Z while ``outN_valid`` is high
   ``ahb_hreadyout``   0 while ``rst_fabric_n`` is low, then never X or Z
   ``ahb_hresp``       0 while ``rst_fabric_n`` is low, then never X or Z
   ``ahb_hrdata``      never X or Z in the last cycle of a read data phase
   ``irq``             never X or Z
   ``tdo``             never X or Z
   =================== ===================================================

The block has no TDO enable. ``scan_out`` carries the ends of the scan chains,
which hold data registers without reset in functional mode, so it is printed
at the end of a run and not checked.

The checked outputs of the lane are listed below.

.. table:: Lane outputs checked

   ======================= ================================================
   Output                  Rule
   ======================= ================================================
   ``ref_ready``           never X or Z
   ``xout_valid``          never X or Z
   ``xout_data``           never X or Z while ``xout_valid`` is high
   ``xin_ready``           never X or Z
   ``xin_open_band``       never X or Z
   ``trap_valid``          never X or Z
   ``trap_last``           never X or Z
   ``trap_data``           never X or Z while ``trap_valid`` is high
   ``stat_overflow_count`` never X or Z
   ``stat_init_done``      never X or Z
   ``bist_fail``           never X or Z
   ``bist_done``           never X or Z
   ======================= ================================================

The first unknown sample of each output is printed with its time, and the
rest are counted. A run also fails when its burst does not complete. The
top must take all 39 words and send exactly the records of the case's strip
files (73, 88, 79 and 33), and the lane must take all 35 of its words and
send at least one record. The last line of a run is ``XCHECK PASS`` or
``XCHECK FAIL``, and a failing run ends with an error.

3 Running
=========

The runs are make targets.

.. table:: Make targets

   ==================== ==========================================================
   Target               Run
   ==================== ==========================================================
   ``xcheck-top``       ``bex_top`` RTL
   ``xcheck-lane``      ``bex_lane`` RTL
   ``xcheck-lane-gate`` final lane netlist (``XCHECK_LANE_NETLIST``)
   ``xcheck-top-gate``  final top netlist (``XCHECK_TOP_NETLIST``) with the final
                        lane netlist in its four lane instances
   ``xcheck-bad``       ``bex_top`` RTL with the bad skid buffer of section 5,
                        which must fail
   ``xcheck``           all of the above
   ==================== ==========================================================

The kit models its RVT cells alone, so each netlist is copied into
``build/xcheck`` with its LVT and SLVT cells renamed to their RVT
equivalents, which have the same functions, and without its fill, decap and
tap cells. ``XCHECK_SEED`` (1 by default) seeds the ready patterns. The logs
are ``build/xcheck/*.log``. Run by hand, the benches also take
``+idle_cycles=N`` and ``+burst_cycles=N`` (3,000 each), and another case
folder (``+case=DIR`` for the top) or words file (``+words=FILE`` for the
lane).

4 Results
=========

The first results, on the RTL before commit 4ad7718 and on the final
netlists of the previous layout runs, are listed below. Times are
wall-clock on two cores, including the build.

.. table:: First results, seeds 1 to 3

   ==================== ========== =============================== ====== =======
   Run                  Result     Unknown outputs                 Time   Memory
   ==================== ========== =============================== ====== =======
   ``xcheck-top``       pass       none                            1 s    0.2 GB
   ``xcheck-lane``      fail       ``trap_last`` in 3,271 cycles   1 s    0.1 GB
   ``xcheck-lane-gate`` fail       ``trap_last`` in 3,271 cycles   10 s   0.3 GB
   ``xcheck-top-gate``  pass       none                            19 s   0.7 GB
   ``xcheck-bad``       fails, as  every ``outN_valid`` and        1 s    0.2 GB
                        required   ``outN_last`` in 6,435 cycles
   ==================== ========== =============================== ====== =======

The lane's ``trap_last`` was unknown from the release until the first record
left the lane. It is bit 128 of the data register of the ``u_trap_port``
skid buffer in ``bex_lane``, which holds ``{last, data}`` and has no reset,
like every data register. The top hid it, because the output stage drives
``outN_last`` as its held last bit and ``outN_valid`` together, so no
top-level output was affected. The lane is delivered as a partition of its
own, however, and its port must be known after reset. Since commit 4ad7718
``trap_last`` is the held bit and ``trap_valid``, and ``xcheck-lane`` passes
on the RTL (seed 1). The netlist runs on the rebuilt layout are listed in the
README's results.

No other output was unknown at either level, also on the netlists, where
every register without reset starts unknown in the kit's flop models. At the
end of the netlist runs 4 of the 15 lane chain ends and 2 of the 60 top chain
ends on ``scan_out`` were still unknown, which is expected in functional mode
and not checked. At RTL every ``scan_out`` follows the unknown ``scan_in``.

5 Bad input
===========

``tb/xcheck/bex_skid_noreset.sv`` is a copy of ``bex_skid`` whose output
valid register has lost its reset, and ``xcheck-bad`` runs the top with it.
The run must end in ``XCHECK FAIL`` with ``out0_valid`` among the unknown
outputs. In that run ``outN_valid`` and ``outN_last`` are unknown on all four
strips from the first sample after the core release to the end of the run
(6,435 cycles each), and no record leaves.
