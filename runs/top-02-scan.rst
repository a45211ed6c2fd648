..  ---------------------------------------------------------------------
..  top-02-scan.rst           Scan chains of the top
..  ---------------------------------------------------------------------

==============================
Top run 02: scan chain stitching
==============================

The top's flops were swapped to scan flops after the floorplan and
stitched by location into 60 chains after global placement. Each chain
runs from its ``scan_in`` pin through a head of top flops, a lockup latch,
one lane chain, a second lockup latch and a tail of top flops to its
``scan_out`` pin. The TAP's registers, both copies of BIST mode in the core
domain and every synchronizer's first stage stay plain flops, 88 in all.
The RTL was that of commit 0e6e300, and the flow scripts those of the
working tree.

The first stitch cut one serpentine over the whole top into equal shares
and put each latch beside the flop that launches into it. In the flow
mode the lane's chain input asks for its data about 200 ps before the
clock, and a latch that opens on the falling edge left 157 ps for the
wire from the north band to the lane's south edge. The worst path was
``scan_lockup_58_in`` to ``u_lane3/scan_in[13]`` at -202 ps. Moving both
latches to the lane pins moved the problem to the tail: a lane's
``scan_out`` comes from its own latch at about 400 ps, and 270 ps of
repeated wire to a tail flop in the north band left -74 ps.

The chains now take their tails from the flops within 100 um of each
lane's output pins, shared out along x, and their heads from one path
through the rest of the top, cut by a search that puts every hop over
60 um on a chain boundary. Both latches of a lane crossing stand at the
lane's pins and count as part of the port for the hop rule. The placed
top then met the flow mode at the slow corner (WNS 0.0 ps with ideal
clocks), scan paths included.

.. table:: Scan chains, placed top

   ============================== ============== ============== ==============
   Figure                         First stitch   Latches at pins This run
   ============================== ============== ============== ==============
   chains                         60             60             60
   chain length (cells)           1173 to 1181   1173 to 1181   1168 to 1187
   spread of lengths              0.7%           0.7%           1.6%
   lockup latches                 122            122            132
   longest hop, ports aside       not measured   not measured   32.9 um
   worst flow-mode scan path      -202 ps        -74 ps         met
   ============================== ============== ============== ==============

The floorplan and scan check, ``scripts/check_top_floorplan.py``, passed
on the placed top::

   scan chains 60, 1168 to 1187 cells (1.60% of the longest)
   scan flops 11360, lockup latches 132
   longest hop between scan cells 32.9 um, chain 40 (limit 60, hops at partition ports aside)
   floorplan check passed

It failed as it should on two bad inputs made from that run, one with the
latch before ``u_lane0/scan_in[3]`` taken out of the chain report and one
with two north pins swapped in the pin order file::

   FAIL chain 3: no lockup latch before u_lane0/scan_in[3]
   FAIL north pins are not in the order of the pin order file
   FAIL 2 north pins off their place or layer, first out3_data[6]

Not checked here: a shift simulation through the chains on the netlist,
and lane chain lengths of the lane's final layout (the lane's placed
chain report, 988 cells a chain, was used).
