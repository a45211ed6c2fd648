..  ---------------------------------------------------------------------
..  top-05-signoff.rst        Sign-off timing of the routed top
..  ---------------------------------------------------------------------

=====================================
Top run 05: sign-off slack and scan
=====================================

Sign-off's slack and electrical checks were run on the routed top after
each of the layouts below, in all four modes at the slow, typical and
fast corners, with its own extraction and the lanes timed by their
Liberty views. The RTL was that of commit 0e6e300, with the working
tree's scripts.

The first run used the placed lane's views. Every failure came from them:
the lane's clock pin carries 4.66 pF, so the clock reached the lanes 6 ns
late in slew, and every lane port missed by up to 2.8 ns. The second run
used views of the routed lane (run 04) and left three faults, all of scan.

- The lockup latch ahead of each lane's chain input opens on the falling
  edge, and the lane's view asks for the input about half a period after
  the rising edge, so the crossing missed the core period by up to 60 ps
  in the functional and BIST modes (133 ends).
- Four chains of lanes 2 and 3 had no top flop near the lanes' outputs,
  so they ended on the second lockup latch. A latch that opens on the
  falling edge cannot meet the 2.5 ns output budget of ``scan_out`` in
  shift and capture (-788 ps).
- ``scan_in`` reaches its first flop in about 30 ps, against a clock
  500 ps deep, and the flow mode had no hold requirement on it, so hold
  missed by up to 349 ps in shift and capture (62 ends).

Every chain now ends on a top flop: a lane with too few flops near its
pins gives its chains tails from the end of their own heads, and the
second latch then stands beside that tail. The flow mode times the hold
of ``scan_in`` from the pin, as shift does, and keeps the hold between
the core and fabric clocks, which shift and capture time as one clock.
In the functional and BIST modes, where ``scan_en`` is held low, the
chain inputs of the lanes are bounded to one core period, the lanes'
chain outputs have no setup requirement, and ``scan_in`` is bounded by
the half scan period that shift gives it. Hold stays timed on all of
them.

.. table:: Sign-off slack of the routed top (ns)

   ======================== ============ ============ ============ ============
   Item                     Placed views Routed views Scan fixes   Final
   ======================== ============ ============ ============ ============
   setup, func, SS          -2.822       -0.060       -0.003       0.000
   hold, func, SS           -2.522       +0.026       +0.022       +0.023
   setup, func, FF          -1.577       0.000        +0.056       +0.044
   hold, func, FF           -1.789       +0.009       +0.008       +0.008
   output setup, shift, SS  -2.751       -0.788       met          met
   hold, shift, SS          -2.522       -0.349       +0.022       +0.023
   hold, shift, FF          -1.789       -0.220       +0.008       +0.008
   setup, bist, SS          -2.822       -0.060       -0.003       0.000
   slack items passed       48 of 84     70 of 84     82 of 84     84 of 84
   electrical items passed  1 of 25      25 of 25     24 of 25     25 of 25
   ======================== ============ ============ ============ ============

After the scan fixes two items failed, on one end and one port::

   fail setup/func/SS: -0.003044 ns, u_lane2/xout_valid to
        u_crossbar.g_source[2].u_near.main_data[36]$_DFFE_PP_/D
   fail port_buffers: 1 ports meet logic with no buffer or pad between: out1_ready

The lane's ``xout_valid`` leaves its view 430 ps after the lane's clock
pin and fans out to the skid buffer's enables, and four hold buffers of
the fast corner sit on the same end. Setup repair had taken out the port
buffer of ``out1_ready``. The route now repairs setup with a 15 ps margin
before and after hold repair, and puts back the buffer of any input port
that drives logic. The final run passed both checks::

   PASS  electrical   25 of 25 items passed, 761 s
   PASS  slack        84 of 84 items passed, 764 s
   figures: period_ns=0.714 setup_slack_ns=0 hold_slack_ns=0.008097

Setup slack of 0 is that of ends at lockup latches, which borrow time.
The final layout's figures are below.

.. table:: Final layout

   ============================== ==============================
   Figure                         Value
   ============================== ==============================
   global route overflow          0, before and after repair
   router violations              0
   wire length, vias              754,186 um, 696,331
   cells, fill and taps aside     67,040, 9,345 um2
   hold buffers                   2,778, 245 um2 (2.6% of cells)
   SLVT share of cells            12.1%
   core register branches, SS     493 to 510 ps
   fabric registers, SS           522 ps
   scan chains                    60 of 1,168 to 1,187 cells
   lockup latches                 132
   longest scan hop, ports aside  46.2 um
   ============================== ==============================

Not checked here: the other sign-off groups, flat timing across the
lanes (sign-off times the lanes by their views alone), and a shift
simulation through the chains on the final netlist.
