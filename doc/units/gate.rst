..  ---------------------------------------------------------------------
..  gate.rst                  Scan flush and BIST on final netlists
..  ---------------------------------------------------------------------

=========================================
Scan flush and memory BIST on netlists
=========================================

1 Design
========

Two test procedures are simulated on the routed netlists, as the
specification (section 8) asks: a scan flush through every chain, and a
memory BIST run loaded and read through the TAP. Both run in the four-state
simulator, without timing, with the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` read in place and the macro
models of ``rtl/macros``. The kit has models for its RVT cells only, so
``scripts/scan_flush.py netlist`` writes a copy of each netlist under
``build/gate`` in which every LVT and SLVT cell names the RVT model of the
same function, and in which the cells without pins (taps, fillers and
decaps) are left out. The top runs as ``6_final.v`` of the top with the
lane's ``bex_lane.v`` for all four lane instances, 364,000 cells in all.

The testbenches are in ``tb/gate`` and the targets in ``mk/gate.mk``.

.. table:: Testbenches

   ====================== =========================================================
   Bench                  Design under test
   ====================== =========================================================
   ``bex_lane_scan_tb``   lane netlist alone, 15 chains
   ``bex_top_gate_tb``    top netlist with four lane netlists, 60 chains
                          (``+run=scan``) or BIST (``+run=bist``)
   ``bex_scan_check``     shift driver and chain checker of both benches
   ====================== =========================================================

2 Scan flush
============

2.1 Vectors
-----------

``scripts/scan_flush.py lane`` and ``top`` read the chain lists that layout
writes (``place/scan_chains.txt`` of each level) for the order and length of
every chain, and the netlist for its polarity. For each scan input in the
list, the script walks the netlist back through buffers, inverters and
lockup latches to the cell that drives it. The kit's scan flop has only an
inverted output, so a chain inverts when its flops and the inverters on its
scan path add up to an odd number. At the top, the lane chain that a chain
passes through adds its own length and polarity. A walk that does not end at
the cell before it in the list is printed as a hop off the chain list, and
the target fails on it, because test patterns are made from the published
order. The script still writes the vectors, so the simulation shows what
such a fault does to the shift.

The chain list and the netlist must come from the same build. A list from a
newer placement gives hops off the list even where the shift itself passes,
since a flush sees only the length and polarity of each chain.

The lockup latches add no shift cycle. Each is transparent while its clock
is low and sits behind a flop of the same clock, so it passes the flop's new
value in the low phase and the next flop takes it at the next rising edge.

The flush pattern is made of 24-bit frames: ``10``, the chain number in
6 bits, the frame number in 8 bits and ``10101010``. Every flop then sees
both values, and a chain's output identifies its source chain and the shift
cycle. The script proves, before it writes the vectors, that no chain's
expected window equals the stream of any chain, its own included, as a chain
of any length from zero to twice its own would deliver it.

2.2 Run
-------

The benches hold test mode and ``scan_en`` high and drive both functional
clocks with one 200 MHz waveform, as a tester does in shift. The top reaches
test mode by loading SCAN_MODE through the TAP after all three resets. The
check then shifts 2 x (longest chain) + 64 cycles. ``scan_in`` changes a
quarter period after each rising edge, and ``scan_out`` is compared a quarter
period before the next one, while the lockup latches are open. From cycle
*L* of a chain of length *L* on, every ``scan_out`` bit must equal the bit
driven *L* cycles earlier, inverted for an inverting chain. A bit that is X
or Z fails.

2.3 Results
-----------

The results below come from the final netlists and chain lists in the build
tree when this page was written, run with ``make gate``. The run times were
taken on a loaded machine.

.. table:: Scan flush results

   ======= ====== ============= ========= ========== =========== ======= ========
   Level   Chains Length        Inverting Shift      Compared    Result  Run time
                  (cells)       chains    cycles     bits
   ======= ====== ============= ========= ========== =========== ======= ========
   lane    15     988           0         2,040      15,780      pass    3 s
   top     60     1,177 - 1,178 40        2,420      74,560      pass    15 s
   ======= ====== ============= ========= ========== =========== ======= ========

The 40 inverting chains of the top are those of 1,177 flops, an odd number,
because no chain at either level has an odd number of inverters on its scan
path. Every walk met the chain list (0 hops off it at both levels). Each lane
chain passes one lockup latch, and a top chain passes three or four, the
lane's included.

Each check was seen to fail on a bad input. The targets
``gate-scan-lane-bad`` and ``gate-scan-top-bad`` exchange the scan inputs of
two cells at the same place of two chains of equal length (lane chains 3 and
7 at cell 500, top chains 20 and 40 at top flop 100). The lengths stay the
same, so only the chain number in the pattern tells the chains apart. Both
targets pass only when the netlist walk finds exactly two hops off the list
and the simulation fails at exactly those two chains.

.. table:: Bad-input runs

   ===================== ================== ==================================== =========
   Target                Hops off the list  Check                                Run time
   ===================== ================== ==================================== =========
   gate-scan-lane-bad    2                  chains 3 and 7 fail, 44 of 1,052     3 s
                                            bits each, first at cycle 992
   gate-scan-top-bad     2                  chains 20 and 40 fail, 208 of about  13 s
                                            1,240 bits each, first at cycle
                                            1,181
   ===================== ================== ==================================== =========

3 Memory BIST
=============

3.1 Run
-------

``bex_top_gate_tb +run=bist`` drives the core clock at 714 ps and the fabric
clock at 1.25 ns. It holds all three resets low together, releases
``trst_n``, ``rst_fabric_n`` and then ``rst_core_n``, reads IDCODE, and waits
for ``in_ready`` so that the heaps have cleared their register files. It then
loads BIST_RUN and at once BIST_STATUS, and reads the status register twice.
The first read is captured about 350 core cycles into the run and must show
done low. The second is taken 3,000 core cycles after BIST_RUN and must show
done high and exactly the expected fail bits. While BIST mode is high
``in_ready`` and every ``outN_valid`` must be low.

The BIST_STATUS layout is that of the interface specification, section 10.
The planted fault uses ``tb/gate/fakeregfile_64x64_fault.sv`` in place of the
project's model of that macro (file list ``tb/gate/top_fault.f``). It behaves
as the project's model except in the one instance whose path ends in
``+fault_macro``, where data bit ``+fault_bit`` of every word is stuck at
``+fault_value``. The default is the right register file of level 7 of heap
1 in lane 2, which is sorter bit 4 + 1 x 6 + (7 - 6) x 2 + 1 = 13, lane bit
14 and BIST_STATUS bit 37 + 14 = 51.

3.2 Results
-----------

Both runs below are on the same netlists as section 2.3.

.. table:: BIST results

   ===================== ======================== ======================== ======= ========
   Target                First read (done low)    Second read              Result  Run time
   ===================== ======================== ======================== ======= ========
   gate-bist-top         ``000000000000000000``   ``000000000000000001``   pass    14 s
   gate-bist-top-fault   ``000000000000000000``   ``000008000000000001``   pass    12 s
   gate-bist-top-bad     ``000000000000000000``   ``000008000000000001``   fail    15 s
   ===================== ======================== ======================== ======= ========

With the fault planted the status shows done and bit 51 alone. The fault run
requires exactly that bit. ``gate-bist-top-bad`` runs the faulty model under
the rule of ``gate-bist-top``, every fail bit 0, and passes only when that
check fails with the one error ``BIST_STATUS bit 51 is 1, expected 0``.

4 Running
=========

The targets take the netlists and chain lists from make variables, so they
run on any build.

.. table:: Targets and variables

   ======================== ==========================================================
   Target or variable       Function
   ======================== ==========================================================
   ``gate``                 all seven targets below, about 2 minutes
   ``gate-scan-lane``       lane scan flush
   ``gate-scan-lane-bad``   lane scan flush on the swapped copy, must fail
   ``gate-scan-top``        top scan flush
   ``gate-scan-top-bad``    top scan flush on the swapped copy, must fail
   ``gate-bist-top``        BIST with every macro good
   ``gate-bist-top-fault``  BIST with the planted fault, exactly its bit must fail
   ``gate-bist-top-bad``    BIST with the planted fault judged as good, must fail
   ``GATE_LANE_NETLIST``    lane final netlist, ``build/lane/final/bex_lane.v``
   ``GATE_TOP_NETLIST``     top final netlist, ``build/top/final/6_final.v``
   ``GATE_LANE_CHAINS``     ``build/lane/place/scan_chains.txt``
   ``GATE_TOP_CHAINS``      ``build/top/place/scan_chains.txt``
   ``GATE_LANE_SWAP``       cells swapped in the lane copy, ``3:500 7:500``
   ``GATE_TOP_SWAP``        top flops swapped in the top copy, ``20:100 40:100``
   ``GATE_FAULT_MACRO``     path of the faulty macro below ``dut``
   ``GATE_FAULT_DATA``      stuck data bit, 17
   ``GATE_FAULT_STATUS``    BIST_STATUS bit that must fail, 51
   ``GATE_CPUS``            cores for the simulator, ``0-2``
   ======================== ==========================================================

A top run peaks at 0.83 GB and a lane run at 0.3 GB. Each run writes
``run.log`` and ``run.time`` in its folder under ``build/gate``.
