..  ---------------------------------------------------------------------
..  lane-03-cts.rst           Lane clock tree and its repair
..  ---------------------------------------------------------------------

==============================
Lane run 03: clock tree design
==============================

The lane's tree is built from BUFx12 buffers under a BUFx24 root, with
clock wires estimated on M5 and a skew bound of 25 ps. The 29 macro
clock pins are taken off the clock net for the build and then joined to
an ungated leaf of the register tree. The constraints are read again
with the tree built, and setup is repaired at SS and hold at FF.

Three runs decided the present script.

1. The first run joined each macro to the leaf nearest the macro's
   origin. Every macro clock pin lies at the far end of its 84 um edge,
   so the macros hung 46 to 70 ps of wire behind their leaf buffer. A
   payload macro then missed hold by 93 ps and the level 6 register
   files clocked the heap's flop level 5 late by 90 ps.

   .. code-block:: text

      29.9  165.5 ^ clkbuf_leaf_173_clk_core/Y (BUFx12_ASAP7_75t_L)
      69.7  235.1 ^ ...g_payload[1].u_sram.g_256x128.u_macro/clk (fakeram_256x128)
     -93.0   slack (VIOLATED)

2. The second run takes the leaf whose buffer stands nearest the clock
   pin itself, 2.6 to 20.6 um away. The hold miss at the macros went, but
   setup in the layout's mode still missed by 20 ps. Of the failing ends,
   395 of the worst 400 were ``scan_en`` into scan enables. That mode left
   the scan enable free at 714 ps with half a period outside, although it
   only ever switches at the 5 ns scan clock. Sign-off's functional mode,
   with ``scan_en`` held, missed by 11 ps at 30 ends.

3. The layout mode now gives ``scan_en`` paths seven core periods for
   setup and keeps their hold check, as in shift. Synthesis gave the same
   netlist, and placement and the tree were rebuilt from it.

The figures below are for the layout's mode, from placement estimates,
with setup at SS and hold at FF.

.. table:: Clock tree runs

   ============================= =========== =========== ===========
   Figure                        Run 1       Run 2       Run 3
   ============================= =========== =========== ===========
   placed WNS, ideal clock       +8.9 ps     +8.9 ps     +28.5 ps
   tree latency, SS              247-260 ps  247-260 ps  233-254 ps
   tree skew, SS                 13.5 ps     13.5 ps     20.5 ps
   setup WNS, SS                 -31.8 ps    -20.4 ps    -1.0 ps
   setup TNS, SS                 n/a         -8,248 ps   -1.1 ps
   hold WNS, FF                  +8.0 ps     +8.0 ps     +8.0 ps
   hold buffers                  4,077       1,812       1,603
   hold buffer area              1.6%        1.09%       1.04%
   SLVT share of cells           n/a         22.1%       9.1%
   port registers from the mean  n/a         16.0 ps     15.6 ps
   logic cells                   n/a         80,239      72,378
   ============================= =========== =========== ===========

The clock gates of the heap's flop levels sit 110 ps into the tree and
their registers 140 ps further, so the gate enables lose that much. Their
paths are short and meet. The estimates of the clock wires at M5 are
checked at global routing. The run figures are not extracted, so hold
at the macros is judged again after routing.
