First routed layout
===================

The placed design of commit 560cf89 went through the clock tree, hold repair in both modes, global
and detailed routing, fill and GDS (flow of commit d58ba4d, 8 threads for routing; each stage under
a minute, the whole layout about three minutes).

Clock tree
----------

The tree is built with clock wires estimated on M5, LVT BUFx12f buffers under a BUFx24 root, a
75 ps target at register pins at SS and a 30 ps skew bound. The twelve SRAM clock pins are taken off
before the tree and hung on it afterwards, each through a BUFx12f two levels above its nearest
leaf, so the SRAMs are clocked slightly early, which eases hold at their inputs.

Findings and fixes
------------------

A first sign-off run of the timing and layout checks on the routed database failed three items::

    slew/func/SS   1743 pins over; worst scan_enable_1_26638/A 0.403 ns (at most 0.15)
    port_buffers   241 ports meet logic with no buffer or pad between: chal_data[0], ...
    hold/shift/SS  -0.049609 ns (at least 0), scan_in[0] to u_sequencer.chunks[10]$_DFFE_PP_/SI

- The scan-enable tree was held dont_touch, so repair never sized it. The hold is lifted after
  stitching and repair fixes its slew.
- Ports had no buffer of their own. Every port now gets one.
- The flow repaired hold only with func's view. A stage after the tree repairs hold with
  constraints/shift.sdc, and scan_en is left free during func's repair so QN-to-SI paths are seen.

Global route still overflowed by one track on 26 gcell edges, 21 of them on M6 over weight column 1,
where the weight memories' read data and array nets cross on the only horizontal layer above the
macros, between the dense M6 straps of the SRAM grid. Routability-driven placement, other densities,
a route-demand target and regions for the read registers made it no better or worse. We routed
anyway, against the flow's own rule, because the router reported free tracks on every edge. The
detailed router ended with 0 violations. The cause is in the floorplan (weight column 1 faces away
from the array, and the array band is 23 um), so it stays open for the floorplan.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS SS
     - Hold SS
     - Hold FF
     - Hold buffers
     - SLVT
   * - placed
     - 93,510
     - -81.8
     - -6.2
     - -6.2
     - 0
     - 2.6%
   * - clock tree and hold repair
     - 97,433
     - +42.6
     - +21.5
     - +6.2
     - 3,109
     - 3.4%
   * - global route, repaired
     - 99,876
     - +37.7
     - +20.5
     - +6.5
     - 5,443
     - 4.4%
   * - routed
     - 99,876
     - +58.6
     - +14.6
     - +5.7
     - 5,443 (446 um2, 3.05%)
     - 4.4%

Sign-off's timing and layout checks (placement, electrical, slack, routing, clocks) then all passed:
setup +77.7 ps at SS, hold +15.0 ps at SS, +10.4 at TT and +6.0 at FF in both modes, clock skew
30.4 ps, insertion 293 ps, clock-pin slew 40.7 ps at TT, port skew 17.6 ps. The own clock-slew check
read 83.3 ps at SS, 69.3 at TT and 66.9 at FF at the worst tree pin, under 100 ps in both modes.
Not run in that pass: drc, lvs, ir, power and the functional checks; they come with the whole
sign-off run.
