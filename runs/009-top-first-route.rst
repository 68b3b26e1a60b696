Top routed on the signed-off lane
=================================

The top was taken from synthesis to GDS against the routed lane's views (build/backend-lane/abstract), with the
top's scan chains stitched between the head and tail registers, a clock tree that drives the top's registers, the
permute macros and the four lanes' clock pins, an M7 grid over the lanes' M6 pins and an M8/M9 mesh fed at 84 bump
points a supply. Then the sign-off command ran its timing and layout groups on it, and our flat timing script timed
both levels together (``make flat-timing-top``). Excerpts are in ``runs/excerpts/vls_top_timing_layout.txt`` and
``runs/excerpts/flat_timing.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, sign-off
     - +40.3 ps
   * - hold slack at FF, sign-off
     - +10.8 ps
   * - flat timing, func: setup at SS, hold at FF
     - +36.6 ps, +10.4 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +4409.2 ps, +11.3 ps
   * - clock insertion at SS over all 36,296 clock pins of both levels
     - 275.1 to 405.1 ps (spread 129.9 ps; lanes 94.2 ps each)
   * - router violations, wire length
     - 0, 487,399 um
   * - placed cells, utilization
     - 41,463, 75.9%
   * - power (top alone, lanes by their own runs), static drop on VDD
     - 20.5 mW, 3.42% (fails 2.0%)

The drop fails: ``fail drop/VDD: 3.4173 % (at most 2), 23.9 mV at u_permute.u_bank1.u_high (304.268, 171.408)``.
The worst point is the permute column at the die's north-east corner, east of the last VDD bump column, where four
macros of 1.2 mW each draw through the top's grid alone. A second pass with M7 straps at half the pitch and M8/M9 at
10.8 um, and with the bump columns moved so that one stands over the permute region, was still running when this
record was written; the committed ``flow/settings/vls_top.tcl`` holds its settings, so the figures above come from
the first pass and have not been reproduced by the committed scripts.

The flat timing script was seen to fail on a 10% shorter period (func SS: -81.0 ps, 1,130 failing endpoints). Its
clock-insertion summary in shift mode reads infinite values for some pins, which we have not looked into, so only its
slack figures are used for shift mode.

Not run on this layout: the function, logic and deck checks of the top's whole sign-off (bench, gate simulation,
equivalence, crossings, DRC, LVS), and the scan shift through all 20 chains of the routed top.

Second pass
-----------

The second pass, built with the committed ``flow/settings/vls_top.tcl`` (M7 straps at 5.4 um, M8 and M9 at 10.8 um,
bumps in seven columns of which one stands over the permute region), was routed, and a power and ir run of the
sign-off command that also counts the four lanes' power read ``ir_drop_pct 1.30`` (9.1 mV) at 105.3 mW. Its whole
sign-off run was started and had failed ``structure`` on eleven unread inputs (``instr_data[34]`` and others), which
are the packet's reserved bits and vta and vma. We list them under ``[[allow]]`` in ``signoff/vls_top.toml``. That
run had not finished when this record was written, so the rest of its verdict is not known.
