Runs
====

One line a run that decided something. Slack is at SS (setup) and at FF (hold) in func, in ps. Area is
standard-cell area in um2 without the macros (17,460 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `first synthesis <synthesis_first.rst>`_ (N = 64)
     - c77eec1
     - synthesis
     - -151 (no repair)
     - -29,591
     - n/a
     - n/a
     - n/a
     - 11,393
   * - `size trials <synthesis_first.rst>`_ (N = 32, 64, 128)
     - 7ebec6b
     - synthesis
     - +100 (N = 32, no wires)
     - 0
     - -17
     - n/a
     - n/a
     - 11,097 (N = 32)
   * - `first placement <placement_first.rst>`_ (N = 32)
     - 560cf89
     - detailed placement, ideal clocks
     - +6.5
     - 0
     - -6.4
     - not routed
     - not routed
     - 13,699
   * - `first route <route_first.rst>`_
     - d58ba4d
     - routed, filled, GDS
     - +77.7 (sign-off)
     - 0
     - +6.0 (sign-off, FF)
     - 26 edges at global route
     - 0
     - 14,541
   * - `whole sign-off <signoff.rst>`_, SIGNOFF PASS
     - d58ba4d layout
     - sign-off, both modes, SS/TT/FF
     - +77.7
     - 0
     - +6.0 (FF)
     - n/a
     - 0 (router), DRC and LVS passed
     - 14,616
