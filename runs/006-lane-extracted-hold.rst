006: hold on the lane's input ports after routing
=================================================

We took the lane placed at 00:20 (derived outline, 58.32 x 157.68 um, queue pointers wrapping at 24, 6,918 flops)
through the new stages, with the memories snapped as in run 005. An earlier pass on the placement of 23:50, from RTL
before the queue fix, hung the bench on the synthesized and the routed netlist alike (``watchdog at t=30510``), so
it told nothing of the layout and was dropped.

Sign-off of timing, layout and gate simulation passed everything but one hold check::

    fail hold/func/FF: -0.000102 ns (at least 0), uop_data[23] to uop_q[23]$_DFF_P_/D; 1 of 14088 endpoints miss

The input budgets count from the mean clock arrival of the registers. From the estimates at global route to
extraction, that mean fell from 112.3 to 103.4 ps at FF, while ``uop_q[23]`` fell only from 141.6 to 133.6 ps, so
the 10 ps of hold margin that the global-route repair had left was used up. Our own timer, once given the extracted
parasitics, read -0.42 ps on the same path, close to sign-off's -0.10 ps.

``flow/route.tcl`` now extracts the routed lane, reads the SDC again over the extracted tree, repairs hold to a 5 ps
margin inside an incremental global route and routes again. That added 438 hold buffers and took about 10 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup at SS, sign-off (ps)
     - +84.2
     - +67.3
   * - hold, worst corner, sign-off (ps)
     - -0.1 (FF)
     - +7.8
   * - hold at SS and FF, own extraction (ps)
     - +6.8, -0.4
     - +15.9, +7.3
   * - standard-cell area (um2), utilization
     - 4,881, 70.1%
     - 4,920, 70.5%
   * - router violations at sign-off
     - 0
     - 0
   * - power at TT, workload (mW)
     - 21.27
     - 21.29

Both runs kept the tree as built: 189.5 to 209.7 ps of insertion delay at SS with 20.1 ps of skew at the flops,
32.1 ps of clock-pin slew at TT and 19.8 ps between the port registers and their mean arrival. The hold buffers of
the whole flow number about 2,900, most of them on scan paths from one flop's QN to the next flop's SI.
