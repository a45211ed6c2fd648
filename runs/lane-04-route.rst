..  ---------------------------------------------------------------------
..  lane-04-route.rst         Lane global and detailed routing
..  ---------------------------------------------------------------------

===========================
Lane run 04: routing
===========================

The lane routes on M2 to M6 with every layer's capacity reduced by a
quarter for the straps and pin access. Global routing left 62 gcell
edges over that reduced capacity by 64 tracks in all, every one with
free tracks left, so no edge overflows. They lie along the north pins
and in one row near y = 208 um. Setup and hold were repaired once more
on the global routes, and detailed routing started from there.

Detailed routing took 38 s and left three markers at one pin: read data
bit 16 of the right level 8 register file of heap 1, whose M4 access ran
into the macro's VSS pin. The router cannot move the macro's pins, so
the flow now takes the nets that the router names, removes their wires
and routes them again. One such round closed the layout with no marker.
ASAP7's technology LEF has no antenna rules, so the antenna check finds
nothing by construction.

The first timing of the routed lane was wrong. Extraction inside the
session hands nothing to the timer, and the figures (clock arrival 170 ps
at SS, hold -27 ps at FF) were those of bare wires. Extraction now goes
through a SPEF file read for each corner. On those wires the routed lane
kept setup (+6.1 ps at SS) and hold (+3.0 ps at FF, under the 8 ps margin).

Repair rounds follow on the extracted wires, each routed and extracted
again. With hold and setup repair alone they did not settle: the first
put 1,301 hold buffers in, mostly at macro inputs and the first cells of
the chains, and on their routed wires the buffers on the reference and
crossbar inputs cost setup (-39 ps). Later rounds moved that miss about
(-11 ps, then -19 ps) without closing it, because the full setup repair
passed over port registers whose hold was tight.

A quick slack and electrical sign-off on the second round confirmed
hold (+8.6 ps at FF) and found two faults. Setup in the functional and
BIST modes missed by 1.8 ps at one reference port register, and 98
inputs met logic with no buffer first.

.. code-block:: text

   fail setup/func/SS: -0.001778 ns (at least 0), ref_data[103] to
        u_ref_port.main_data[103]$_DFFE_PP_/D; 1 of 31206 endpoints miss
   fail port_buffers: 98 ports meet logic with no buffer or pad between

Each round now first puts a BUFx2 at every input pin that meets anything
but a buffer (101 inputs in the first round, none later), and ends with
a setup repair that only sizes cells and removes buffers. At the last
miss that pass gave the port register 45 ps of hold back as setup. Three
rounds run.

The figures below are in the layout's mode, setup at SS and hold at FF.

.. table:: Routing stages

   ======================== ========== ========== ========== ========== ==========
   Figure                   Global     Routed     Round 1    Round 2    Round 3
   ======================== ========== ========== ========== ========== ==========
   setup WNS, SS            +2.0 ps    +6.1 ps    -34.7 ps   +3.9 ps    +2.0 ps
   setup TNS, SS            0          0          -51.1 ps   0          0
   hold WNS, FF             +7.7 ps    +3.0 ps    +7.7 ps    +8.2 ps    +8.5 ps
   hold buffers             2,003      2,003      n/a        n/a        3,315
   hold buffer area share   1.25%      1.25%      n/a        n/a        1.93%
   SLVT share of cells      13.6%      13.6%      n/a        n/a        13.4%
   router markers           n/a        0          0          0          0
   ======================== ========== ========== ========== ========== ==========

The routed wire is 514,359 um with 815,241 vias, and nothing runs above
M6. The port registers' clock arrives within 14.8 ps of their own mean
at SS. The final netlist was proved equal to the RTL again (45 s).
